Release 1.3, the TAP's unit bench: IDCODE version 2

--- a/tests/unit/top/tap_controller_tb.sv
+++ b/tests/unit/top/tap_controller_tb.sv
@@ -198,7 +198,7 @@
   endtask
 
   function automatic logic [31:0] idcode_value(input logic [10:0] strap);
-    return {4'h1, 16'h5D31, strap, 1'b1};
+    return {4'h2, 16'h5D31, strap, 1'b1};
   endfunction
 
   // the single one shifted in after a flush appears at tdo after exactly the register's length
