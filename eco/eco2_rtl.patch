--- a/rtl/expander.sv
+++ b/rtl/expander.sv
@@ -180,13 +180,15 @@
   // The synchronizer's clear and the reset tree behind it are too slow for
   // a sink on clk to see the fall in the cycle in which rst_n falls, so the
   // port itself also forces the outputs low, behind the wrapper cells. The
-  // wrapper's capture flops see only the synchronized reset, and external
-  // test, in which the cells drive the outputs, keeps this gate open.
+  // wrapper's capture flops see only the synchronized reset. The gate takes
+  // rst_n alone in every mode, so that external test, in which the cells
+  // drive the outputs, can check it: that test holds rst_n high, and one of
+  // its patterns sets rst_n low and sees the outputs low at a neighbour.
   logic                    port_reset_open;
   logic                    wrapped_launch_ready;
   logic                    wrapped_release_valid;
 
-  assign port_reset_open = rst_n | wrapper_extest;
+  assign port_reset_open = rst_n;
   assign launch_ready    = wrapped_launch_ready & port_reset_open;
   assign release_valid   = wrapped_release_valid & port_reset_open;
 
