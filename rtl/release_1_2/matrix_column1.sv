module matrix_column1
  import matrix_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  // steps 34 and 36 have no work in this column
  // verilator lint_off UNUSEDSIGNAL
  input  logic [44:18]                   step,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROOT_BITS-1:0]           root,
  input  logic [SHIFT_BITS-1:0]          shift1,
  input  logic [SHIFT_BITS-1:0]          shift23,
  input  schur_t                         schur21,
  input  schur_t                         schur31,
  input  schur_t                         schur32_in,
  input  logic signed [SCHUR_BITS-1:0]   diagonal2,
  input  logic signed [SCHUR_BITS-1:0]   diagonal3,
  input  partial_t                       partial10,
  input  logic signed [PRODUCT_BITS-1:0] column0_product0,
  input  logic signed [PRODUCT_BITS-1:0] column0_product1,
  input  logic signed [OPERAND_A_BITS-1:0] other_operand_a0,
  input  logic signed [OPERAND_A_BITS-1:0] other_operand_a1,
  input  logic signed [OPERAND_B_BITS-1:0] other_operand_b0,
  input  logic signed [OPERAND_B_BITS-1:0] other_operand_b1,
  input  addend_t                        other_addend0,
  input  addend_t                        other_addend1,
  output logic signed [PRODUCT_BITS-1:0] scaled0,
  output logic signed [PRODUCT_BITS-1:0] scaled1,
  output factor_t                        factor31,
  output factor_t                        factor32,
  output logic signed [SCHUR_BITS-1:0]   pivot_second,
  output schur_t                         schur32,
  output logic signed [INVERSE_BITS-1:0] inverse11,
  output schur_t                         inverse10,
  output partial_t                       single_partial,
  output accumulator_t                   accumulator30,
  output accumulator_t                   accumulator31
);

  factor_t factor21;

  logic signed [OPERAND_B_BITS-1:0] root_operand;
  logic signed [OPERAND_A_BITS-1:0] negated11;

  assign root_operand = signed'({1'b0, root});
  assign negated11 = -inverse11;
  assign factor32 = factor21;

  // operands
  logic signed [OPERAND_A_BITS-1:0] operand_a0;
  logic signed [OPERAND_A_BITS-1:0] operand_a1;
  logic signed [OPERAND_B_BITS-1:0] operand_b0;
  logic signed [OPERAND_B_BITS-1:0] operand_b1;
  addend_t                          addend0;
  addend_t                          addend1;

  always_comb begin
    operand_a0 = '0;
    operand_a1 = '0;
    operand_b0 = '0;
    operand_b1 = '0;
    addend0 = NO_ADDEND;
    addend1 = NO_ADDEND;

    // column 1 of the factor
    if (step[18] || step[19] || step[21]) begin
      operand_b0 = root_operand;
      operand_b1 = root_operand;
    end
    if (step[18] || step[19]) begin
      addend0 = round_bit(5'd17 - 5'(shift1));
      addend1 = round_bit(5'd17 - 5'(shift1));
    end
    if (step[18]) begin
      operand_a0 = schur21.re;
      operand_a1 = schur21.im;
    end
    if (step[19]) begin
      operand_a0 = schur31.re;
      operand_a1 = schur31.im;
    end

    // second diagonal term and first term of the second row
    if (step[20]) begin
      operand_a0 = SQRT96;
      operand_b0 = root_operand;
      addend0 = round_bit(5'd19 - 5'(shift1));
    end
    if (step[21]) begin
      operand_a0 = OPERAND_A_BITS'(partial10.re);
      operand_a1 = OPERAND_A_BITS'(partial10.im);
      addend0 = ADD_INVERSE_HALF;
      addend1 = ADD_INVERSE_HALF;
    end

    // square and cross terms; column 0's pair forms the square of L_31
    if (step[22]) begin
      operand_a0 = OPERAND_A_BITS'(factor21.re);
      operand_a1 = OPERAND_A_BITS'(factor21.im);
      operand_b0 = factor21.re;
      operand_b1 = factor21.im;
    end
    if (step[23] || step[24]) begin
      operand_a0 = OPERAND_A_BITS'(factor31.re);
      operand_a1 = OPERAND_A_BITS'(factor31.im);
    end
    if (step[23]) begin
      operand_b0 = factor21.re;
      operand_b1 = factor21.im;
    end
    if (step[24]) begin
      operand_b0 = factor21.im;
      operand_b1 = factor21.re;
    end
    if (step[22] || step[23]) begin
      addend0 = SUBTRACT_HALF;
    end
    if (step[24]) begin
      addend0 = ADD_HALF;
    end

    // accumulation of the inverse
    if (step[25] || step[26] || step[28] || step[29]) begin
      operand_a0 = inverse10.re;
      operand_a1 = inverse10.im;
    end
    if (step[25]) begin
      operand_b0 = factor21.re;
      operand_b1 = factor21.im;
    end
    if (step[26]) begin
      operand_b0 = factor21.im;
      operand_b1 = factor21.re;
    end
    if (step[28]) begin
      operand_b0 = factor31.re;
      operand_b1 = factor31.im;
    end
    if (step[29]) begin
      operand_b0 = factor31.im;
      operand_b1 = factor31.re;
    end
    if (step[27] || step[35]) begin
      operand_a0 = negated11;
      operand_a1 = negated11;
    end
    if (step[27]) begin
      operand_b0 = factor21.re;
      operand_b1 = factor21.im;
      addend0 = round_bit(5'd16 - 5'(shift23));
      addend1 = round_bit(5'd16 - 5'(shift23));
    end
    if (step[35]) begin
      operand_b0 = factor31.re;
      operand_b1 = factor31.im;
    end
  end

  // the pair serves column 2 as well, whose operands are zero while this column uses it
  logic signed [PRODUCT_BITS-1:0] product0;
  logic signed [PRODUCT_BITS-1:0] product1;

  matrix_multiplier u_multiplier0 (
    .clk      (clk),
    .operand_a(operand_a0 | other_operand_a0),
    .operand_b(operand_b0 | other_operand_b0),
    .addend   (addend0 | other_addend0),
    .product  (product0)
  );

  matrix_multiplier u_multiplier1 (
    .clk      (clk),
    .operand_a(operand_a1 | other_operand_a1),
    .operand_b(operand_b1 | other_operand_b1),
    .addend   (addend1 | other_addend1),
    .product  (product1)
  );

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // the OR of the two columns' operands needs the idle column at zero
  pair_owned: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !((|{operand_a0, operand_a1, operand_b0, operand_b1, addend0, addend1}) &&
      (|{other_operand_a0, other_operand_a1, other_operand_b0, other_operand_b1, other_addend0, other_addend1})));
