--- a/rtl/expander_pkg.sv
+++ b/rtl/expander_pkg.sv
@@ -56,7 +56,7 @@
   parameter logic [3:0] IR_WRAPPER_EXTEST     = 4'b1001;
   parameter logic [3:0] IR_WRAPPER_FUNCTIONAL = 4'b1010;
   parameter logic [3:0] IR_BYPASS             = 4'b1111;
-  parameter logic [31:0] IDCODE = 32'h2000_1001;
+  parameter logic [31:0] IDCODE = 32'h3000_1001;
 
   // BIST fail bits
   parameter int FAIL_STORE = 0;            // descriptor store
