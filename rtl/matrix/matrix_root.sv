module matrix_root
  import matrix_pkg::*;
(
  input  logic                         clk,
  input  logic signed [SCHUR_BITS-1:0] pivot,
  output logic [SHIFT_BITS-1:0]        shift,
  output logic [ROOT_BITS-1:0]         root
);

  localparam int INDEX_BITS = 7;
  localparam int SEGMENT_BITS = 12;
  localparam int BASE_BITS = 18;
  localparam int SLOPE_BITS = 12;

  function automatic longint square_root(input longint value);
    longint result;
    longint bit_value;
    longint remainder;
    result = 0;
    remainder = value;
    bit_value = 64'sd1 <<< 62;
    while (bit_value > remainder) begin
      bit_value = bit_value >>> 2;
    end
    while (bit_value != 0) begin
      if (remainder >= result + bit_value) begin
        remainder = remainder - (result + bit_value);
        result = (result >>> 1) + bit_value;
      end else begin
        result = result >>> 1;
      end
      bit_value = bit_value >>> 2;
    end
    return result;
  endfunction

  // floor(2^26 / sqrt(x)) through two floors
  function automatic longint root_value(input longint normalized);
    return square_root((64'sd1 <<< 52) / normalized);
  endfunction

  function automatic logic [BASE_BITS+SLOPE_BITS-1:0] table_entry(input longint index);
    longint top;
    longint bottom;
    longint middle;
    if (index < 32) begin
      return '0;
    end
    top = root_value(index <<< SEGMENT_BITS);
    bottom = root_value((index + 1) <<< SEGMENT_BITS);
    middle = root_value((2 * index + 1) <<< (SEGMENT_BITS - 1));
    return {BASE_BITS'((3 * top - bottom + 2 * middle + 2) >>> 2), SLOPE_BITS'(top - bottom)};
  endfunction

  // normalize to [2^17, 2^19) by an even shift
  logic [18:0] magnitude;
  logic [SHIFT_BITS-1:0] leading_pairs;
  logic [18:0] normalized;

  always_comb begin
    if (pivot < 20'sd1) begin
      magnitude = 19'd1;
    end else begin
      magnitude = pivot[18:0];
    end
  end

  always_comb begin
    leading_pairs = 4'd9;
    for (int i = 8; i >= 0; i--) begin
      if (magnitude[2*i+2 -: 2] != 2'b00 && leading_pairs == 4'd9) begin
        leading_pairs = SHIFT_BITS'(8 - i);
      end
    end
  end

  assign normalized = magnitude << (2 * leading_pairs);
  assign shift = leading_pairs;

  logic [18:0] normalized_q;

  always_ff @(posedge clk) begin
    normalized_q <= normalized;
  end

  // table
  logic [BASE_BITS+SLOPE_BITS-1:0] entries [2**INDEX_BITS];

  for (genvar i = 0; i < 2**INDEX_BITS; i++) begin : gen_entry
    localparam logic [BASE_BITS+SLOPE_BITS-1:0] ENTRY = table_entry(i);
    assign entries[i] = ENTRY;
  end

  logic [BASE_BITS-1:0] base;
  logic [SLOPE_BITS-1:0] slope;
  logic [SEGMENT_BITS-1:0] offset;

  always_ff @(posedge clk) begin
    {base, slope} <= entries[normalized_q[18:SEGMENT_BITS]];
    offset <= normalized_q[SEGMENT_BITS-1:0];
  end

  // interpolation, with the product in two halves
  localparam int HALF = SEGMENT_BITS / 2;

  logic [SLOPE_BITS+HALF-1:0] low_part;
  logic [SLOPE_BITS+HALF-1:0] high_part;
  logic [BASE_BITS-1:0] base_q;

  always_ff @(posedge clk) begin
    low_part <= slope * offset[HALF-1:0];
    high_part <= slope * offset[SEGMENT_BITS-1:HALF];
    base_q <= base;
  end

  logic [SLOPE_BITS+SEGMENT_BITS-1:0] step_down;
  logic [BASE_BITS-1:0] estimate;

  assign step_down = (24'(high_part) << HALF) + 24'(low_part);
  assign estimate = base_q - BASE_BITS'(step_down >> SEGMENT_BITS);

  always_ff @(posedge clk) begin
    root <= ROOT_BITS'((estimate + 18'd2) >> 2);
  end

endmodule
