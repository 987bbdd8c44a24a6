package detector_pkg;

  // schedule, in cycles after start
  localparam int LAYER_CYCLES = 8;
  localparam int FIRST_LAYER = 3;
  localparam int LLR_START = FIRST_LAYER + 8 * LAYER_CYCLES;
  localparam int DETECTOR_LATENCY = LLR_START + 4;
  localparam int PHASES = DETECTOR_LATENCY + 1;

  // widths
  localparam int Z_WIDTH = 22;
  localparam int VALUE_WIDTH = 23;
  localparam int TARGET_WIDTH = 19;
  localparam int PRODUCT_WIDTH = 20;
  localparam int ERROR_WIDTH = 14;
  localparam int METRIC_WIDTH = 17;

  // a target beyond this limit gives every child the same saturated error as the limit itself.
  localparam int TARGET_LIMIT = 262143;
  localparam int ERROR_LIMIT = 8191;

  function automatic int layer_start(input int layer);
    return FIRST_LAYER + LAYER_CYCLES * layer;
  endfunction

  function automatic logic signed [ERROR_WIDTH-1:0] saturate_error(input logic signed [23:0] value);
    if (value > 24'(ERROR_LIMIT)) begin
      return ERROR_WIDTH'(ERROR_LIMIT);
    end else if (value < -24'(ERROR_LIMIT)) begin
      return -ERROR_WIDTH'(ERROR_LIMIT);
    end else begin
      return value[ERROR_WIDTH-1:0];
    end
  endfunction

  // level 2n - 7 of level index n
  function automatic logic signed [3:0] level_value(input logic [2:0] index);
    return {~index[2], index[1:0], 1'b1};
  endfunction

  // coefficient term of W_ij, real or imaginary part, for j < i
  function automatic int off_diagonal_term(input int i, input int j, input bit imaginary);
    return 4 + 2 * (i * (i - 1) / 2 + j) + (imaginary ? 1 : 0);
  endfunction

  // coefficient term k of the target sum formed in a layer
  function automatic int target_term(input int layer, input int k);
    int sample;
    bit imaginary;
    sample = (layer + 1) / 2;
    imaginary = ((layer % 2) == (k % 2)) ? 1'b1 : 1'b0;
    return off_diagonal_term(sample, k / 2, imaginary);
  endfunction

endpackage
