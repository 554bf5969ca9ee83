--- a/rtl/expander.sv
+++ b/rtl/expander.sv
@@ -163,6 +163,33 @@
   logic                    core_apb_ready;
   logic                    core_apb_slverr;
 
+  // HANDSHAKE OUTPUTS IN RESET
+  // launch_ready and the valid outputs are forced low while the core behind
+  // them is in reset. The reset synchronizer asserts its output
+  // asynchronously, so the outputs fall in the cycle in which rst_n falls,
+  // and in the cycle in which a BIST run sets its hold, before the core's
+  // registers take the reset at the next edge.
+  logic                    gated_launch_ready;
+  logic                    gated_release_valid;
+  logic [PORTS-1:0]        gated_dispatch_valid;
+
+  assign gated_launch_ready   = core_launch_ready & func_rst_n;
+  assign gated_release_valid  = core_release_valid & func_rst_n;
+  assign gated_dispatch_valid = core_dispatch_valid & {PORTS{func_rst_n}};
+
+  // The synchronizer's clear and the reset tree behind it are too slow for
+  // a sink on clk to see the fall in the cycle in which rst_n falls, so the
+  // port itself also forces the outputs low, behind the wrapper cells. The
+  // wrapper's capture flops see only the synchronized reset, and external
+  // test, in which the cells drive the outputs, keeps this gate open.
+  logic                    port_reset_open;
+  logic                    wrapped_launch_ready;
+  logic                    wrapped_release_valid;
+
+  assign port_reset_open = rst_n | wrapper_extest;
+  assign launch_ready    = wrapped_launch_ready & port_reset_open;
+  assign release_valid   = wrapped_release_valid & port_reset_open;
+
   wrapper_bank #(.WIDTH(129)) u_wrap_launch_in (
     .clk        (wrapper_clk),
     .test_drive (wrapper_intest),
@@ -173,15 +200,15 @@
   wrapper_bank #(.WIDTH(1)) u_wrap_launch_out (
     .clk        (wrapper_clk),
     .test_drive (wrapper_extest),
-    .func_in    (core_launch_ready),
-    .func_out   (launch_ready)
+    .func_in    (gated_launch_ready),
+    .func_out   (wrapped_launch_ready)
   );
 
   wrapper_bank #(.WIDTH(65)) u_wrap_release_out (
     .clk        (wrapper_clk),
     .test_drive (wrapper_extest),
-    .func_in    ({core_release_data, core_release_valid}),
-    .func_out   ({release_data, release_valid})
+    .func_in    ({core_release_data, gated_release_valid}),
+    .func_out   ({release_data, wrapped_release_valid})
   );
 
   wrapper_bank #(.WIDTH(1)) u_wrap_release_in (
@@ -203,7 +230,8 @@
   assign port_retire_slot    = {retire3_slot, retire2_slot, retire1_slot, retire0_slot};
   assign port_retire_count   = {retire3_count, retire2_count, retire1_count, retire0_count};
 
-  assign {dispatch3_valid, dispatch2_valid, dispatch1_valid, dispatch0_valid} = port_dispatch_valid;
+  assign {dispatch3_valid, dispatch2_valid, dispatch1_valid, dispatch0_valid} =
+    port_dispatch_valid & {PORTS{port_reset_open}};
   assign dispatch0_data = port_dispatch_data[0];
   assign dispatch1_data = port_dispatch_data[1];
   assign dispatch2_data = port_dispatch_data[2];
@@ -213,7 +241,7 @@
     wrapper_bank #(.WIDTH(129)) u_wrap_dispatch_out (
       .clk        (wrapper_clk),
       .test_drive (wrapper_extest),
-      .func_in    ({core_dispatch_data[port], core_dispatch_valid[port]}),
+      .func_in    ({core_dispatch_data[port], gated_dispatch_valid[port]}),
       .func_out   ({port_dispatch_data[port], port_dispatch_valid[port]})
     );
 
--- a/rtl/expander_pkg.sv
+++ b/rtl/expander_pkg.sv
@@ -56,7 +56,7 @@
   parameter logic [3:0] IR_WRAPPER_EXTEST     = 4'b1001;
   parameter logic [3:0] IR_WRAPPER_FUNCTIONAL = 4'b1010;
   parameter logic [3:0] IR_BYPASS             = 4'b1111;
-  parameter logic [31:0] IDCODE = 32'h1000_1001;
+  parameter logic [31:0] IDCODE = 32'h2000_1001;
 
   // BIST fail bits
   parameter int FAIL_STORE = 0;            // descriptor store
--- a/rtl/release_sequencer.sv
+++ b/rtl/release_sequencer.sv
@@ -32,10 +32,14 @@
   logic [PTR_BITS-1:0] read_head;
 
   assign advance       = store_rd_grant;
-  assign release_clear = advance;
-  assign release_slot  = read_head[SLOT_BITS-1:0];
   assign store_rd_slot = read_head[SLOT_BITS-1:0];
 
+  // A record leaves the slot table at its transfer on the port, not at its
+  // store read, so a notice for a record still in the output stage counts as
+  // excess. The head pointer names the slot of the record on the port.
+  assign release_clear = release_valid & release_ready;
+  assign release_slot  = head_ptr[SLOT_BITS-1:0];
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       read_head <= '0;
@@ -54,6 +58,8 @@
   // The done bits of the head and the next slot are registered one cycle
   // ahead, so the 256-bit selection stays out of the release loop. Done bits
   // only rise while a record waits, so a late copy delays and never misleads.
+  // A slot stays done from its read until its transfer, but those slots lie
+  // behind read_head, at most three records ahead of head_ptr.
   logic [SLOT_BITS-1:0] slot_next;
   logic [SLOT_BITS-1:0] slot_after;
   logic                 done_head;