`endif

  // scaling of single products, for both columns
  logic [4:0] amount;

  // chosen a cycle ahead, because the amount fans out to every stage of both shifters
  always_ff @(posedge clk) begin
    amount <= 5'd13;
    if (step[20] || step[21]) begin
      amount <= 5'd18 - 5'(shift1);
    end
    if (step[22]) begin
      amount <= 5'd20 - 5'(shift1);
    end
    if (step[29] || step[41]) begin
      amount <= 5'd17 - 5'(shift23);
    end
    if (step[32]) begin
      amount <= 5'd18 - 5'(shift23);
    end
    if (step[33] || step[44]) begin
      amount <= 5'd20 - 5'(shift23);
    end
  end

  assign scaled0 = product0 >>> amount;
  assign scaled1 = product1 >>> amount;

  // updates and accumulations of both columns, each base selected by its own step
  logic signed [ACCUMULATOR_BITS-1:0] base;
  logic add_first;
  logic add_second;
  logic signed [ACCUMULATOR_BITS-1:0] combined;
  logic signed [SCHUR_BITS-1:0] updated;

  always_comb begin
    base = '0;
    if (step[25]) begin
      base |= widen(diagonal2);
    end
    if (step[26]) begin
      base |= widen(schur32_in.re);
    end
    if (step[27]) begin
      base |= widen(schur32_in.im);
    end
    if (step[28] || step[41]) begin
      base |= accumulator31.re;
    end
    if (step[29] || step[43]) begin
      base |= accumulator31.im;
    end
    if (step[31] || step[39]) begin
      base |= accumulator30.re;
    end
    if (step[32] || step[40]) begin
      base |= accumulator30.im;
    end
    if (step[37]) begin
      base |= widen(diagonal3);
    end
  end

  assign add_first = step[27];
  assign add_second = step[28] || step[31] || step[39] || step[41];
  assign combined = base + (add_first ? extend(product0) : -extend(product0)) + (add_second ? extend(product1) : -extend(product1));
  assign updated = SCHUR_BITS'(saturate(40'(combined >>> 12), SCHUR_BITS));

  // results; a register takes a later value of the same sum once its earlier value is no longer read
  always_ff @(posedge clk) begin
    // L_21, then L_32 of column 2
    if (step[21] || step[33]) begin
      factor21.re <= FACTOR_BITS'(saturate(40'(scaled0), FACTOR_BITS));
      factor21.im <= FACTOR_BITS'(saturate(40'(scaled1), FACTOR_BITS));
    end
    if (step[22]) begin
      factor31.re <= FACTOR_BITS'(saturate(40'(scaled0), FACTOR_BITS));
      factor31.im <= FACTOR_BITS'(saturate(40'(scaled1), FACTOR_BITS));
    end
    if (step[23]) begin
      inverse11 <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
    end
    if (step[24]) begin
      inverse10.re <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
      inverse10.im <= INVERSE_BITS'(saturate(40'(scaled1), INVERSE_BITS));
    end

    // pivot 2, then pivot 3
    if (step[25] || step[37]) begin
      pivot_second <= updated;
    end

    if (step[26]) begin
      schur32.re <= updated;
    end
    if (step[27]) begin
      schur32.im <= updated;
    end

    // N_21 and N_32, each a single product rounded by its addend
    if (step[30] || step[42]) begin
      single_partial.re <= PARTIAL_BITS'(saturate(40'(scaled0), PARTIAL_BITS));
      single_partial.im <= PARTIAL_BITS'(saturate(40'(scaled1), PARTIAL_BITS));
    end

    // N_30, from column 0's last product
    if (step[24]) begin
      accumulator30.re <= extend(column0_product0);
      accumulator30.im <= extend(column0_product1);
    end
    if (step[31] || step[39]) begin
      accumulator30.re <= combined;
    end
    if (step[32] || step[40]) begin
      accumulator30.im <= combined;
    end

    // N_20 from column 0's product before, then N_31
    if (step[23]) begin
      accumulator31.re <= extend(column0_product0);
      accumulator31.im <= extend(column0_product1);
    end
    if (step[38]) begin
      accumulator31.re <= extend(product0);
      accumulator31.im <= extend(product1);
    end
    if (step[28] || step[41]) begin
      accumulator31.re <= combined;
    end
    if (step[29] || step[43]) begin
      accumulator31.im <= combined;
    end
  end

endmodule
