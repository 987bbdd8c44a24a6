module kbest_shared
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                      clk,
  input  logic                      batch_first,
  input  logic                      merge_first,
  input  logic                      finish,
  input  logic [METRIC_WIDTH-1:0]   parent_metric [CANDIDATES],
  input  logic [2:0]                parent_levels [CANDIDATES],
  input  logic signed [Z_WIDTH-1:0] target,
  input  logic signed [15:0]        diagonal,
  input  logic [63:0]               priors,
  output logic [2:0]                held_levels [CANDIDATES],
  output logic [2:0]                chosen_parent [CANDIDATES],
  output logic [2:0]                chosen_level [CANDIDATES],
  output logic [METRIC_WIDTH-1:0]   survivor_metric [CANDIDATES],
  output logic [5:0]                survivor_levels [CANDIDATES]
);

  localparam int BATCH = 2 * CANDIDATES;
  localparam int PARENT_BITS = $clog2(CANDIDATES);

  // |W_00 * a| is at most 229,376, so a level product takes 19 bits. z_0 is at most 262,144
  // in magnitude, because it has one product of W_00 and y_0, so the error takes 20 bits before
  // it saturates.
  localparam int LEVEL_WIDTH = 19;
  localparam int DIFFERENCE_WIDTH = 20;

  // the target of this layer is the same for every parent, so the eight costs are formed once,
  // one cycle ahead of the other layers, and only the parent metric is added per child.
  logic [1:0] batch;
  logic [1:0] batch_count;
  logic [1:0] error_batch;
  logic [1:0] cost_batch;
  logic [1:0] select_batch;

  assign batch = batch_first ? 2'd0 : batch_count + 2'd1;

  always_ff @(posedge clk) begin
    batch_count <= batch;
    error_batch <= batch_count;
    cost_batch <= error_batch;
    select_batch <= cost_batch;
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
    end
  end

  // error
  logic signed [ERROR_WIDTH-1:0] error [2];

  for (genvar h = 0; h < 2; h++) begin : gen_error
    logic signed [DIFFERENCE_WIDTH-1:0] difference;

    assign difference = DIFFERENCE_WIDTH'(target) - DIFFERENCE_WIDTH'(level_product[h]);

    always_ff @(posedge clk) begin
      error[h] <= saturate_error(24'(difference));
      error_prior[h] <= level_prior[h];
    end
  end

  // costs, with the prior added per child
  logic signed [27:0] square [2];
  logic [15:0] cost [2];
  logic [7:0] cost_prior [2];
  logic [METRIC_WIDTH-1:0] parent_base [CANDIDATES];

  for (genvar h = 0; h < 2; h++) begin : gen_cost
    assign square[h] = error[h] * error[h];
    always_ff @(posedge clk) begin
      cost[h] <= square[h][25:10];
      cost_prior[h] <= error_prior[h];
    end
  end

  // the best parent has metric 0, so only the others need a base
  assign parent_base[0] = '0;

  for (genvar p = 1; p < CANDIDATES; p++) begin : gen_base
    always_ff @(posedge clk) begin
      parent_base[p] <= parent_metric[p];
    end
  end

  // children
  // a child of the best parent is at most 65,520 + 255 and needs no saturation.
  logic [METRIC_WIDTH:0] child_sum [BATCH];
  logic [METRIC_WIDTH-1:0] child_metric [BATCH];

  for (genvar p = 0; p < CANDIDATES; p++) begin : gen_parent
    for (genvar h = 0; h < 2; h++) begin : gen_child
      if (p == 0) begin : gen_best
        assign child_sum[h] = {2'b0, cost[h]} + {10'b0, cost_prior[h]};
        always_ff @(posedge clk) begin
          child_metric[h] <= child_sum[h][METRIC_WIDTH-1:0];
        end
      end else begin : gen_other
        assign child_sum[2 * p + h] = {1'b0, parent_base[p]} + {2'b0, cost[h]} + {10'b0, cost_prior[h]};
        always_ff @(posedge clk) begin
          child_metric[2 * p + h] <= child_sum[2 * p + h][METRIC_WIDTH] ? '1 : child_sum[2 * p + h][METRIC_WIDTH-1:0];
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
  logic [2:0] survivor_parent_level [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      survivor_parent_level[k] = '0;
      for (int p = 0; p < CANDIDATES; p++) begin
        if (list_parent[k][PARENT_BITS-1:0] == PARENT_BITS'(p)) begin
          survivor_parent_level[k] = survivor_parent_level[k] | held_levels[p];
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
        survivor_levels[k] <= {list_level[k], survivor_parent_level[k]};
      end
    end
  end

endmodule
