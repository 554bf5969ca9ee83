--- a/constraints/resets_outputs.sdc
+++ b/constraints/resets_outputs.sdc
@@ -16,3 +16,12 @@
 # the other ports, which leaves the gates too little time.
 set_max_delay [expr {0.8 * $core_period}] -from [get_ports rst_n] \
   -to [get_ports {launch_ready release_valid dispatch*_valid}]
+
+# APB READY IN RESET
+# apb_rst_n forces apb_ready low through a gate at the port, behind its
+# wrapper cell, so that no access completes at an apb_clk edge in the reset.
+# The bound is the rule of rst_n in the APB period: the source asserts
+# apb_rst_n within a fifth of the period after the apb_clk arrival, and the
+# fall and the requester's output budget share the other four fifths. The
+# more specific bound replaces that of resets_async.sdc on this path.
+set_max_delay [expr {0.8 * 10000}] -from [get_ports apb_rst_n] -to [get_ports apb_ready]
--- a/constraints/resets_test.sdc
+++ b/constraints/resets_test.sdc
@@ -3,3 +3,7 @@
 # resets of both domains directly, in step with its clock.
 port_budget input core_clk [expr {0.400 * $core_period}] [get_ports rst_n]
 port_budget input apb_clk 4000 [get_ports apb_rst_n]
+
+# The gates at the ports that force launch_ready, the valid outputs and
+# apb_ready low take these inputs straight to the outputs, so those paths are
+# timed between the input and output budgets of their clocks.
