module survivor_list
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4,
  parameter int PARENTS = 4
) (
  input  logic                    clk,
  input  logic [1:0]              batch,
  input  logic                    first,
  input  logic [METRIC_WIDTH-1:0] child_metric [2 * PARENTS],
  output logic [METRIC_WIDTH-1:0] list_metric [CANDIDATES],
  output logic [2:0]              list_parent [CANDIDATES],
  output logic [2:0]              list_level [CANDIDATES]
);

  localparam int BATCH = 2 * PARENTS;
  localparam int KEEP = (CANDIDATES < BATCH) ? CANDIDATES : BATCH;
  localparam int RANK_BITS = $clog2(BATCH);
  localparam int PARENT_BITS = (PARENTS > 1) ? $clog2(PARENTS) : 1;

  // slot 2p + h holds parent p at level 2 * batch + h, so the slot order is the tie order.
  logic later_wins [BATCH][BATCH];
  logic [RANK_BITS-1:0] rank [BATCH];

  for (genvar q = 0; q < BATCH; q++) begin : gen_pair_row
    for (genvar r = q + 1; r < BATCH; r++) begin : gen_pair
      assign later_wins[q][r] = child_metric[r] < child_metric[q];
    end
  end

  always_comb begin
    for (int q = 0; q < BATCH; q++) begin
      rank[q] = '0;
      for (int r = 0; r < q; r++) begin
        rank[q] = rank[q] + RANK_BITS'(!later_wins[r][q]);
      end
      for (int r = q + 1; r < BATCH; r++) begin
        rank[q] = rank[q] + RANK_BITS'(later_wins[q][r]);
      end
    end
  end

  // batch sorted
  // every child of a batch has the batch's two upper level bits, which are held once
  logic [METRIC_WIDTH-1:0] sorted_metric [KEEP];
  logic [PARENT_BITS-1:0] sorted_parent [KEEP];
  logic [1:0] sorted_batch;
  logic sorted_half [KEEP];
  logic [2:0] sorted_level [KEEP];
  logic [METRIC_WIDTH-1:0] pick_metric [KEEP];
  logic [PARENT_BITS-1:0] pick_parent [KEEP];
  logic pick_half [KEEP];

  always_comb begin
    for (int k = 0; k < KEEP; k++) begin
      pick_metric[k] = '0;
      pick_parent[k] = '0;
      pick_half[k] = 1'b0;
      for (int q = 0; q < BATCH; q++) begin
        if (rank[q] == RANK_BITS'(k)) begin
          pick_metric[k] = pick_metric[k] | child_metric[q];
          pick_parent[k] = pick_parent[k] | PARENT_BITS'(q / 2);
          pick_half[k] = pick_half[k] | 1'(q % 2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sorted_metric <= pick_metric;
    sorted_batch <= batch;
    sorted_half <= pick_half;
  end

  for (genvar k = 0; k < KEEP; k++) begin : gen_sorted_level
    assign sorted_level[k] = {sorted_batch, sorted_half[k]};
  end

  // a single parent leaves every parent rank at 0
  logic [PARENT_BITS-1:0] list_rank [CANDIDATES];
  logic [PARENT_BITS-1:0] merge_rank [CANDIDATES];

  if (PARENTS > 1) begin : gen_parents
    always_ff @(posedge clk) begin
      sorted_parent <= pick_parent;
      list_rank <= merge_rank;
    end
  end else begin : gen_single_parent
    assign sorted_parent = '{default: '0};
    assign list_rank = '{default: '0};
  end

  for (genvar k = 0; k < CANDIDATES; k++) begin : gen_list_parent
    assign list_parent[k] = 3'(list_rank[k]);
  end

  // merge into the running list
  // a listed child of the same parent has the smaller level, so it wins a tie.
  logic list_valid [CANDIDATES];
  logic old_valid [CANDIDATES];
  logic batch_wins [CANDIDATES][KEEP];

  for (genvar i = 0; i < CANDIDATES; i++) begin : gen_list_row
    if (KEEP < CANDIDATES) begin : gen_part
      assign old_valid[i] = list_valid[i] & ~first;
    end else begin : gen_full
      // the first merge fills the list, and it stays full
      assign old_valid[i] = ~first;
    end
    for (genvar j = 0; j < KEEP; j++) begin : gen_list_pair
      assign batch_wins[i][j] = ~old_valid[i] | (sorted_metric[j] < list_metric[i]) | ((sorted_metric[j] == list_metric[i]) & (sorted_parent[j] < list_rank[i]));
    end
  end

  // an entry moves down by the number of entries of the other list that beat it
  logic take_list [CANDIDATES][CANDIDATES];
  logic take_batch [CANDIDATES][KEEP];

  for (genvar k = 0; k < CANDIDATES; k++) begin : gen_slot
    for (genvar i = 0; i <= k; i++) begin : gen_from_list
      if (k - i > KEEP) begin : gen_never
        assign take_list[k][i] = 1'b0;
      end else if (k == i) begin : gen_top
        assign take_list[k][i] = ~batch_wins[i][0];
      end else if (k - i == KEEP) begin : gen_bottom
        assign take_list[k][i] = batch_wins[i][KEEP - 1];
      end else begin : gen_middle
        assign take_list[k][i] = batch_wins[i][k - i - 1] & ~batch_wins[i][k - i];
      end
    end
    for (genvar j = 0; j <= k && j < KEEP; j++) begin : gen_from_batch
      if (k == j) begin : gen_top
        assign take_batch[k][j] = batch_wins[0][j];
      end else begin : gen_middle
        assign take_batch[k][j] = ~batch_wins[k - j - 1][j] & batch_wins[k - j][j];
      end
    end
  end

  logic [METRIC_WIDTH-1:0] merge_metric [CANDIDATES];
  logic [2:0] merge_level [CANDIDATES];
  logic merge_valid [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      merge_metric[k] = '0;
      merge_rank[k] = '0;
      merge_level[k] = '0;
      merge_valid[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        if (take_list[k][i]) begin
          merge_metric[k] = merge_metric[k] | list_metric[i];
          merge_rank[k] = merge_rank[k] | list_rank[i];
          merge_level[k] = merge_level[k] | list_level[i];
          merge_valid[k] = merge_valid[k] | old_valid[i];
        end
      end
      for (int j = 0; j <= k && j < KEEP; j++) begin
        if (take_batch[k][j]) begin
          merge_metric[k] = merge_metric[k] | sorted_metric[j];
          merge_rank[k] = merge_rank[k] | sorted_parent[j];
          merge_level[k] = merge_level[k] | sorted_level[j];
          merge_valid[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    list_metric <= merge_metric;
    list_level <= merge_level;
  end

  if (KEEP < CANDIDATES) begin : gen_valid
    always_ff @(posedge clk) begin
      list_valid <= merge_valid;
    end
  end

endmodule
