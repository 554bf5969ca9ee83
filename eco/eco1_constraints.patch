--- a/constraints/resets_outputs.sdc
+++ b/constraints/resets_outputs.sdc
@@ -0,0 +1,10 @@
+# HANDSHAKE OUTPUTS IN RESET
+# rst_n forces launch_ready and the valid outputs low through the reset
+# synchronizer's asynchronous clear. Its source asserts it within a fifth of
+# the core period after a rising edge of clk, so the fall and the sink's
+# output budget share the other four fifths, and the sink sees the outputs
+# low at the next edge, the first at which the core is in reset. Timers
+# follow no path through a clear arc unless told, so the mode constraints
+# leave this bound out and the project's reset-output check reads it.
+set_max_delay [expr {0.8 * $core_period}] -from [get_ports rst_n] \
+  -to [get_ports {launch_ready release_valid dispatch*_valid}]
