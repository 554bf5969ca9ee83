--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -12,4 +12,5 @@
 
 source $constraints/ports.sdc
 source $constraints/resets_async.sdc
+source $constraints/resets_outputs.sdc
 source $constraints/derates.sdc
--- a/constraints/mbist.sdc
+++ b/constraints/mbist.sdc
@@ -12,4 +12,5 @@
 
 source $constraints/ports.sdc
 source $constraints/resets_async.sdc
+source $constraints/resets_outputs.sdc
 source $constraints/derates.sdc
--- a/constraints/resets_outputs.sdc
+++ b/constraints/resets_outputs.sdc
@@ -0,0 +1,8 @@
+# HANDSHAKE OUTPUTS IN RESET
+# rst_n forces launch_ready and the valid outputs low through the reset
+# synchronizer's asynchronous clear. Its source asserts it within a fifth of
+# the core period after a rising edge of clk, so the fall and the sink's
+# output budget share the other four fifths, and the sink sees the outputs
+# low at the next edge, the first at which the core is in reset.
+set_max_delay [expr {0.8 * $core_period}] -from [get_ports rst_n] \
+  -to [get_ports {launch_ready release_valid dispatch*_valid}]
