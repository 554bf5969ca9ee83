--- a/tb/expander_tb.sv
+++ b/tb/expander_tb.sv
@@ -23,6 +23,7 @@
   localparam int MODE_EXTEST = 2;
 
   localparam logic [31:0] IDCODE_1_1 = 32'h2000_1001;  // version 2, part 0001
+  localparam logic [31:0] IDCODE_WALK [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
   localparam logic [3:0]  WRAPPER_EXTEST_CODE = 4'b1001;
 
   localparam int READY_LOW = 0;
@@ -3026,6 +3027,7 @@
   // RUN 14: IDCODE OF VERSION 1.1
   task automatic test_idcode();
     logic [31:0] value;
+    logic [31:0] passed;
     watchdog_ns = 10000.0;
     start_run();
     tap_reset_by_trst();
@@ -3039,6 +3041,36 @@
     tap_reset_by_tms();
     tap_shift_dr(32, 32'h0, value);
     check_idcode(value, "after Test-Logic-Reset by TMS");
+
+    // Every bit of a word shifted in must come out unchanged 32 cycles later,
+    // so that a register stored inverted in a metal change is caught.
+    foreach (IDCODE_WALK[index]) begin
+      tap_pass_dr(IDCODE_WALK[index], value, passed);
+      check_idcode(value, "capture ahead of a pass-through");
+      if (passed !== IDCODE_WALK[index])
+        fail($sformatf("IDCODE register passed %h for %h", passed, IDCODE_WALK[index]));
+    end
+  endtask
+
+  // One Capture-DR, 64 shifts and one Update-DR: the first 32 bits out are the
+  // captured word, the next 32 are data_in delayed by the register.
+  task automatic tap_pass_dr(input logic [31:0] data_in, output logic [31:0] captured,
+                             output logic [31:0] passed);
+    bit tdo;
+    captured = '0;
+    passed = '0;
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    for (int bit_index = 0; bit_index < 64; bit_index++) begin
+      tap_cycle(bit_index == 63, bit_index < 32 ? data_in[bit_index] : 1'b0, tdo);
+      if (bit_index < 32)
+        captured[bit_index] = tdo;
+      else
+        passed[bit_index - 32] = tdo;
+    end
+    tap_move(1'b1);
+    tap_move(1'b0);
   endtask
 
   function automatic void check_idcode(logic [31:0] value, string what);
