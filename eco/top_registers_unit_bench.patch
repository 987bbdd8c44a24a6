Release 1.3, the top register node's unit bench: R = 2 in STATUS [11:8] in every STATUS value it expects

--- a/tests/unit/top/top_registers_tb.sv
+++ b/tests/unit/top/top_registers_tb.sv
@@ -191,7 +191,7 @@
     ring_read(10'h000, value);
     check(value == 16'h0D31, $sformatf("ID reads %04h", value));
     ring_read(10'h002, value);
-    check(value == 16'h0000, $sformatf("STATUS after reset reads %04h", value));
+    check(value == 16'h0200, $sformatf("STATUS after reset reads %04h", value));
     ring_read(10'h3A5, value);
     check(value == 16'h0000, "unlisted address reads 0");
     ring_access(4'd3, 1'b1, 1'b0, 10'h001, 16'h7777, command_out, data_out);
@@ -311,42 +311,42 @@
     aligned = 1'b1;
     wait_ring(3);
     ring_read(10'h002, value);
-    check(value == 16'h0001, $sformatf("STATUS with aligned reads %04h", value));
+    check(value == 16'h0201, $sformatf("STATUS with aligned reads %04h", value));
     ring_write(10'h002, 16'h0001);
     ring_read(10'h002, value);
-    check(value == 16'h0001, "ALIGNED is read only");
+    check(value == 16'h0201, "ALIGNED is read only");
     aligned = 1'b0;
     wait_ring(3);
     ring_read(10'h002, value);
-    check(value == 16'h0000, "ALIGNED follows the head");
+    check(value == 16'h0200, "ALIGNED follows the head");
 
     // matrix overrun, sticky and write-1-to-clear
     pulse_overrun();
     wait_ring(4);
     ring_read(10'h002, value);
-    check(value == 16'h0002, $sformatf("STATUS after an overrun reads %04h", value));
+    check(value == 16'h0202, $sformatf("STATUS after an overrun reads %04h", value));
     ring_write(10'h002, 16'h0001);
     ring_read(10'h002, value);
-    check(value == 16'h0002, "writing 0 to MATRIX_OVERRUN keeps it");
+    check(value == 16'h0202, "writing 0 to MATRIX_OVERRUN keeps it");
     ring_write(10'h002, 16'h0002);
     ring_read(10'h002, value);
-    check(value == 16'h0000, "writing 1 clears MATRIX_OVERRUN");
+    check(value == 16'h0200, "writing 1 clears MATRIX_OVERRUN");
     core_reset();
     wait_ring(4);
     ring_read(10'h002, value);
-    check(value == 16'h0000, "core reset after an odd number of overruns sets nothing");
+    check(value == 16'h0200, "core reset after an odd number of overruns sets nothing");
     pulse_overrun();
     wait_ring(4);
     ring_read(10'h002, value);
-    check(value == 16'h0002, "overrun after the core reset is seen");
+    check(value == 16'h0202, "overrun after the core reset is seen");
     ring_reset();
     wait_ring(4);
     ring_read(10'h002, value);
-    check(value == 16'h0000, "ring reset clears MATRIX_OVERRUN and sets nothing");
+    check(value == 16'h0200, "ring reset clears MATRIX_OVERRUN and sets nothing");
     pulse_overrun();
     wait_ring(4);
     ring_read(10'h002, value);
-    check(value == 16'h0002, "overrun after the ring reset is seen");
+    check(value == 16'h0202, "overrun after the ring reset is seen");
 
     // overrun against a clear in nearby cycles, a new overrun wins
     coincident = 0;
@@ -357,7 +357,7 @@
       ring_write(10'h002, 16'h0002);
       wait_ring(4);
       ring_read(10'h002, value);
-      check(value == 16'h0000, "flag clear before a coincidence trial");
+      check(value == 16'h0200, "flag clear before a coincidence trial");
       event_cycle = -1;
       clear_cycle = -1;
       cycle = 0;
