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

  // one parent per unit and cycle, so that every value is ready when the survivors are known
  localparam int UNITS = (CANDIDATES + 3) / 4;
  localparam int ROUNDS = (CANDIDATES + UNITS - 1) / UNITS;

  logic [1:0] round;
  logic [1:0] round_count;

  assign round = round_first ? 2'd0 : round_count + 2'd1;

  always_ff @(posedge clk) begin
    round_count <= round;
  end

  // parent levels of each round
  logic [3*LAYER-1:0] unit_levels [UNITS];
  logic [3*LAYER-1:0] sum_levels [UNITS];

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
  end

  // per-parent values
  // the value already holds -7 times the coefficient of this layer's level, so that a survivor
  // adds only 2n times it.
  logic signed [VALUE_WIDTH-1:0] unit_value [UNITS];
  logic signed [VALUE_WIDTH-1:0] value [CANDIDATES];

  for (genvar u = 0; u < UNITS; u++) begin : gen_sum
    always_comb begin
      unit_value[u] = VALUE_WIDTH'(base) + VALUE_WIDTH'(chosen_coefficient) - (VALUE_WIDTH'(chosen_coefficient) <<< 3);
      for (int k = 0; k < LAYER; k++) begin
        if ((LAYER % 2 == 1) && (k % 2 == 1)) begin
          unit_value[u] = unit_value[u] + VALUE_WIDTH'(coefficients[k] * level_value(sum_levels[u][3 * k +: 3]));
        end else begin
          unit_value[u] = unit_value[u] - VALUE_WIDTH'(coefficients[k] * level_value(sum_levels[u][3 * k +: 3]));
        end
      end
    end
  end

  logic [1:0] sum_round;

  always_ff @(posedge clk) begin
    sum_round <= round;
  end

  for (genvar p = 0; p < CANDIDATES; p++) begin : gen_value
    always_ff @(posedge clk) begin
      if (sum_round == 2'(p / UNITS)) begin
        value[p] <= unit_value[p % UNITS];
      end
    end
  end

  // survivor targets
  logic signed [15:0] coefficient_hold;
  logic signed [TARGET_WIDTH:0] coefficient_double;
  logic signed [VALUE_WIDTH-1:0] chosen_value [CANDIDATES];
  logic signed [VALUE_WIDTH:0] target_sum [CANDIDATES];

  always_ff @(posedge clk) begin
    if (coefficient_load) begin
      coefficient_hold <= chosen_coefficient;
    end
  end

  assign coefficient_double = (TARGET_WIDTH + 1)'(coefficient_hold) <<< 1;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      chosen_value[k] = '0;
      for (int p = 0; p < CANDIDATES; p++) begin
        if (chosen_parent[k] == 3'(p)) begin
          chosen_value[k] = chosen_value[k] | value[p];
        end
      end
      target_sum[k] = (VALUE_WIDTH + 1)'(chosen_value[k]) + (chosen_level[k][0] ? (VALUE_WIDTH + 1)'(coefficient_double) : '0) + (chosen_level[k][1] ? ((VALUE_WIDTH + 1)'(coefficient_double) <<< 1) : '0) + (chosen_level[k][2] ? ((VALUE_WIDTH + 1)'(coefficient_double) <<< 2) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (target_sum[k] > (VALUE_WIDTH + 1)'(TARGET_LIMIT)) begin
          target[k] <= TARGET_WIDTH'(TARGET_LIMIT);
        end else if (target_sum[k] < -(VALUE_WIDTH + 1)'(TARGET_LIMIT)) begin
          target[k] <= -TARGET_WIDTH'(TARGET_LIMIT);
        end else begin
          target[k] <= target_sum[k][TARGET_WIDTH-1:0];
        end
      end
    end
  end

endmodule
