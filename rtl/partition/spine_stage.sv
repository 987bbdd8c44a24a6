module spine_stage (
  input  logic         clk,

  input  logic         reset_in_n,
  output logic         reset_out_n,
  output logic         reset,

  input  logic         lane_in_valid,
  input  logic         lane_in_start,
  input  logic [69:0]  lane_in_data,
  output logic         lane_out_valid,
  output logic         lane_out_start,
  output logic [69:0]  lane_out_data,

  input  logic         llr_in_valid,
  input  logic [5:0]   llr_in_tag,
  input  logic [119:0] llr_in_data,
  input  logic         own_llr_valid,
  input  logic [5:0]   own_llr_tag,
  input  logic [119:0] own_llr_data,
  output logic         llr_out_valid,
  output logic [5:0]   llr_out_tag,
  output logic [119:0] llr_out_data,

  input  logic         sum_in_valid,
  input  logic [6:0]   sum_in_tag,
  input  logic [79:0]  sum_in_data,
  input  logic         own_sum_valid,
  input  logic [6:0]   own_sum_tag,
  input  logic [79:0]  own_sum_data,
  output logic         sum_out_valid,
  output logic [6:0]   sum_out_tag,
  output logic [79:0]  sum_out_data,

  input  logic         coef_in_valid,
  input  logic [6:0]   coef_in_tag,
  input  logic [63:0]  coef_in_data,
  output logic         coef_out_valid,
  output logic [6:0]   coef_out_tag,
  output logic [63:0]  coef_out_data
);

  // reset travels with the lane
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  assign reset = ~reset_out_n;

  // outward buses
  // the valid bits are qualified by the incoming reset so that the first
  // beat after a reset, which arrives together with reset_in_n, is kept.
  always_ff @(posedge clk) begin
    lane_out_valid <= lane_in_valid & reset_in_n;
    lane_out_start <= lane_in_start & reset_in_n;
    coef_out_valid <= coef_in_valid & reset_in_n;
  end

  always_ff @(posedge clk) begin
    lane_out_data <= lane_in_data;
    coef_out_tag <= coef_in_tag;
    coef_out_data <= coef_in_data;
  end

  // inward buses
  always_ff @(posedge clk) begin
    if (reset) begin
      llr_out_valid <= 1'b0;
      sum_out_valid <= 1'b0;
    end else begin
      llr_out_valid <= llr_in_valid | own_llr_valid;
      sum_out_valid <= sum_in_valid | own_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    llr_out_tag <= own_llr_valid ? own_llr_tag : llr_in_tag;
    llr_out_data <= own_llr_valid ? own_llr_data : llr_in_data;
    sum_out_tag <= own_sum_valid ? own_sum_tag : sum_in_tag;
    sum_out_data <= own_sum_valid ? own_sum_data : sum_in_data;
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // own beats only in empty cycles
  llr_slot_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(own_llr_valid && llr_in_valid));
  sum_slot_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(own_sum_valid && sum_in_valid));
`endif

endmodule
