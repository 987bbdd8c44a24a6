Release 1.3, the partition register node's unit bench: R = 2 in STATUS [11:8] in every STATUS value it expects

--- a/tests/unit/memory/partition_registers_tb.sv
+++ b/tests/unit/memory/partition_registers_tb.sv
@@ -331,7 +331,7 @@
     read_register(MEM_CMD, value);
     check(value == 16'h0000, "MEM_CMD idle after ring reset");
     read_register(STATUS, value);
-    check(value == {9'd0, PARTITION, 4'b0000}, "STATUS at default after ring reset");
+    check(value == {4'd0, 4'd2, 1'b0, PARTITION, 4'b0000}, "STATUS at default after ring reset");
     read_register(MEM_WDATA + 10'd3, value);
     check(value == 16'h0000, "MEM_WDATA at default after ring reset");
     read_register(MEM_RDATA, value);
@@ -411,7 +411,7 @@
 
     // registers
     read_register(STATUS, status);
-    check(status == {9'd0, PARTITION, 4'b0000}, "STATUS after reset");
+    check(status == {4'd0, 4'd2, 1'b0, PARTITION, 4'b0000}, "STATUS after reset");
     read_register(10'h3ff, value);
     check(value == 16'h0000, "unlisted address reads zero");
     read_register(MEM_CMD, value);
@@ -421,7 +421,7 @@
     check(value == 16'h003f, "MEM_ROW keeps six bits");
     write_register(STATUS, 16'hffff);
     read_register(STATUS, status);
-    check(status == {9'd0, PARTITION, 4'b0000}, "STATUS number is read only");
+    check(status == {4'd0, 4'd2, 1'b0, PARTITION, 4'b0000}, "STATUS number is read only");
 
     // words for other nodes, or already acknowledged, pass unchanged
     ring_access(4'd8, 1'b1, 1'b0, MEM_ROW, 16'h0005);
