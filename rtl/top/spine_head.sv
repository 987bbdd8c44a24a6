module spine_head (
  input  logic         clk,
  input  logic         reset_n,
  output logic         reset,
  output logic         reset_out_n,

  input  logic         eq_valid,
  input  logic [139:0] eq_data,
  output logic         aligned,

  output logic         lane_west_valid,
  output logic         lane_west_start,
  output logic [69:0]  lane_west_data,
  output logic         lane_east_valid,
  output logic         lane_east_start,
  output logic [69:0]  lane_east_data,

  input  logic         llr_west_valid,
  input  logic [5:0]   llr_west_tag,
  input  logic [119:0] llr_west_data,
  input  logic         llr_east_valid,
  input  logic [5:0]   llr_east_tag,
  input  logic [119:0] llr_east_data,
  output logic         llr_valid,
  output logic [239:0] llr_data,
  output logic [11:0]  llr_tag,

  input  logic         sum_west_valid,
  input  logic [6:0]   sum_west_tag,
  input  logic [79:0]  sum_west_data,
  input  logic         sum_east_valid,
  input  logic [6:0]   sum_east_tag,
  input  logic [79:0]  sum_east_data,
  output logic         matrix_sum_west_valid,
  output logic [6:0]   matrix_sum_west_tag,
  output logic [79:0]  matrix_sum_west_data,
  output logic         matrix_sum_east_valid,
  output logic [6:0]   matrix_sum_east_tag,
  output logic [79:0]  matrix_sum_east_data,

  input  logic         matrix_coef_west_valid,
  input  logic [6:0]   matrix_coef_west_tag,
  input  logic [63:0]  matrix_coef_west_data,
  input  logic         matrix_coef_east_valid,
  input  logic [6:0]   matrix_coef_east_tag,
  input  logic [63:0]  matrix_coef_east_data,
  output logic         coef_west_valid,
  output logic [6:0]   coef_west_tag,
  output logic [63:0]  coef_west_data,
  output logic         coef_east_valid,
  output logic [6:0]   coef_east_tag,
  output logic [63:0]  coef_east_data
);

  localparam logic [5:0] WEST_ORIGIN_TAG = 6'o00;
  localparam logic [5:0] EAST_ORIGIN_TAG = 6'o40;

  logic         input_valid;
  logic [139:0] input_data;
  logic         origin_beat;
  logic         lane_valid;
  logic         lane_start;

  // core reset
  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

  assign reset_out_n = ~reset;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= eq_data;
  end

  // alignment
  assign origin_beat = input_data[69:64] == WEST_ORIGIN_TAG && input_data[139:134] == EAST_ORIGIN_TAG;
  assign lane_valid = input_valid & ~reset & (aligned | origin_beat);
  assign lane_start = input_valid & ~reset & ~aligned & origin_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
    end else if (lane_start) begin
      aligned <= 1'b1;
    end
  end

  assign lane_west_valid = lane_valid;
  assign lane_west_start = lane_start;
  assign lane_west_data = input_data[69:0];
  assign lane_east_valid = lane_valid;
  assign lane_east_start = lane_start;
  assign lane_east_data = input_data[139:70];

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
      llr_tag <= 12'd0;
      llr_data <= 240'd0;
    end else begin
      llr_valid <= llr_west_valid | llr_east_valid;
      llr_tag[5:0] <= llr_west_valid ? llr_west_tag : 6'd0;
      llr_tag[11:6] <= llr_east_valid ? llr_east_tag : 6'd0;
      llr_data[119:0] <= llr_west_valid ? llr_west_data : 120'd0;
      llr_data[239:120] <= llr_east_valid ? llr_east_data : 120'd0;
    end
  end

  // sum bus ends
  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_sum_west_valid <= 1'b0;
      matrix_sum_east_valid <= 1'b0;
    end else begin
      matrix_sum_west_valid <= sum_west_valid;
      matrix_sum_east_valid <= sum_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    matrix_sum_west_tag <= sum_west_tag;
    matrix_sum_west_data <= sum_west_data;
    matrix_sum_east_tag <= sum_east_tag;
    matrix_sum_east_data <= sum_east_data;
  end

  // coefficient bus ends
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_west_valid <= 1'b0;
      coef_east_valid <= 1'b0;
    end else begin
      coef_west_valid <= matrix_coef_west_valid;
      coef_east_valid <= matrix_coef_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    coef_west_tag <= matrix_coef_west_tag;
    coef_west_data <= matrix_coef_west_data;
    coef_east_tag <= matrix_coef_east_tag;
    coef_east_data <= matrix_coef_east_data;
  end

endmodule
