--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -4,6 +4,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   core_in_reset,  // the core reset of the previous cycle
   input  logic                   func_in_reset,
 
   input  logic                   cfg_req,
@@ -77,6 +78,10 @@
   // cfg_needed is a level so that the APB side sees even a reset shorter
   // than its own clock period. It falls with the acknowledge of the first
   // complete transfer, after the APB side has had the level in view.
+  // A request that is already high as the core leaves reset was raised
+  // before the reset ended and may carry an older word. Its word is not
+  // marked loaded, and cfg_needed stays high, so the APB side sends the
+  // registers again before the core takes a launch.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_ack <= 1'b0;
@@ -84,10 +89,11 @@
       cfg_loaded <= 1'b0;
     end else if (cfg_req_seen && !cfg_ack) begin
       cfg_ack <= 1'b1;
-      cfg_loaded <= 1'b1;
+      if (!core_in_reset)
+        cfg_loaded <= 1'b1;
     end else if (!cfg_req_seen && cfg_ack) begin
       cfg_ack <= 1'b0;
-      cfg_needed <= 1'b0;
+      cfg_needed <= ~cfg_loaded;
     end
   end
 
--- a/rtl/expander.sv
+++ b/rtl/expander.sv
@@ -89,9 +89,15 @@
 
   assign func_rst_n = core_rst_n & ~bist_hold;
 
+  // func_in_reset rises at the edge at which a BIST run sets its hold, one
+  // edge before the functional core takes the reset. A retire notice taken at
+  // that edge has its classification cut by that reset, so it counts as
+  // discarded instead.
+  logic bist_starting;   // a BIST run sets the hold at the next edge
+
   always_ff @(posedge clk) begin
     core_in_reset <= ~core_rst_n;
-    func_in_reset <= ~func_rst_n;
+    func_in_reset <= ~func_rst_n | bist_starting;
   end
 
   // TAP
@@ -269,11 +275,18 @@
     .func_out   ({core_apb_wdata, core_apb_addr, core_apb_write, core_apb_enable, core_apb_sel})
   );
 
+  // The APB registers clear apb_ready only at the first apb_clk edge of
+  // their reset, so the port also forces it low while apb_rst_n is low, in
+  // every mode, as rst_n does for the core's handshake outputs.
+  logic                    wrapped_apb_ready;
+
+  assign apb_ready = wrapped_apb_ready & apb_rst_n;
+
   wrapper_bank #(.WIDTH(34)) u_wrap_apb_out (
     .clk        (wrapper_apb_clk),
     .test_drive (wrapper_extest),
     .func_in    ({core_apb_rdata, core_apb_slverr, core_apb_ready}),
-    .func_out   ({apb_rdata, apb_slverr, apb_ready})
+    .func_out   ({apb_rdata, apb_slverr, wrapped_apb_ready})
   );
 
   // APB REGISTERS AND CROSSINGS
@@ -324,6 +337,7 @@
   core_registers u_core_registers (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .core_in_reset     (core_in_reset),
     .func_in_reset     (func_in_reset),
     .cfg_req           (cfg_req),
     .cfg_word          (cfg_word),
@@ -445,6 +459,7 @@
     .store_rd_slot (gen_rd_slot),
     .store_rd_grant(gen_rd_grant),
     .store_rd_data (store_rdata),
+    .store_wr_req  (store_wr_req),
     .hold          (generator_hold),
     .lane_valid    (lane_valid),
     .lane_slot     (lane_slot),
@@ -542,6 +557,7 @@
   refcount_slots u_slots (
     .clk                (clk),
     .rst_n              (func_rst_n),
+    .core_rst_n         (core_rst_n),
     .init_valid         (init_valid),
     .init_slot          (init_slot),
     .init_count         (init_count),
@@ -628,6 +644,7 @@
     .pass        (bist_pass),
     .fail        (bist_fail),
     .hold        (bist_hold),
+    .starting    (bist_starting),
     .bist_active (bist_active),
     .bist_clear  (bist_clear),
     .bist_write  (bist_write),
--- a/rtl/index_generator.sv
+++ b/rtl/index_generator.sv
@@ -12,6 +12,7 @@
   output logic [SLOT_BITS-1:0]              store_rd_slot,
   input  logic                              store_rd_grant,
   input  logic [127:0]                      store_rd_data,
+  input  logic                              store_wr_req,   // the intake's write waits for the port
 
   input  logic                              hold,
   output logic [LANES-1:0]                  lane_valid,
@@ -26,7 +27,11 @@
 
   // PREFETCH
   // A record counts from its grant until its queue entry retires. At most
-  // three are held, in the read, the row register and the two entries.
+  // three are held, in the read, the row register and the two entries. Rows
+  // that send no packets leave the row register at once, so reads can follow
+  // each other in every cycle. A read that the intake's write waited for is
+  // therefore never followed by another in the next cycle, and the write
+  // takes the port then.
   logic                 read_granted;
   logic [PTR_BITS-1:0]  read_ptr_next;
   logic                 read_pending;      // row on store_rd_data this cycle
@@ -47,7 +52,7 @@
       read_pending <= 1'b0;
     end else begin
       read_ptr <= read_ptr_next;
-      store_rd_req <= (read_ptr_next != written_ptr) & (records_ahead < 3'd3);
+      store_rd_req <= (read_ptr_next != written_ptr) & (records_ahead < 3'd3) & ~(read_granted & store_wr_req);
       read_pending <= read_granted;
     end
   end
--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -10,6 +10,7 @@
   output logic              pass,
   output logic [MACROS-1:0] fail,
   output logic              hold,
+  output logic              starting,
   output logic              bist_active,
   output logic              bist_clear,
   output logic              bist_write,
@@ -40,6 +41,7 @@
   end
 
   assign start_run = start_sync & ~start_last & ~running;
+  assign starting = start_run;
 
   // MARCH ELEMENTS
   localparam logic [2:0] W0_UP     = 3'd0;
--- a/rtl/refcount_slots.sv
+++ b/rtl/refcount_slots.sv
@@ -4,6 +4,7 @@
 (
   input  logic                              clk,
   input  logic                              rst_n,
+  input  logic                              core_rst_n,
 
   input  logic                              init_valid,
   input  logic [SLOT_BITS-1:0]              init_slot,
@@ -156,10 +157,13 @@
   end
 
   // EXCESS ERRORS
+  // Only the core reset clears these flags, so that a notice merged at the
+  // edge that sets a BIST hold is still judged against the slots as they were
+  // before the functional reset and counted.
   logic [PORTS-1:0] notice_excess;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!core_rst_n) begin
       notice_excess <= '0;
     end else begin
       for (int port = 0; port < PORTS; port++) begin
