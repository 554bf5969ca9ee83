--- a/constraints/resets_async.sdc
+++ b/constraints/resets_async.sdc
@@ -1,7 +1,14 @@
 # RESETS
 # rst_n and apb_rst_n are asserted asynchronously and, while scan_mode is low,
-# reach only their reset synchronizers and, for rst_n, the gates that force
-# the handshake outputs low (resets_outputs.sdc). Their delay is bounded to one
-# core period, and removal is not checked because the release is synchronized.
-set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
-set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
+# reach their reset synchronizers and, for rst_n, the port gates of the
+# handshake outputs (resets_outputs.sdc). The delay into each synchronizer is
+# bounded to one core period, and removal is not checked because the release
+# is synchronized.
+set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n]
+set_false_path -hold -from [get_ports apb_rst_n]
+
+# The bound and the hold exception on rst_n end at the clear pins of its
+# synchronizer, so that the gate paths keep their own bound alone. Those paths
+# have no hold check to lose, because rst_n has no clock in these modes.
+set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset.*/RESETN]
+set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.*/RESETN]
--- a/constraints/resets_outputs.sdc
+++ b/constraints/resets_outputs.sdc
@@ -1,10 +1,17 @@
 # HANDSHAKE OUTPUTS IN RESET
 # rst_n forces launch_ready and the valid outputs low through a gate at each
 # port, behind the wrapper cells. Its source asserts it within a fifth of the
-# core period after a rising edge of clk, so the fall and the sink's output
-# budget share the other four fifths, and the sink sees the outputs low at the
-# next edge, the first at which the core is in reset. The rise of rst_n
-# reaches the outputs through the same gates, while the synchronized reset
-# still holds them low, and is bounded alike.
+# core period after the mean clock arrival at the port registers, from which
+# every port budget counts, so the fall and the sink's output budget share the
+# other four fifths, and the sink sees the outputs low at the next edge, the
+# first at which the core is in reset. The timer takes the output delays off
+# this bound without their reference pin's latency, so the bound counts from
+# that arrival too. The rise of rst_n reaches the outputs through the same
+# gates, while the synchronized reset still holds them low, and is bounded
+# alike.
+#
+# rst_n has no input budget in these modes. It may also be asserted at any
+# time, and as a clocked input it would be held to the 40 % outside budget of
+# the other ports, which leaves the gates too little time.
 set_max_delay [expr {0.8 * $core_period}] -from [get_ports rst_n] \
   -to [get_ports {launch_ready release_valid dispatch*_valid}]
