package matrix_pkg;

  localparam int SUM_BITS = 20;
  localparam int LOADING_BITS = 16;
  localparam int SHIFT_BITS = 4;
  localparam int ROOT_BITS = 16;
  localparam int SCHUR_BITS = 20;
  localparam int FACTOR_BITS = 17;
  localparam int INVERSE_BITS = 20;
  localparam int PARTIAL_BITS = 19;
  localparam int OPERAND_A_BITS = 20;
  localparam int OPERAND_B_BITS = 17;
  localparam int PRODUCT_BITS = 37;
  localparam int ACCUMULATOR_BITS = 39;
  localparam int COEFFICIENT_BITS = 16;

  // sqrt(96) with 12 fraction bits
  localparam logic signed [OPERAND_A_BITS-1:0] SQRT96 = 20'sd40132;

  typedef struct packed {
    logic signed [SCHUR_BITS-1:0] re;
    logic signed [SCHUR_BITS-1:0] im;
  } schur_t;

  typedef struct packed {
    logic signed [FACTOR_BITS-1:0] re;
    logic signed [FACTOR_BITS-1:0] im;
  } factor_t;

  typedef struct packed {
    logic signed [PARTIAL_BITS-1:0] re;
    logic signed [PARTIAL_BITS-1:0] im;
  } partial_t;

  typedef struct packed {
    logic signed [ACCUMULATOR_BITS-1:0] re;
    logic signed [ACCUMULATOR_BITS-1:0] im;
  } accumulator_t;

  function automatic logic signed [SCHUR_BITS-1:0] off_diagonal_term(input logic signed [SUM_BITS-1:0] term);
    logic signed [SUM_BITS-1:0] clamped;
    if (term > 20'sd65535) begin
      clamped = 20'sd65535;
    end else if (term < -20'sd65535) begin
      clamped = -20'sd65535;
    end else begin
      clamped = term;
    end
    return clamped <<< 2;
  endfunction

  function automatic logic signed [SCHUR_BITS-1:0] diagonal_term(input logic signed [SUM_BITS-1:0] term,
                                                                 input logic [LOADING_BITS-1:0] loading);
    logic [16:0] clamped;
    if (term < 0) begin
      clamped = '0;
    end else if (term > 20'sd65535) begin
      clamped = 17'd65535;
    end else begin
      clamped = 17'(term);
    end
    return signed'({1'b0, clamped + 17'(loading), 2'b00});
  endfunction

  function automatic logic signed [39:0] saturate(input logic signed [39:0] value, input int bits);
    logic signed [39:0] high;
    high = (40'sd1 <<< (bits - 1)) - 40'sd1;
    if (value > high) begin
      return high;
    end else if (value < -high - 40'sd1) begin
      return -high - 40'sd1;
    end
    return value;
  endfunction

  typedef struct packed {
    logic       enable;
    logic       negative;
    logic [4:0] position;
  } addend_t;

  localparam addend_t NO_ADDEND = '{enable: 1'b0, negative: 1'b0, position: 5'd0};
  localparam addend_t ADD_HALF = '{enable: 1'b1, negative: 1'b0, position: 5'd11};
  localparam addend_t SUBTRACT_HALF = '{enable: 1'b1, negative: 1'b1, position: 5'd11};
  localparam addend_t ADD_INVERSE_HALF = '{enable: 1'b1, negative: 1'b0, position: 5'd12};

  function automatic addend_t round_bit(input logic [4:0] position);
    return '{enable: 1'b1, negative: 1'b0, position: position};
  endfunction

  function automatic logic signed [ACCUMULATOR_BITS-1:0] extend(input logic signed [PRODUCT_BITS-1:0] value);
    return ACCUMULATOR_BITS'(value);
  endfunction

  function automatic logic signed [ACCUMULATOR_BITS-1:0] widen(input logic signed [SCHUR_BITS-1:0] value);
    return ACCUMULATOR_BITS'(value) <<< 12;
  endfunction

  // round half up to the coefficient format
  function automatic logic signed [COEFFICIENT_BITS-1:0] coefficient(input logic signed [INVERSE_BITS-1:0] value);
    logic signed [INVERSE_BITS:0] rounded;
    rounded = (INVERSE_BITS+1)'(value) + 21'sd8;
    return COEFFICIENT_BITS'(saturate(40'(rounded >>> 4), COEFFICIENT_BITS));
  endfunction

endpackage
