module matrix_column2
  import matrix_pkg::*;
(
  input  logic                           clk,
  input  logic [48:30]                   step,
  input  logic [ROOT_BITS-1:0]           root,
  input  logic [SHIFT_BITS-1:0]          shift23,
  input  schur_t                         schur32,
  input  factor_t                        factor32,
  input  accumulator_t                   accumulator30,
  input  accumulator_t                   accumulator31,
  input  partial_t                       single_partial,
  input  logic signed [PRODUCT_BITS-1:0] scaled0,
  input  logic signed [PRODUCT_BITS-1:0] scaled1,
  output logic signed [OPERAND_A_BITS-1:0] operand_a0,
  output logic signed [OPERAND_A_BITS-1:0] operand_a1,
  output logic signed [OPERAND_B_BITS-1:0] operand_b0,
  output logic signed [OPERAND_B_BITS-1:0] operand_b1,
  output addend_t                        addend0,
  output addend_t                        addend1,
  output logic signed [INVERSE_BITS-1:0] inverse22,
  output logic signed [INVERSE_BITS-1:0] inverse33,
  output schur_t                         inverse20,
  output schur_t                         inverse21,
  output schur_t                         inverse30
);

  partial_t partial;

  logic signed [OPERAND_B_BITS-1:0] root_operand;
  logic signed [OPERAND_A_BITS-1:0] negated22;

  assign root_operand = signed'({1'b0, root});
  assign negated22 = -inverse22;

  // operands of the shared pair, zero in every other step
  always_comb begin
    operand_a0 = '0;
    operand_a1 = '0;
    operand_b0 = '0;
    operand_b1 = '0;
    addend0 = NO_ADDEND;
    addend1 = NO_ADDEND;

    // last column of the factor and the diagonal terms of the inverse
    if (step[30] || step[32] || step[33] || step[43] || step[44] || step[45]) begin
      operand_b0 = root_operand;
      operand_b1 = root_operand;
    end
    if (step[30]) begin
      operand_a0 = schur32.re;
      operand_a1 = schur32.im;
      addend0 = round_bit(5'd17 - 5'(shift23));
      addend1 = round_bit(5'd17 - 5'(shift23));
    end
    if (step[31] || step[42]) begin
      operand_a0 = SQRT96;
      operand_b0 = root_operand;
      addend0 = round_bit(5'd19 - 5'(shift23));
    end

    // rows scaled by their reciprocal roots
    if (step[32] || step[33] || step[43] || step[44] || step[45]) begin
      addend0 = ADD_INVERSE_HALF;
      addend1 = ADD_INVERSE_HALF;
    end
    if (step[32] || step[43] || step[45]) begin
      operand_a0 = OPERAND_A_BITS'(partial.re);
      operand_a1 = OPERAND_A_BITS'(partial.im);
    end
    if (step[33] || step[44]) begin
      operand_a0 = OPERAND_A_BITS'(single_partial.re);
      operand_a1 = OPERAND_A_BITS'(single_partial.im);
    end

    // last square
    if (step[34]) begin
      operand_a0 = OPERAND_A_BITS'(factor32.re);
      operand_a1 = OPERAND_A_BITS'(factor32.im);
      operand_b0 = factor32.re;
      operand_b1 = factor32.im;
      addend0 = SUBTRACT_HALF;
    end

    // accumulation of the last row of the inverse; the single product of N_32 is rounded by its addend
    if (step[36] || step[37]) begin
      operand_a0 = inverse20.re;
      operand_a1 = inverse20.im;
    end
    if (step[38] || step[40]) begin
      operand_a0 = inverse21.re;
      operand_a1 = inverse21.im;
    end
    if (step[39]) begin
      operand_a0 = negated22;
      operand_a1 = negated22;
      addend0 = round_bit(5'd16 - 5'(shift23));
      addend1 = round_bit(5'd16 - 5'(shift23));
    end
    if (step[36] || step[38] || step[39]) begin
      operand_b0 = factor32.re;
      operand_b1 = factor32.im;
    end
    if (step[37] || step[40]) begin
      operand_b0 = factor32.im;
      operand_b1 = factor32.re;
    end
  end

  // rounding of finished sums: N_30 in one accumulator, N_20 and N_31 in the other
  logic signed [ACCUMULATOR_BITS-1:0] finished_re;
  logic signed [ACCUMULATOR_BITS-1:0] finished_im;
  logic [4:0] sum_amount;
  logic finished30;
  logic signed [ACCUMULATOR_BITS-1:0] halved_re;
  logic signed [ACCUMULATOR_BITS-1:0] halved_im;
  partial_t rounded;

  always_ff @(posedge clk) begin
    finished30 <= step[40];
  end

  assign finished_re = finished30 ? accumulator30.re : accumulator31.re;
  assign finished_im = finished30 ? accumulator30.im : accumulator31.im;
  assign sum_amount = 5'd16 - 5'(shift23);
  assign halved_re = (finished_re >>> sum_amount) + 39'sd1;
  assign halved_im = (finished_im >>> sum_amount) + 39'sd1;
  assign rounded.re = PARTIAL_BITS'(saturate(40'(halved_re >>> 1), PARTIAL_BITS));
  assign rounded.im = PARTIAL_BITS'(saturate(40'(halved_im >>> 1), PARTIAL_BITS));

  // results; W_32 and W_31 take the registers of W_20 and W_21 after their last reads
  always_ff @(posedge clk) begin
    if (step[30] || step[41] || step[44]) begin
      partial <= rounded;
    end
    if (step[34]) begin
      inverse22 <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
    end
    if (step[35] || step[47]) begin
      inverse20.re <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
      inverse20.im <= INVERSE_BITS'(saturate(40'(scaled1), INVERSE_BITS));
    end
    if (step[36] || step[48]) begin
      inverse21.re <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
      inverse21.im <= INVERSE_BITS'(saturate(40'(scaled1), INVERSE_BITS));
    end
    if (step[45]) begin
      inverse33 <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
    end
    if (step[46]) begin
      inverse30.re <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
      inverse30.im <= INVERSE_BITS'(saturate(40'(scaled1), INVERSE_BITS));
    end
  end

endmodule
