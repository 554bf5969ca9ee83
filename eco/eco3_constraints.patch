--- a/constraints/resets_outputs.sdc
+++ b/constraints/resets_outputs.sdc
@@ -1,12 +1,13 @@
 # HANDSHAKE OUTPUTS IN RESET
 # rst_n forces launch_ready and the valid outputs low through a gate at each
 # port, behind the wrapper cells. Its source asserts it within a fifth of the
-# core period after the mean clock arrival at the port registers, from which
-# every port budget counts, so the fall and the sink's output budget share the
-# other four fifths, and the sink sees the outputs low at the next edge, the
-# first at which the core is in reset. The timer takes the output delays off
-# this bound without their reference pin's latency, so the bound counts from
-# that arrival too. The rise of rst_n reaches the outputs through the same
+# core period after the late clock arrival at the port budgets' reference
+# register, from which the timer counts every output budget (integration
+# notes, Clocks and resets), so the fall and the sink's output budget share
+# the other four fifths, and the sink sees the outputs low at the next edge,
+# the first at which the core is in reset. The timer takes the output delays
+# off this bound without their reference pin's latency, so the bound counts
+# from that arrival too. The rise of rst_n reaches the outputs through the same
 # gates, while the synchronized reset still holds them low, and is bounded
 # alike.
 #
