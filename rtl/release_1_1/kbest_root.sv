module kbest_root
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                      clk,
  input  logic                      batch_first,
  input  logic                      merge_first,
  input  logic                      finish,
  input  logic signed [Z_WIDTH-1:0] target,
  input  logic signed [15:0]        diagonal,
  input  logic [63:0]               priors,
  output logic [METRIC_WIDTH-1:0]   survivor_metric [CANDIDATES],
  output logic [2:0]                survivor_levels [CANDIDATES]
);

  // batch c holds levels 2c and 2c + 1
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
  // |W_00 * a| is at most 229,376, so a level product takes 19 bits. z_0 is at most 262,144
  // in magnitude, because it has one product of W_00 and y_0, so the error takes 20 bits before
  // it saturates.
  localparam int LEVEL_WIDTH = 19;
  localparam int DIFFERENCE_WIDTH = 20;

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

  // cost plus prior
  logic signed [27:0] square [2];
  logic [27:0] cost [2];
  logic [METRIC_WIDTH-1:0] child_metric [2];

  for (genvar h = 0; h < 2; h++) begin : gen_cost
    assign square[h] = error[h] * error[h];
    assign cost[h] = square[h] + {10'd0, error_prior[h], 10'd0};
    always_ff @(posedge clk) begin
      child_metric[h] <= cost[h][METRIC_WIDTH+9:10];
    end
  end

  // selection
  logic [METRIC_WIDTH-1:0] list_metric [CANDIDATES];
  logic [2:0] unused_list_parent [CANDIDATES];
  logic [2:0] list_level [CANDIDATES];

  survivor_list #(
    .CANDIDATES(CANDIDATES),
    .PARENTS(1)
  ) u_list (
    .clk,
    .batch(select_batch),
    .first(merge_first),
    .child_metric,
    .list_metric,
    .list_parent(unused_list_parent),
    .list_level
  );

  // survivors, metrics relative to the best, whose own is therefore 0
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
        survivor_levels[k] <= list_level[k];
      end
    end
  end

endmodule
