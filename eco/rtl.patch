Release 1.3: the layout's revision number R = 2 in IDCODE version [31:28] and in STATUS [11:8] of every
partition node (0x000) and of the top node (0x002), read only (specification, section Metal revision (release 1.3))

--- a/rtl/ring/partition_registers.sv
+++ b/rtl/ring/partition_registers.sv
@@ -23,6 +23,8 @@
   localparam logic [9:0] MEM_CMD = 10'h002;
   localparam logic [5:0] MEM_WDATA = 6'h01;
   localparam logic [5:0] MEM_RDATA = 6'h02;
+  // the layout's revision number, STATUS [11:8], read only (release 1.3)
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic ring_reset;
 
@@ -169,7 +171,7 @@
 
   always_comb begin
     if (reg_addr == STATUS) begin
-      reg_rdata = {9'd0, partition_id, 2'b00, sticky_seen};
+      reg_rdata = {4'd0, REVISION, 1'b0, partition_id, 2'b00, sticky_seen};
     end else if (reg_addr == MEM_ROW) begin
       reg_rdata = {10'd0, mem_row};
     end else if (reg_addr == MEM_CMD) begin
--- a/rtl/top/tap_idcode_register.sv
+++ b/rtl/top/tap_idcode_register.sv
@@ -7,7 +7,7 @@
   output logic        serial_out
 );
 
-  localparam logic [3:0] VERSION = 4'h1;
+  localparam logic [3:0] VERSION = 4'h2;
   localparam logic [15:0] PART_NUMBER = 16'h5D31;
 
   logic [31:0] shift_value;
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -18,6 +18,8 @@
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_LOADING = 10'h001;
   localparam logic [9:0] ADDRESS_STATUS = 10'h002;
+  // the layout's revision number, STATUS [11:8], read only (release 1.3)
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic        ring_reset;
   logic        reg_write;
@@ -101,7 +103,7 @@
     case (reg_addr)
       ADDRESS_ID: reg_rdata = ID_VALUE;
       ADDRESS_LOADING: reg_rdata = loading_ring;
-      ADDRESS_STATUS: reg_rdata = {14'd0, overrun_flag, aligned_ring};
+      ADDRESS_STATUS: reg_rdata = {4'd0, REVISION, 6'd0, overrun_flag, aligned_ring};
       default: reg_rdata = 16'd0;
     endcase
   end
