module matrix_multiplier
  import matrix_pkg::*;
(
  input  logic                                clk,
  input  logic signed [OPERAND_A_BITS-1:0]    operand_a,
  input  logic signed [OPERAND_B_BITS-1:0]    operand_b,
  input  addend_t                             addend,
  output logic signed [PRODUCT_BITS-1:0]      product
);

  localparam int DIGITS = (OPERAND_B_BITS + 1) / 2;
  localparam int ROW_BITS = OPERAND_A_BITS + 1;
  localparam int ROWS = DIGITS + 2;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // sign bits of the Booth rows are inverted, so their weights are taken back here
  function automatic logic [PRODUCT_BITS-1:0] sign_correction();
    logic [PRODUCT_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (PRODUCT_BITS'(1) << (ROW_BITS - 1 + 2 * i));
    end
    return value;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [PRODUCT_BITS-1:0] CORRECTION = sign_correction();

  // operand stage, with the multiplier already recoded into radix-4 Booth digits
  logic [2*DIGITS:0] recoded_in;
  logic signed [OPERAND_A_BITS-1:0] a;
  logic [2:0] code [DIGITS];
  addend_t c;

  assign recoded_in = {{(2 * DIGITS - OPERAND_B_BITS){operand_b[OPERAND_B_BITS-1]}}, operand_b, 1'b0};

  always_ff @(posedge clk) begin
    a <= operand_a;
    for (int i = 0; i < DIGITS; i++) begin
      code[i] <= recoded_in[2*i+2 -: 3];
    end
    c <= addend;
  end

  // a single power of two, or its negative
  logic [PRODUCT_BITS-1:0] addend_row;

  always_comb begin
    addend_row = '0;
    if (c.enable) begin
      addend_row = PRODUCT_BITS'(1) << c.position;
      if (c.negative) begin
        addend_row = ~((PRODUCT_BITS'(1) << c.position) - PRODUCT_BITS'(1));
      end
    end
  end

  // radix-4 Booth rows
  logic [PRODUCT_BITS-1:0] booth_rows [ROWS];
  logic [PRODUCT_BITS-1:0] negate_row;

  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
    logic [ROW_BITS-1:0] multiple;
    logic [ROW_BITS-1:0] selected;

    always_comb begin
      case (code[i])
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {a[OPERAND_A_BITS-1], a};
        3'b011, 3'b100: multiple = {a, 1'b0};
        default: multiple = '0;
      endcase
    end

    assign selected = code[i][2] ? ~multiple : multiple;
    assign booth_rows[i] = PRODUCT_BITS'({~selected[ROW_BITS-1], selected[ROW_BITS-2:0]}) << (2 * i);
  end

  always_comb begin
    negate_row = CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      negate_row[2*i] = code[i][2];
    end
  end

  assign booth_rows[DIGITS] = negate_row;
  assign booth_rows[DIGITS+1] = addend_row;

  // carry-save reduction to two rows
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    localparam int NEXT = 2 * (COUNT / 3) + COUNT % 3;

    logic [PRODUCT_BITS-1:0] rows_in [COUNT];
    logic [PRODUCT_BITS-1:0] rows_out [NEXT];

    for (genvar r = 0; r < COUNT; r++) begin : gen_input
      if (level == 0) begin : gen_first
        assign rows_in[r] = booth_rows[r];
      end else begin : gen_later
        assign rows_in[r] = gen_level[level-1].rows_out[r];
      end
    end

    for (genvar g = 0; g < COUNT / 3; g++) begin : gen_adder
      logic [PRODUCT_BITS-1:0] x;
      logic [PRODUCT_BITS-1:0] y;
      logic [PRODUCT_BITS-1:0] z;
      assign x = rows_in[3*g];
      assign y = rows_in[3*g+1];
      assign z = rows_in[3*g+2];
      assign rows_out[2*g] = x ^ y ^ z;
      assign rows_out[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : gen_pass
      assign rows_out[2*(COUNT/3)+r] = rows_in[3*(COUNT/3)+r];
    end
  end

  // carry-save stage
  logic [PRODUCT_BITS-1:0] sum_row;
  logic [PRODUCT_BITS-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= gen_level[LEVELS-1].rows_out[0];
    carry_row <= gen_level[LEVELS-1].rows_out[1];
  end

  // final adder
  always_ff @(posedge clk) begin
    product <= signed'(sum_row + carry_row);
  end

endmodule
