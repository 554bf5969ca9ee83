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
--- a/constraints/resets_async.sdc
+++ b/constraints/resets_async.sdc
@@ -1,6 +1,7 @@
 # RESETS
-# rst_n and apb_rst_n are asserted asynchronously and reach only their reset
-# synchronizers while scan_mode is low. Their delay is bounded to one core
-# period, and removal is not checked because the release is synchronized.
+# rst_n and apb_rst_n are asserted asynchronously and, while scan_mode is low,
+# reach only their reset synchronizers and, for rst_n, the gates that force
+# the handshake outputs low (resets_outputs.sdc). Their delay is bounded to one
+# core period, and removal is not checked because the release is synchronized.
 set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
 set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
--- a/constraints/resets_outputs.sdc
+++ b/constraints/resets_outputs.sdc
@@ -0,0 +1,10 @@
+# HANDSHAKE OUTPUTS IN RESET
+# rst_n forces launch_ready and the valid outputs low through a gate at each
+# port, behind the wrapper cells. Its source asserts it within a fifth of the
+# core period after a rising edge of clk, so the fall and the sink's output
+# budget share the other four fifths, and the sink sees the outputs low at the
+# next edge, the first at which the core is in reset. The rise of rst_n
+# reaches the outputs through the same gates, while the synchronized reset
+# still holds them low, and is bounded alike.
+set_max_delay [expr {0.8 * $core_period}] -from [get_ports rst_n] \
+  -to [get_ports {launch_ready release_valid dispatch*_valid}]
