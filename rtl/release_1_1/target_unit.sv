module target_unit
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4,
  parameter int LAYER = 1
) (
  input  logic                           clk,
  input  logic                           round_first,
  input  logic                           coefficient_load,
  input  logic                           finish,
  input  logic [3*LAYER-1:0]             parent_levels [CANDIDATES],
  input  logic [3*LAYER-1:0]             held_levels [CANDIDATES],
  input  logic signed [15:0]             coefficients [LAYER],
  input  logic signed [Z_WIDTH-1:0]      base,
  input  logic signed [15:0]             chosen_coefficient,
  input  logic [2:0]                     chosen_parent [CANDIDATES],
  input  logic [2:0]                     chosen_level [CANDIDATES],
  output logic signed [TARGET_WIDTH-1:0] target [CANDIDATES]
);

  // one parent per unit and cycle, so that every value is ready when the survivors are known.
  // at K = 2 the four cycles of a vector give each parent two, and the target of an imaginary
  // part, which has no term of this layer's level, takes half of its products in each. the
  // target of a real part keeps one parent a cycle, because the split left it no smaller.
  localparam int UNITS = (CANDIDATES + 3) / 4;
  localparam int ROUNDS = (CANDIDATES + UNITS - 1) / UNITS;
  localparam bit CHOSEN = LAYER % 2 == 1;
  localparam bit SPLIT = CANDIDATES == 2 && !CHOSEN;
  localparam int SLOTS = SPLIT ? LAYER / 2 : LAYER;
  localparam int PARENT_BITS = $clog2(CANDIDATES);

  logic [1:0] round;
  logic [1:0] round_count;

  assign round = round_first ? 2'd0 : round_count + 2'd1;

  always_ff @(posedge clk) begin
    round_count <= round;
  end

  // the value already holds -7 times the coefficient of this layer's level, so that a survivor
  // adds only 2n times it.
  logic signed [VALUE_WIDTH-1:0] value_base;

  if (CHOSEN) begin : gen_chosen_base
    assign value_base = VALUE_WIDTH'(base) + VALUE_WIDTH'(chosen_coefficient) - (VALUE_WIDTH'(chosen_coefficient) <<< 3);
  end else begin : gen_plain_base
    assign value_base = VALUE_WIDTH'(base);
  end

  function automatic logic signed [VALUE_WIDTH-1:0] term(input logic signed [15:0] coefficient, input logic [2:0] level);
    return VALUE_WIDTH'(coefficient * level_value(level));
  endfunction

  // per-parent values
  logic [3*LAYER-1:0] unit_levels [UNITS];
  logic [3*LAYER-1:0] sum_levels [UNITS];
  logic signed [VALUE_WIDTH-1:0] unit_value [UNITS];
  logic signed [VALUE_WIDTH-1:0] value [CANDIDATES];

  if (SPLIT) begin : gen_split
    // parent 0 is read in its first cycle from the previous layer, and later from the levels
    // that this layer holds, because the previous layer moves on to the next vector after it.
    logic step_parent;
    logic [3*LAYER-1:0] step_levels;
    logic signed [VALUE_WIDTH-1:0] step_value;

    assign step_parent = round_count[1];
    assign step_levels = (round_count == 2'd0) ? parent_levels[0] : held_levels[step_parent];

    always_comb begin
      step_value = round_count[0] ? value[step_parent] : value_base;
      for (int j = 0; j < SLOTS; j++) begin
        if (round_count[0]) begin
          step_value = step_value - term(coefficients[SLOTS + j], step_levels[3 * (SLOTS + j) +: 3]);
        end else begin
          step_value = step_value - term(coefficients[j], step_levels[3 * j +: 3]);
        end
      end
    end

    for (genvar p = 0; p < 2; p++) begin : gen_value
      always_ff @(posedge clk) begin
        if (round_count[1] == 1'(p)) begin
          value[p] <= step_value;
        end
      end
    end
  end else begin : gen_units
    // parent levels of each round
    for (genvar u = 0; u < UNITS; u++) begin : gen_unit
      always_comb begin
        unit_levels[u] = '0;
        for (int x = 0; x < ROUNDS; x++) begin
          if ((x * UNITS + u < CANDIDATES) && (round == 2'(x))) begin
            unit_levels[u] = (x < 2) ? parent_levels[x * UNITS + u] : held_levels[x * UNITS + u];
          end
        end
      end

      always_ff @(posedge clk) begin
        sum_levels[u] <= unit_levels[u];
      end

      always_comb begin
        unit_value[u] = value_base;
        for (int k = 0; k < LAYER; k++) begin
          if (CHOSEN && (k % 2 == 1)) begin
            unit_value[u] = unit_value[u] + term(coefficients[k], sum_levels[u][3 * k +: 3]);
          end else begin
            unit_value[u] = unit_value[u] - term(coefficients[k], sum_levels[u][3 * k +: 3]);
          end
        end
      end
    end

    for (genvar p = 0; p < CANDIDATES; p++) begin : gen_value
      always_ff @(posedge clk) begin
        if (round_count == 2'(p / UNITS)) begin
          value[p] <= unit_value[p % UNITS];
        end
      end
    end
  end

  // survivor targets
  logic signed [VALUE_WIDTH-1:0] chosen_value [CANDIDATES];
  logic signed [VALUE_WIDTH-1:0] target_sum [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      chosen_value[k] = '0;
      for (int p = 0; p < CANDIDATES; p++) begin
        if (chosen_parent[k][PARENT_BITS-1:0] == PARENT_BITS'(p)) begin
          chosen_value[k] = chosen_value[k] | value[p];
        end
      end
    end
  end

  // the target of a sample's imaginary part has no term of this layer's level
  logic signed [15:0] coefficient_hold;

  if (CHOSEN) begin : gen_level_term
    logic signed [VALUE_WIDTH-1:0] coefficient_double;

    always_ff @(posedge clk) begin
      if (coefficient_load) begin
        coefficient_hold <= chosen_coefficient;
      end
    end

    assign coefficient_double = VALUE_WIDTH'(coefficient_hold) <<< 1;

    always_comb begin
      for (int k = 0; k < CANDIDATES; k++) begin
        target_sum[k] = chosen_value[k] + (chosen_level[k][0] ? coefficient_double : '0) + (chosen_level[k][1] ? (coefficient_double <<< 1) : '0) + (chosen_level[k][2] ? (coefficient_double <<< 2) : '0);
      end
    end
  end else begin : gen_no_level_term
    assign target_sum = chosen_value;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (target_sum[k] > VALUE_WIDTH'(TARGET_LIMIT)) begin
          target[k] <= TARGET_WIDTH'(TARGET_LIMIT);
        end else if (target_sum[k] < -VALUE_WIDTH'(TARGET_LIMIT)) begin
          target[k] <= -TARGET_WIDTH'(TARGET_LIMIT);
        end else begin
          target[k] <= target_sum[k][TARGET_WIDTH-1:0];
        end
      end
    end
  end

endmodule
