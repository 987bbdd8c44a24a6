Release 1.3, release 1.2's directed bench: IDCODE version 2 and R = 2 in STATUS [11:8] of every node, the
revision's expected values alone

--- a/tb/release_1_2/demapper_cluster_directed_tb.sv
+++ b/tb/release_1_2/demapper_cluster_directed_tb.sv
@@ -49,8 +49,10 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_UNLISTED = 4'b0110;
-  localparam logic [3:0] IDCODE_VERSION = 4'h1;
+  localparam logic [3:0] IDCODE_VERSION = 4'h2;
   localparam logic [15:0] IDCODE_PART = 16'h5D31;
+  // the layout's revision number in STATUS [11:8] of every node (release 1.3)
+  localparam logic [3:0] STATUS_REVISION = 4'h2;
   localparam int BIST_STATUS_BITS = 88;
   localparam int BIST_CYCLES = 2566;
 
@@ -785,8 +787,8 @@
   // status registers
   task automatic check_status(input logic [7:0] tag_errors, input bit aligned);
     for (int partition = 0; partition < PARTITIONS; partition++)
-      ring_check(partition, STATUS, {9'b0, 3'(partition), 3'b000, tag_errors[partition]});
-    ring_check(TOP_NODE, TOP_STATUS, {14'b0, 1'b0, aligned});
+      ring_check(partition, STATUS, {4'b0, STATUS_REVISION, 1'b0, 3'(partition), 3'b000, tag_errors[partition]});
+    ring_check(TOP_NODE, TOP_STATUS, {4'b0, STATUS_REVISION, 6'b0, 1'b0, aligned});
     ring_check(TOP_NODE, TOP_ID, TOP_ID_VALUE);
     ring_check(TOP_NODE, TOP_LOADING, 16'(ring_loading));
     ring_wait();
