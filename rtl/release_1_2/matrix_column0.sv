module matrix_column0
  import matrix_pkg::*;
(
  input  logic                         clk,
  // steps 24 and 25 have no work in this column
  // verilator lint_off UNUSEDSIGNAL
  input  logic [26:6]                  step,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROOT_BITS-1:0]         root,
  input  logic [SHIFT_BITS-1:0]        shift,
  input  schur_t                       sum10,
  input  schur_t                       sum20,
  input  schur_t                       sum30,
  input  schur_t                       sum21,
  input  schur_t                       sum31,
  input  schur_t                       sum32,
  input  logic signed [SCHUR_BITS-1:0] diagonal1_in,
  input  logic signed [SCHUR_BITS-1:0] diagonal2_in,
  input  logic signed [SCHUR_BITS-1:0] diagonal3_in,
  input  factor_t                      factor31,
  output logic signed [SCHUR_BITS-1:0] pivot1,
  output logic signed [SCHUR_BITS-1:0] diagonal3,
  output schur_t                       schur21,
  output schur_t                       schur31,
  output schur_t                       schur32,
  output logic signed [INVERSE_BITS-1:0] inverse00,
  output partial_t                     partial10,
  output logic signed [PRODUCT_BITS-1:0] product0,
  output logic signed [PRODUCT_BITS-1:0] product1
);

  factor_t factor10;
  factor_t factor20;
  factor_t factor30;

  logic signed [OPERAND_B_BITS-1:0] root_operand;
  logic signed [OPERAND_A_BITS-1:0] negated00;

  assign root_operand = signed'({1'b0, root});
  assign negated00 = -inverse00;

  // operands; shift holds shift 0 up to step 14 and shift 1 after it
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

    // column 0 of the factor
    if (step[6] || step[7] || step[8]) begin
      operand_b0 = root_operand;
      operand_b1 = root_operand;
      addend0 = round_bit(5'd17 - 5'(shift));
      addend1 = round_bit(5'd17 - 5'(shift));
    end
    if (step[6]) begin
      operand_a0 = sum10.re;
      operand_a1 = sum10.im;
    end
    if (step[7]) begin
      operand_a0 = sum20.re;
      operand_a1 = sum20.im;
    end
    if (step[8]) begin
      operand_a0 = sum30.re;
      operand_a1 = sum30.im;
    end

    // first diagonal term of the inverse
    if (step[9]) begin
      operand_a0 = SQRT96;
      operand_b0 = root_operand;
      addend0 = round_bit(5'd19 - 5'(shift));
    end

    // squares and cross terms; the rounding half is carried by the first product
    if (step[10]) begin
      operand_a0 = OPERAND_A_BITS'(factor10.re);
      operand_a1 = OPERAND_A_BITS'(factor10.im);
      operand_b0 = factor10.re;
      operand_b1 = factor10.im;
    end
    if (step[11] || step[12]) begin
      operand_a0 = OPERAND_A_BITS'(factor20.re);
      operand_a1 = OPERAND_A_BITS'(factor20.im);
    end
    if (step[13] || step[14] || step[15] || step[16] || step[18] || step[19]) begin
      operand_a0 = OPERAND_A_BITS'(factor30.re);
      operand_a1 = OPERAND_A_BITS'(factor30.im);
    end
    if (step[18]) begin
      operand_a0 = OPERAND_A_BITS'(factor20.re);
      operand_a1 = OPERAND_A_BITS'(factor20.im);
    end
    if (step[11] || step[13]) begin
      operand_b0 = factor10.re;
      operand_b1 = factor10.im;
    end
    if (step[12] || step[14]) begin
      operand_b0 = factor10.im;
      operand_b1 = factor10.re;
    end
    if (step[15] || step[18]) begin
      operand_b0 = factor20.re;
      operand_b1 = factor20.im;
    end
    if (step[16]) begin
      operand_b0 = factor20.im;
      operand_b1 = factor20.re;
    end
    if (step[19]) begin
      operand_b0 = factor30.re;
      operand_b1 = factor30.im;
    end
    if (step[10] || step[11] || step[13] || step[15] || step[18] || step[19]) begin
      addend0 = SUBTRACT_HALF;
    end
    if (step[12] || step[14] || step[16]) begin
      addend0 = ADD_HALF;
    end

    // first column of the inverse, negated
    if (step[17] || step[20] || step[21]) begin
      operand_a0 = negated00;
      operand_a1 = negated00;
    end
    if (step[17]) begin
      operand_b0 = factor10.re;
      operand_b1 = factor10.im;
      addend0 = round_bit(5'd16 - 5'(shift));
      addend1 = round_bit(5'd16 - 5'(shift));
    end
    if (step[20]) begin
      operand_b0 = factor20.re;
      operand_b1 = factor20.im;
    end
    if (step[21]) begin
      operand_b0 = factor30.re;
      operand_b1 = factor30.im;
    end

    // the square of L_31 for column 1, in a step where this pair is free
    if (step[23]) begin
      operand_a0 = OPERAND_A_BITS'(factor31.re);
      operand_a1 = OPERAND_A_BITS'(factor31.im);
      operand_b0 = factor31.re;
      operand_b1 = factor31.im;
      addend0 = SUBTRACT_HALF;
    end
  end

  matrix_multiplier u_multiplier0 (
    .clk      (clk),
    .operand_a(operand_a0),
    .operand_b(operand_b0),
    .addend   (addend0),
    .product  (product0)
  );

  matrix_multiplier u_multiplier1 (
    .clk      (clk),
    .operand_a(operand_a1),
    .operand_b(operand_b1),
    .addend   (addend1),
    .product  (product1)
  );

  // scaling of single products
  logic [4:0] amount;
  logic signed [PRODUCT_BITS-1:0] scaled0;
  logic signed [PRODUCT_BITS-1:0] scaled1;

  // chosen a cycle ahead, because the amount fans out to every stage of both shifters
  always_ff @(posedge clk) begin
    amount <= 5'd18 - 5'(shift);
    if (step[11]) begin
      amount <= 5'd20 - 5'(shift);
    end
    if (step[19]) begin
      amount <= 5'd17 - 5'(shift);
    end
  end

  assign scaled0 = product0 >>> amount;
  assign scaled1 = product1 >>> amount;

  // updates of the remaining terms, each base selected by its own step
  logic signed [SCHUR_BITS-1:0] update_base;
  logic add_first;
  logic signed [ACCUMULATOR_BITS-1:0] combined;
  logic signed [SCHUR_BITS-1:0] updated;

  always_comb begin
    update_base = '0;
    if (step[13]) begin
      update_base |= diagonal1_in;
    end
    if (step[14]) begin
      update_base |= sum21.re;
    end
    if (step[15]) begin
      update_base |= sum21.im;
    end
    if (step[16]) begin
      update_base |= sum31.re;
    end
    if (step[17]) begin
      update_base |= sum31.im;
    end
    if (step[18]) begin
      update_base |= sum32.re;
    end
    if (step[19]) begin
      update_base |= sum32.im;
    end
    if (step[21]) begin
      update_base |= diagonal2_in;
    end
    if (step[22]) begin
      update_base |= diagonal3_in;
    end
    if (step[26]) begin
      update_base |= schur31.re;
    end
  end

  assign add_first = step[15] || step[17] || step[19];
  assign combined = widen(update_base) + (add_first ? extend(product0) : -extend(product0)) - extend(product1);
  assign updated = SCHUR_BITS'(saturate(40'(combined >>> 12), SCHUR_BITS));

  // results
  always_ff @(posedge clk) begin
    if (step[9]) begin
      factor10.re <= FACTOR_BITS'(saturate(40'(scaled0), FACTOR_BITS));
      factor10.im <= FACTOR_BITS'(saturate(40'(scaled1), FACTOR_BITS));
    end
    if (step[10]) begin
      factor20.re <= FACTOR_BITS'(saturate(40'(scaled0), FACTOR_BITS));
      factor20.im <= FACTOR_BITS'(saturate(40'(scaled1), FACTOR_BITS));
    end
    if (step[11]) begin
      factor30.re <= FACTOR_BITS'(saturate(40'(scaled0), FACTOR_BITS));
      factor30.im <= FACTOR_BITS'(saturate(40'(scaled1), FACTOR_BITS));
    end
    if (step[12]) begin
      inverse00 <= INVERSE_BITS'(saturate(40'(scaled0), INVERSE_BITS));
    end

    // pivot 1, then the diagonal term 2 after this column
    if (step[13] || step[21]) begin
      pivot1 <= updated;
    end

    if (step[14] || step[18]) begin
      schur21.re <= updated;
    end
    if (step[15] || step[19]) begin
      schur21.im <= updated;
    end
    if (step[16] || step[22] || step[26]) begin
      schur31.re <= updated;
    end
    if (step[17]) begin
      schur31.im <= updated;
    end
    if (step[20]) begin
      partial10.re <= PARTIAL_BITS'(saturate(40'(scaled0), PARTIAL_BITS));
      partial10.im <= PARTIAL_BITS'(saturate(40'(scaled1), PARTIAL_BITS));
    end
  end

  // V_32 takes the register of V_21 after column 1 reads V_21 in step 18, and the diagonal term 3, after this
  // column and then after column 1, takes the real part of V_31 after step 19
  assign schur32 = schur21;
  assign diagonal3 = schur31.re;

endmodule
