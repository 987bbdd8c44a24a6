module spine_head_tb;

  localparam int CLK_PERIOD_PS = 889;

  logic         clk;
  logic         reset_n;
  logic         reset;
  logic         reset_out_n;
  logic         eq_valid;
  logic [139:0] eq_data;
  logic         aligned;
  logic         lane_west_valid;
  logic         lane_west_start;
  logic [69:0]  lane_west_data;
  logic         lane_east_valid;
  logic         lane_east_start;
  logic [69:0]  lane_east_data;
  logic         llr_west_valid;
  logic [5:0]   llr_west_tag;
  logic [119:0] llr_west_data;
  logic         llr_east_valid;
  logic [5:0]   llr_east_tag;
  logic [119:0] llr_east_data;
  logic         llr_valid;
  logic [239:0] llr_data;
  logic [11:0]  llr_tag;
  logic         sum_west_valid;
  logic [6:0]   sum_west_tag;
  logic [79:0]  sum_west_data;
  logic         sum_east_valid;
  logic [6:0]   sum_east_tag;
  logic [79:0]  sum_east_data;
  logic         matrix_sum_west_valid;
  logic [6:0]   matrix_sum_west_tag;
  logic [79:0]  matrix_sum_west_data;
  logic         matrix_sum_east_valid;
  logic [6:0]   matrix_sum_east_tag;
  logic [79:0]  matrix_sum_east_data;
  logic         matrix_coef_west_valid;
  logic [6:0]   matrix_coef_west_tag;
  logic [63:0]  matrix_coef_west_data;
  logic         matrix_coef_east_valid;
  logic [6:0]   matrix_coef_east_tag;
  logic [63:0]  matrix_coef_east_data;
  logic         coef_west_valid;
  logic [6:0]   coef_west_tag;
  logic [63:0]  coef_west_data;
  logic         coef_east_valid;
  logic [6:0]   coef_east_tag;
  logic [63:0]  coef_east_data;

  int passed;
  int failed;

  spine_head u_head (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_PS / 2) clk = 1'b1;
      #(CLK_PERIOD_PS - CLK_PERIOD_PS / 2) clk = 1'b0;
    end
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // the lanes show a beat in the cycle after it is on eq_data
  logic         expect_valid;
  logic         expect_start;
  logic [139:0] expect_data;

  task automatic beat(input logic valid, input logic [5:0] west_tag, input logic [5:0] east_tag, input logic accepted, input logic start);
    logic [139:0] data;
    data = {east_tag, {$urandom, $urandom}, west_tag, {$urandom, $urandom}};
    @(negedge clk);
    check(lane_west_valid == expect_valid && lane_east_valid == expect_valid, $sformatf("lane valid %0d %0d, expected %0d", lane_west_valid, lane_east_valid, expect_valid));
    check(lane_west_start == expect_start && lane_east_start == expect_start, $sformatf("lane start %0d %0d, expected %0d", lane_west_start, lane_east_start, expect_start));
    if (expect_valid) begin
      check(lane_west_data == expect_data[69:0] && lane_east_data == expect_data[139:70], "lane data");
    end
    eq_valid = valid;
    eq_data = data;
    expect_valid = accepted;
    expect_start = start;
    expect_data = data;
  endtask

  task automatic rotation(input int beats, input int first);
    for (int b = first; b < first + beats; b++) begin
      beat(1'b1, {3'(b % 4), 3'((b / 4) % 8)}, {3'(4 + b % 4), 3'((b / 4) % 8)}, 1'b1, 1'b0);
    end
  endtask

  // the other buses, one register with the valid bits cleared in reset
  logic         previous_reset;
  logic         previous_llr_west_valid;
  logic         previous_llr_east_valid;
  logic [5:0]   previous_llr_west_tag;
  logic [5:0]   previous_llr_east_tag;
  logic [119:0] previous_llr_west_data;
  logic [119:0] previous_llr_east_data;
  logic [87:0]  previous_sum_west;
  logic [87:0]  previous_sum_east;
  logic [71:0]  previous_coef_west;
  logic [71:0]  previous_coef_east;
  logic         monitor;

  always @(negedge clk) begin
    if (monitor) begin
      check(llr_valid == (!previous_reset && (previous_llr_west_valid || previous_llr_east_valid)), "llr_valid");
      check(llr_tag[5:0] == ((!previous_reset && previous_llr_west_valid) ? previous_llr_west_tag : 6'd0), "west llr_tag");
      check(llr_tag[11:6] == ((!previous_reset && previous_llr_east_valid) ? previous_llr_east_tag : 6'd0), "east llr_tag");
      check(llr_data[119:0] == ((!previous_reset && previous_llr_west_valid) ? previous_llr_west_data : 120'd0), "west llr_data");
      check(llr_data[239:120] == ((!previous_reset && previous_llr_east_valid) ? previous_llr_east_data : 120'd0), "east llr_data");
      check(matrix_sum_west_valid == (!previous_reset && previous_sum_west[87]), "west sum valid");
      check(matrix_sum_east_valid == (!previous_reset && previous_sum_east[87]), "east sum valid");
      check(coef_west_valid == (!previous_reset && previous_coef_west[71]), "west coefficient valid");
      check(coef_east_valid == (!previous_reset && previous_coef_east[71]), "east coefficient valid");
      if (previous_sum_west[87]) begin
        check({matrix_sum_west_tag, matrix_sum_west_data} == previous_sum_west[86:0], "west sum data");
      end
      if (previous_coef_east[71]) begin
        check({coef_east_tag, coef_east_data} == previous_coef_east[70:0], "east coefficient data");
      end
    end
    previous_reset = reset;
    llr_west_valid = $urandom_range(0, 2) == 0;
    llr_east_valid = $urandom_range(0, 2) != 0;
    llr_west_tag = 6'($urandom);
    llr_east_tag = 6'($urandom);
    llr_west_data = 120'({$urandom, $urandom, $urandom, $urandom});
    llr_east_data = 120'({$urandom, $urandom, $urandom, $urandom});
    sum_west_valid = 1'($urandom_range(0, 1));
    sum_east_valid = 1'($urandom_range(0, 1));
    sum_west_tag = 7'($urandom);
    sum_east_tag = 7'($urandom);
    sum_west_data = 80'({$urandom, $urandom, $urandom});
    sum_east_data = 80'({$urandom, $urandom, $urandom});
    matrix_coef_west_valid = 1'($urandom_range(0, 1));
    matrix_coef_east_valid = 1'($urandom_range(0, 1));
    matrix_coef_west_tag = 7'($urandom);
    matrix_coef_east_tag = 7'($urandom);
    matrix_coef_west_data = {$urandom, $urandom};
    matrix_coef_east_data = {$urandom, $urandom};
    previous_llr_west_valid = llr_west_valid;
    previous_llr_east_valid = llr_east_valid;
    previous_llr_west_tag = llr_west_tag;
    previous_llr_east_tag = llr_east_tag;
    previous_llr_west_data = llr_west_data;
    previous_llr_east_data = llr_east_data;
    previous_sum_west = {sum_west_valid, sum_west_tag, sum_west_data};
    previous_sum_east = {sum_east_valid, sum_east_tag, sum_east_data};
    previous_coef_west = {matrix_coef_west_valid, matrix_coef_west_tag, matrix_coef_west_data};
    previous_coef_east = {matrix_coef_east_valid, matrix_coef_east_tag, matrix_coef_east_data};
  end

  initial begin
    passed = 0;
    failed = 0;
    monitor = 1'b0;
    reset_n = 1'b1;
    eq_valid = 1'b0;
    eq_data = '0;
    expect_valid = 1'b0;
    expect_start = 1'b0;
    expect_data = '0;

    // reset, then the head drops beats until both lanes carry the origin tags
    @(negedge clk);
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    monitor = 1'b1;
    check(reset == 1'b1 && reset_out_n == 1'b0 && aligned == 1'b0, "head in reset");
    beat(1'b1, 6'o00, 6'o40, 1'b0, 1'b0);
    reset_n = 1'b1;
    beat(1'b1, 6'o00, 6'o41, 1'b0, 1'b0);
    check(reset == 1'b0 && reset_out_n == 1'b1, "head out of reset");
    beat(1'b1, 6'o01, 6'o40, 1'b0, 1'b0);
    beat(1'b1, 6'o40, 6'o00, 1'b0, 1'b0);
    beat(1'b0, 6'o00, 6'o40, 1'b0, 1'b0);
    beat(1'b1, 6'o13, 6'o57, 1'b0, 1'b0);
    check(aligned == 1'b0, "not aligned before the origin beat");
    beat(1'b1, 6'o00, 6'o40, 1'b1, 1'b1);
    rotation(40, 1);
    check(aligned == 1'b1, "aligned after the origin beat");

    // bubbles pass, and later origin tags start nothing
    for (int i = 0; i < 200; i++) begin
      logic valid;
      valid = $urandom_range(0, 3) != 0;
      beat(valid, 6'($urandom), 6'($urandom), valid, 1'b0);
    end
    beat(1'b1, 6'o00, 6'o40, 1'b1, 1'b0);

    // reset in mid-traffic drops the alignment, and an origin beat in the first cycle after it is taken
    beat(1'b1, 6'o22, 6'o62, 1'b1, 1'b0);
    beat(1'b1, 6'o23, 6'o63, 1'b0, 1'b0);
    reset_n = 1'b0;
    beat(1'b1, 6'o00, 6'o40, 1'b0, 1'b0);
    beat(1'b1, 6'o00, 6'o40, 1'b0, 1'b0);
    check(reset == 1'b1 && aligned == 1'b0, "mid-traffic reset");
    beat(1'b1, 6'o00, 6'o40, 1'b0, 1'b0);
    reset_n = 1'b1;
    beat(1'b1, 6'o00, 6'o40, 1'b1, 1'b1);
    check(reset == 1'b0, "reset ended");
    rotation(64, 1);
    beat(1'b0, 6'o00, 6'o00, 1'b0, 1'b0);
    beat(1'b0, 6'o00, 6'o00, 1'b0, 1'b0);

    $display("spine_head_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("spine_head_tb failed");
    end
    $finish;
  end

endmodule
