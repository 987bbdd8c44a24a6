Release 1.3, release 1.2's matrix pipeline bench: R = 2 in STATUS [11:8] of the top node in every STATUS value
it expects

--- a/tests/unit/matrix/matrix_pipeline_1_2_tb.sv
+++ b/tests/unit/matrix/matrix_pipeline_1_2_tb.sv
@@ -486,15 +486,15 @@
       line = sum_line_t'(lines[i]);
       if (line.test_case == OVERRUN_CASE && previous_case != OVERRUN_CASE) begin
         drain();
-        check_status(previous_case, 16'h0001, "before the overrun case");
+        check_status(previous_case, 16'h0201, "before the overrun case");
         base = cycle;
         last_start = -1;
       end
       if (line.test_case != OVERRUN_CASE && previous_case == OVERRUN_CASE) begin
         drain();
-        check_status(OVERRUN_CASE, 16'h0003, $sformatf("overrun case: after the sum at spacing %0d", SPACING - 1));
+        check_status(OVERRUN_CASE, 16'h0203, $sformatf("overrun case: after the sum at spacing %0d", SPACING - 1));
         clear_overrun();
-        check_status(OVERRUN_CASE, 16'h0001, "overrun case: after the clear");
+        check_status(OVERRUN_CASE, 16'h0201, "overrun case: after the clear");
         base = cycle;
         last_start = -1;
       end
@@ -502,7 +502,7 @@
       send(i);
     end
     drain();
-    check_status(current_case, 16'h0001, "after the last sum");
+    check_status(current_case, 16'h0201, "after the last sum");
     repeat (LATENCY + 20) @(negedge clk);
 
     // the case file must have held every case
