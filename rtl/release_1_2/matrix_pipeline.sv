module matrix_pipeline
  import matrix_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [LOADING_BITS-1:0] loading,
  input  logic                    sum_west_valid,
  input  logic [6:0]              sum_west_tag,
  input  logic [79:0]             sum_west_data,
  input  logic                    sum_east_valid,
  input  logic [6:0]              sum_east_tag,
  input  logic [79:0]             sum_east_data,
  output logic                    coef_west_valid,
  output logic [6:0]              coef_west_tag,
  output logic [63:0]             coef_west_data,
  output logic                    coef_east_valid,
  output logic [6:0]              coef_east_tag,
  output logic [63:0]             coef_east_data,
  output logic                    overrun
);

  localparam int LAST_STEP = 49;

  // packet start and schedule
  logic [LAST_STEP:0] step;
  logic [LAST_STEP:1] step_delay;
  logic start;
  logic receiving;
  logic beat_valid;
  logic [6:0] beat_tag;
  logic [79:0] beat_data;

  assign receiving = step_delay[1] || step_delay[2] || step_delay[3];
  assign beat_valid = sum_west_valid || sum_east_valid;
  assign beat_tag = sum_west_valid ? sum_west_tag : sum_east_tag;
  assign beat_data = sum_west_valid ? sum_west_data : sum_east_data;
  assign start = beat_valid && !receiving;
  assign step = {step_delay, start};

  always_ff @(posedge clk) begin
    if (reset) begin
      step_delay <= '0;
    end else begin
      step_delay <= step[LAST_STEP-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun <= 1'b0;
    end else begin
      overrun <= step[0] && (|step[30:1]);
    end
  end

  // window sum beats; beat 0 is converted in step 1, so beat 1 takes its register
  logic [79:0] beat [1:3];
  logic [LOADING_BITS-1:0] loading_held;
  logic [6:0] tag;

  always_ff @(posedge clk) begin
    if (step[0] || step[1]) begin
      beat[1] <= beat_data;
    end
    if (step[2]) begin
      beat[2] <= beat_data;
    end
    if (step[3]) begin
      beat[3] <= beat_data;
    end
    if (step[0]) begin
      loading_held <= loading;
      tag <= beat_tag;
    end
  end

  function automatic logic signed [SUM_BITS-1:0] term(input logic [79:0] word, input int index);
    return signed'(word[20*index +: 20]);
  endfunction

  function automatic schur_t entry(input logic [79:0] word, input int index);
    schur_t value;
    value.re = off_diagonal_term(term(word, index));
    value.im = off_diagonal_term(term(word, index + 1));
    return value;
  endfunction

  // diagonal with loading, held without its zero sign bit and its two zero fraction bits
  localparam int DIAGONAL_BITS = SCHUR_BITS - 3;

  logic [DIAGONAL_BITS-1:0] pivot0;
  logic [DIAGONAL_BITS-1:0] diagonal1;
  logic [DIAGONAL_BITS-1:0] diagonal2_in;
  logic [DIAGONAL_BITS-1:0] diagonal3_in;

  function automatic logic [DIAGONAL_BITS-1:0] diagonal(input int index);
    return DIAGONAL_BITS'(diagonal_term(term(beat[1], index), loading_held) >>> 2);
  endfunction

  always_ff @(posedge clk) begin
    if (step[1]) begin
      pivot0 <= diagonal(0);
      diagonal1 <= diagonal(1);
      diagonal2_in <= diagonal(2);
      diagonal3_in <= diagonal(3);
    end
  end

  function automatic logic signed [SCHUR_BITS-1:0] widened(input logic [DIAGONAL_BITS-1:0] value);
    return signed'({1'b0, value, 2'b00});
  endfunction

  // reciprocal roots, one unit for pivots 0 and 1 and one for 2 and 3
  logic signed [SCHUR_BITS-1:0] pivot1;
  logic signed [SCHUR_BITS-1:0] pivot_second;
  logic [SHIFT_BITS-1:0] shift_first;
  logic [SHIFT_BITS-1:0] shift_second;
  logic [ROOT_BITS-1:0] root_first;
  logic [ROOT_BITS-1:0] root_second;
  logic [SHIFT_BITS-1:0] shift01;
  logic [SHIFT_BITS-1:0] shift23;

  logic second_of_first;

  // the root units run freely, so their inputs are held while their roots are read
  always_ff @(posedge clk) begin
    if (reset) begin
      second_of_first <= 1'b0;
    end else begin
      if (step[13]) begin
        second_of_first <= 1'b1;
      end else if (step[1]) begin
        second_of_first <= 1'b0;
      end
    end
  end

  matrix_root u_root_first (
    .clk  (clk),
    .pivot(second_of_first ? pivot1 : widened(pivot0)),
    .shift(shift_first),
    .root (root_first)
  );

  matrix_root u_root_second (
    .clk  (clk),
    .pivot(pivot_second),
    .shift(shift_second),
    .root (root_second)
  );

  // shift 0 is last read in step 11 and shift 2 in step 33
  always_ff @(posedge clk) begin
    if (step[2] || step[14]) begin
      shift01 <= shift_first;
    end
    if (step[26] || step[38]) begin
      shift23 <= shift_second;
    end
  end

  // factor and inverse, one column at a time
  logic signed [SCHUR_BITS-1:0] diagonal3;
  schur_t schur21;
  schur_t schur31;
  schur_t schur32_first;
  schur_t schur32_second;
  logic signed [INVERSE_BITS-1:0] inverse00;
  logic signed [INVERSE_BITS-1:0] inverse11;
  logic signed [INVERSE_BITS-1:0] inverse22;
  logic signed [INVERSE_BITS-1:0] inverse33;
  schur_t inverse10;
  schur_t inverse20;
  schur_t inverse21;
  schur_t inverse30;
  partial_t partial10;
  partial_t single_partial;
  logic signed [PRODUCT_BITS-1:0] column0_product0;
  logic signed [PRODUCT_BITS-1:0] column0_product1;
  accumulator_t accumulator30;
  accumulator_t accumulator31;
  logic signed [OPERAND_A_BITS-1:0] operand_a0;
  logic signed [OPERAND_A_BITS-1:0] operand_a1;
  logic signed [OPERAND_B_BITS-1:0] operand_b0;
  logic signed [OPERAND_B_BITS-1:0] operand_b1;
  addend_t addend0;
  addend_t addend1;
  logic signed [PRODUCT_BITS-1:0] scaled0;
  logic signed [PRODUCT_BITS-1:0] scaled1;
  factor_t factor31;
  factor_t factor32;

  matrix_column0 u_column0 (
    .clk          (clk),
    .step         (step[26:6]),
    .root         (root_first),
    .shift        (shift01),
    .sum10        (entry(beat[1], 0)),
    .sum20        (entry(beat[1], 2)),
    .sum30        (entry(beat[2], 2)),
    .sum21        (entry(beat[2], 0)),
    .sum31        (entry(beat[3], 0)),
    .sum32        (entry(beat[3], 2)),
    .diagonal1_in (widened(diagonal1)),
    .diagonal2_in (widened(diagonal2_in)),
    .diagonal3_in (widened(diagonal3_in)),
    .factor31     (factor31),
    .pivot1       (pivot1),
    .diagonal3    (diagonal3),
    .schur21      (schur21),
    .schur31      (schur31),
    .schur32      (schur32_first),
    .inverse00    (inverse00),
    .partial10    (partial10),
    .product0     (column0_product0),
    .product1     (column0_product1)
  );

  matrix_column1 u_column1 (
    .clk             (clk),
    .reset           (reset),
    .step            (step[44:18]),
    .root            (root_first),
    .shift1          (shift01),
    .shift23         (shift23),
    .schur21         (schur21),
    .schur31         (schur31),
    .schur32_in      (schur32_first),
    .diagonal2       (pivot1),
    .diagonal3       (diagonal3),
    .partial10       (partial10),
    .column0_product0(column0_product0),
    .column0_product1(column0_product1),
    .other_operand_a0(operand_a0),
    .other_operand_a1(operand_a1),
    .other_operand_b0(operand_b0),
    .other_operand_b1(operand_b1),
    .other_addend0   (addend0),
    .other_addend1   (addend1),
    .scaled0         (scaled0),
    .scaled1         (scaled1),
    .factor31        (factor31),
    .factor32        (factor32),
    .pivot_second    (pivot_second),
    .schur32         (schur32_second),
    .inverse11       (inverse11),
    .inverse10       (inverse10),
    .single_partial  (single_partial),
    .accumulator30   (accumulator30),
    .accumulator31   (accumulator31)
  );

  matrix_column2 u_column2 (
    .clk          (clk),
    .step         (step[48:30]),
    .root         (root_second),
    .shift23      (shift23),
    .schur32      (schur32_second),
    .factor32     (factor32),
    .accumulator30(accumulator30),
    .accumulator31(accumulator31),
    .single_partial(single_partial),
    .scaled0      (scaled0),
    .scaled1      (scaled1),
    .operand_a0   (operand_a0),
    .operand_a1   (operand_a1),
    .operand_b0   (operand_b0),
    .operand_b1   (operand_b1),
    .addend0      (addend0),
    .addend1      (addend1),
    .inverse22    (inverse22),
    .inverse33    (inverse33),
    .inverse20    (inverse20),
    .inverse21    (inverse21),
    .inverse30    (inverse30)
  );

  // W_00 is held until its beat, because column 0 writes the next sum's inverse00 in step 43
  logic [COEFFICIENT_BITS-1:0] held00;

  always_ff @(posedge clk) begin
    if (step[28]) begin
      held00 <= coefficient(inverse00);
    end
  end

  // coefficient packet
  logic out_valid;
  logic [6:0] out_tag;
  logic [63:0] out_data;
  logic [63:0] next_data;

  always_comb begin
    next_data = {coefficient(inverse20.im), coefficient(inverse20.re), coefficient(inverse21.im), coefficient(inverse21.re)};
    if (step[46]) begin
      next_data = {coefficient(inverse33), coefficient(inverse22), coefficient(inverse11), held00};
    end
    if (step[47]) begin
      next_data = {coefficient(inverse20.im), coefficient(inverse20.re), coefficient(inverse10.im), coefficient(inverse10.re)};
    end
    if (step[48]) begin
      next_data = {coefficient(inverse30.im), coefficient(inverse30.re), coefficient(inverse21.im), coefficient(inverse21.re)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_data <= '0;
    end else begin
      out_valid <= step[46] || step[47] || step[48] || step[49];
      // taken while the packet of the sum before has left, because sums start at least 31 cycles apart
      if (step[30]) begin
        out_tag <= tag;
      end
      if (step[46] || step[47] || step[48] || step[49]) begin
        out_data <= next_data;
      end
    end
  end

  assign coef_west_valid = out_valid && !out_tag[6];
  assign coef_east_valid = out_valid && out_tag[6];
  assign coef_west_tag = out_tag;
  assign coef_east_tag = out_tag;
  assign coef_west_data = out_data;
  assign coef_east_data = out_data;

endmodule
