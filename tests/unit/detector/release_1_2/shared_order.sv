// Layer 1 has one target for both parents, so a child of the second parent costs the same as the
// child of the first parent at its level plus the parent's metric, and never ranks first in its batch.
module shared_order_check
  import detector_pkg::*;
(
  input logic                    clk,
  input logic [METRIC_WIDTH-1:0] child_metric [4],
  input logic [1:0]              rank [4]
);

  // the children are registered, so the order holds from the first edge on, whatever the start state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (started) begin
      assert (child_metric[2] >= child_metric[0]);
      assert (child_metric[3] >= child_metric[1]);
      assert (rank[2] != 2'd0);
      assert (rank[3] != 2'd0);
`ifdef WRONG_CLAIM
      assert (rank[1] != 2'd0);
`endif
    end
  end

endmodule

module shared_order_top
  import detector_pkg::*;
(
  input  logic                      clk,
  input  logic                      batch_first,
  input  logic                      merge_first,
  input  logic                      finish,
  input  logic [METRIC_WIDTH-1:0]   parent_metric [2],
  input  logic [2:0]                parent_levels [2],
  input  logic signed [Z_WIDTH-1:0] target,
  input  logic signed [15:0]        diagonal,
  input  logic [63:0]               priors,
  output logic [2:0]                held_levels [2],
  output logic [2:0]                chosen_parent [2],
  output logic [2:0]                chosen_level [2],
  output logic [METRIC_WIDTH-1:0]   survivor_metric [2],
  output logic [5:0]                survivor_levels [2]
);

  kbest_shared #(.CANDIDATES(2)) u_shared (.*);

  shared_order_check u_check (
    .clk,
    .child_metric (u_shared.child_metric),
    .rank         (u_shared.u_list.rank)
  );

endmodule
