module kbest_layer
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4,
  parameter int LAYER = 2
) (
  input  logic                           clk,
  input  logic                           batch_first,
  input  logic                           merge_first,
  input  logic                           finish,
  input  logic [METRIC_WIDTH-1:0]        parent_metric [CANDIDATES],
  input  logic [3*LAYER-1:0]             parent_levels [CANDIDATES],
  input  logic signed [TARGET_WIDTH-1:0] parent_target [CANDIDATES],
  input  logic signed [15:0]             diagonal,
  input  logic [63:0]                    priors,
  output logic [3*LAYER-1:0]             held_levels [CANDIDATES],
  output logic [2:0]                     chosen_parent [CANDIDATES],
  output logic [2:0]                     chosen_level [CANDIDATES],
  output logic [METRIC_WIDTH-1:0]        survivor_metric [CANDIDATES],
  output logic [3*LAYER+2:0]             survivor_levels [CANDIDATES]
);

  localparam int BATCH = 2 * CANDIDATES;
  localparam int PARENT_BITS = $clog2(CANDIDATES);

  // |W_ii * a| is at most 229,376 and a carried target at most 262,143, so a level product takes
  // 19 bits and an error before saturation 20.
  localparam int LEVEL_WIDTH = 19;
  localparam int DIFFERENCE_WIDTH = 20;

  // batch c holds levels 2c and 2c + 1 of every parent
  logic [1:0] batch;
  logic [1:0] batch_count;
  logic [1:0] error_batch;
  logic [1:0] select_batch;

  assign batch = batch_first ? 2'd0 : batch_count + 2'd1;

  always_ff @(posedge clk) begin
    batch_count <= batch;
    error_batch <= batch_count;
    select_batch <= error_batch;
  end

  // level products, stepped by 4W per batch
  logic signed [LEVEL_WIDTH-1:0] diagonal_wide;
  logic signed [LEVEL_WIDTH-1:0] level_next [2];
  logic signed [LEVEL_WIDTH-1:0] level_product [2];
  logic [7:0] level_prior [2];
  logic [7:0] error_prior [2];

  assign diagonal_wide = LEVEL_WIDTH'(diagonal);
  assign level_next[0] = batch_first ? diagonal_wide - (diagonal_wide <<< 3) : level_product[0] + (diagonal_wide <<< 2);
  assign level_next[1] = batch_first ? -diagonal_wide - (diagonal_wide <<< 2) : level_product[1] + (diagonal_wide <<< 2);

  for (genvar h = 0; h < 2; h++) begin : gen_level
    always_ff @(posedge clk) begin
      level_product[h] <= level_next[h];
      level_prior[h] <= priors[8 * {batch, 1'(h)} +: 8];
      error_prior[h] <= level_prior[h];
    end
  end

  // errors
  logic signed [ERROR_WIDTH-1:0] error [BATCH];
  logic [METRIC_WIDTH-1:0] parent_base [CANDIDATES];

  for (genvar p = 0; p < CANDIDATES; p++) begin : gen_error_parent
    for (genvar h = 0; h < 2; h++) begin : gen_error
      logic signed [DIFFERENCE_WIDTH-1:0] difference;

      assign difference = DIFFERENCE_WIDTH'(parent_target[p]) - DIFFERENCE_WIDTH'(level_product[h]);

      always_ff @(posedge clk) begin
        error[2 * p + h] <= saturate_error(24'(difference));
      end
    end
  end

  // the best parent has metric 0, so only the others need a base
  assign parent_base[0] = '0;

  for (genvar p = 1; p < CANDIDATES; p++) begin : gen_base
    always_ff @(posedge clk) begin
      parent_base[p] <= parent_metric[p];
    end
  end

  // parent metric plus cost plus prior
  // a child of the best parent is at most 65,520 + 255 and needs no saturation.
  logic signed [27:0] square [BATCH];
  logic [27:0] metric_sum [BATCH];
  logic [METRIC_WIDTH-1:0] child_metric [BATCH];

  for (genvar p = 0; p < CANDIDATES; p++) begin : gen_child_parent
    for (genvar h = 0; h < 2; h++) begin : gen_child
      assign square[2 * p + h] = error[2 * p + h] * error[2 * p + h];
      if (p == 0) begin : gen_best
        assign metric_sum[h] = square[h] + {10'd0, error_prior[h], 10'd0};
        always_ff @(posedge clk) begin
          child_metric[h] <= metric_sum[h][METRIC_WIDTH+9:10];
        end
      end else begin : gen_other
        assign metric_sum[2 * p + h] = square[2 * p + h] + {1'b0, parent_base[p], 10'd0} + {10'd0, error_prior[h], 10'd0};
        always_ff @(posedge clk) begin
          child_metric[2 * p + h] <= metric_sum[2 * p + h][METRIC_WIDTH+10] ? '1 : metric_sum[2 * p + h][METRIC_WIDTH+9:10];
        end
      end
    end
  end

  // selection
  logic [METRIC_WIDTH-1:0] list_metric [CANDIDATES];
  logic [2:0] list_parent [CANDIDATES];
  logic [2:0] list_level [CANDIDATES];

  survivor_list #(
    .CANDIDATES(CANDIDATES),
    .PARENTS(CANDIDATES)
  ) u_list (
    .clk,
    .batch(select_batch),
    .first(merge_first),
    .child_metric,
    .list_metric,
    .list_parent,
    .list_level
  );

  always_ff @(posedge clk) begin
    if (merge_first) begin
      held_levels <= parent_levels;
    end
  end

  assign chosen_parent = list_parent;
  assign chosen_level = list_level;

  // survivors
  logic [3*LAYER-1:0] survivor_parent_levels [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      survivor_parent_levels[k] = '0;
      for (int p = 0; p < CANDIDATES; p++) begin
        if (list_parent[k][PARENT_BITS-1:0] == PARENT_BITS'(p)) begin
          survivor_parent_levels[k] = survivor_parent_levels[k] | held_levels[p];
        end
      end
    end
  end

  // metrics relative to the best, whose own is therefore 0
  assign survivor_metric[0] = '0;

  for (genvar k = 1; k < CANDIDATES; k++) begin : gen_survivor_metric
    always_ff @(posedge clk) begin
      if (finish) begin
        survivor_metric[k] <= list_metric[k] - list_metric[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        survivor_levels[k] <= {list_level[k], survivor_parent_levels[k]};
      end
    end
  end

endmodule
