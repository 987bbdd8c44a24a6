module soft_detector
  import detector_pkg::*;
#(
  parameter int CANDIDATES = demapper_pkg::CANDIDATES
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [63:0]  vector,
  input  logic [255:0] coefficients,
  input  logic [127:0] priors,
  input  logic [5:0]   tag_in,
  output logic         late_request,
  output logic [5:0]   late_tag,
  input  logic         late_valid,
  output logic         out_valid,
  output logic [119:0] llr,
  output logic [5:0]   tag_out
);

  // schedule
  logic phase [PHASES];
  logic phase_delay [1:PHASES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 1; d < PHASES; d++) begin
        phase_delay[d] <= 1'b0;
      end
    end else begin
      for (int d = 1; d < PHASES; d++) begin
        phase_delay[d] <= phase[d - 1];
      end
    end
  end

  always_comb begin
    phase[0] = start;
    for (int d = 1; d < PHASES; d++) begin
      phase[d] = phase_delay[d];
    end
  end

  assign out_valid = phase[DETECTOR_LATENCY];

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // every stage is shared over the four cycles after a start
  start_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) start |-> !(phase[1] || phase[2] || phase[3]));
`endif

  // inputs
  logic [63:0] vector_hold;
  logic [255:0] coefficients_hold;
  logic [127:0] priors_hold;
  logic [5:0] tag_hold;

  always_ff @(posedge clk) begin
    if (start) begin
      vector_hold <= vector;
      coefficients_hold <= coefficients;
      priors_hold <= priors;
      tag_hold <= tag_in;
    end
  end

  // tag
  logic tag_load [18];
  logic [5:0] tag_delay [18];

  for (genvar j = 0; j < 18; j++) begin : gen_tag_load
    assign tag_load[j] = phase[DETECTOR_LATENCY - 4 * (17 - j) - 1];
  end

  vector_delay #(.WIDTH(6), .COUNT(18)) u_tag (
    .clk,
    .load(tag_load),
    .source(tag_hold),
    .taps(tag_delay)
  );

  assign tag_out = tag_delay[17];

  // second read of the W row
  // the read is asked for in phase 24 and may wait two cycles behind the first reads of later
  // vectors, so its data comes in phase 25, 26 or 27. Hop 5 of the tag holds the vector from
  // phase 23 to 26, which covers every cycle of the read.
  localparam int LATE_READ = 24;

  assign late_request = phase[LATE_READ];
  assign late_tag = tag_delay[5];

`ifndef SYNTHESIS
  late_in_time: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) phase[LATE_READ + 3] |-> late_valid || $past(late_valid) || $past(late_valid, 2));
  late_owned: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) late_valid |-> (phase[LATE_READ + 1] || phase[LATE_READ + 2] || phase[LATE_READ + 3]));
`endif

  // whitener, search and LLRs
  logic signed [Z_WIDTH-1:0] z_real [4];
  logic signed [Z_WIDTH-1:0] z_imag [4];
  logic [METRIC_WIDTH-1:0] final_metric [CANDIDATES];
  logic [23:0] final_levels [CANDIDATES];

  whitener u_whitener (
    .clk,
    .first(phase[1]),
    .vector(vector_hold),
    .coefficients(coefficients_hold),
    .z_real,
    .z_imag
  );

  kbest_search #(
    .CANDIDATES(CANDIDATES)
  ) u_search (
    .clk,
    .phase,
    .coefficients(coefficients_hold),
    .priors(priors_hold),
    .late_load(late_valid),
    .late_coefficients(coefficients),
    .z_real,
    .z_imag,
    .final_metric,
    .final_levels
  );

  llr_former #(
    .CANDIDATES(CANDIDATES)
  ) u_llr (
    .clk,
    .first(phase[LLR_START]),
    .metric(final_metric),
    .levels(final_levels),
    .llr
  );

endmodule
