module kbest_search
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                      clk,
  input  logic                      phase [PHASES],
  // the held row gives the terms of samples 0 and 1, and the second read those of samples 2 and 3
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]              coefficients,
  input  logic [127:0]              priors,
  input  logic                      late_load,
  input  logic [255:0]              late_coefficients,
  // verilator lint_on UNUSEDSIGNAL
  input  logic signed [Z_WIDTH-1:0] z_real [4],
  input  logic signed [Z_WIDTH-1:0] z_imag [4],
  output logic [METRIC_WIDTH-1:0]   final_metric [CANDIDATES],
  output logic [23:0]               final_levels [CANDIDATES]
);

  // per-vector values travel in registers that hop at most four cycles, so that every vector in
  // flight keeps its own copy until its last use.

  // W00 for layers 0 and 1
  logic diagonal_0_load [2];
  logic [15:0] diagonal_0 [2];
  logic diagonal_0_early_load [1];
  logic [15:0] diagonal_0_early [1];

  for (genvar j = 0; j < 2; j++) begin : gen_diagonal_0_load
    assign diagonal_0_load[j] = phase[2 + 4 * j - 1];
  end

  assign diagonal_0_early_load[0] = phase[8];

  vector_delay #(.WIDTH(16), .COUNT(2)) u_diagonal_0 (
    .clk,
    .load(diagonal_0_load),
    .source(coefficients[15:0]),
    .taps(diagonal_0)
  );

  vector_delay #(.WIDTH(16), .COUNT(1)) u_diagonal_0_early (
    .clk,
    .load(diagonal_0_early_load),
    .source(diagonal_0[1]),
    .taps(diagonal_0_early)
  );

  // W11 and the priors of carrier a for layers 0 to 3
  logic carrier_a_load [7];
  logic [79:0] carrier_a [7];
  logic carrier_a_early_load [1];
  logic [63:0] carrier_a_early [1];

  for (genvar j = 0; j < 7; j++) begin : gen_carrier_a_load
    assign carrier_a_load[j] = phase[2 + 4 * j - 1];
  end

  assign carrier_a_early_load[0] = phase[8];

  vector_delay #(.WIDTH(80), .COUNT(7)) u_carrier_a (
    .clk,
    .load(carrier_a_load),
    .source({coefficients[31:16], priors[63:0]}),
    .taps(carrier_a)
  );

  vector_delay #(.WIDTH(64), .COUNT(1)) u_carrier_a_early (
    .clk,
    .load(carrier_a_early_load),
    .source(carrier_a[1][63:0]),
    .taps(carrier_a_early)
  );

  // priors of carrier b for layers 4 to 7
  logic carrier_b_load [15];
  logic [63:0] carrier_b [15];

  for (genvar j = 0; j < 15; j++) begin : gen_carrier_b_load
    assign carrier_b_load[j] = phase[2 + 4 * j - 1];
  end

  vector_delay #(.WIDTH(64), .COUNT(15)) u_carrier_b (
    .clk,
    .load(carrier_b_load),
    .source(priors[127:64]),
    .taps(carrier_b)
  );

  // late W terms
  // W22, W33 and the rows of samples 2 and 3 come from the second read of the W row in phase 25,
  // 26 or 27 and wait in hop 6 until phase 29, where release 1.0's lines go on. Hop 6 holds the
  // true value, because the memory gives no complement for free.
  localparam int LATE_HOP = 7;

  logic [191:0] late_terms;

  always_ff @(posedge clk) begin
    if (late_load) begin
      late_terms <= {late_coefficients[255:96], late_coefficients[63:32]};
    end
  end

  logic diagonal_2_load [4];
  logic [15:0] diagonal_2 [4];
  logic diagonal_3_load [8];
  logic [15:0] diagonal_3 [8];
  logic row_2_load [3];
  logic [63:0] row_2 [3];
  logic row_3_load [7];
  logic [95:0] row_3 [7];

  for (genvar j = 0; j < 4; j++) begin : gen_diagonal_2_load
    assign diagonal_2_load[j] = phase[2 + 4 * (j + LATE_HOP) - 1];
  end

  for (genvar j = 0; j < 8; j++) begin : gen_diagonal_3_load
    assign diagonal_3_load[j] = phase[2 + 4 * (j + LATE_HOP) - 1];
  end

  for (genvar j = 0; j < 3; j++) begin : gen_row_2_load
    assign row_2_load[j] = phase[2 + 4 * (j + LATE_HOP) - 1];
  end

  for (genvar j = 0; j < 7; j++) begin : gen_row_3_load
    assign row_3_load[j] = phase[2 + 4 * (j + LATE_HOP) - 1];
  end

  vector_delay #(.WIDTH(16), .COUNT(4)) u_diagonal_2_late (
    .clk,
    .load(diagonal_2_load),
    .source(late_terms[15:0]),
    .taps(diagonal_2)
  );

  vector_delay #(.WIDTH(16), .COUNT(8)) u_diagonal_3_late (
    .clk,
    .load(diagonal_3_load),
    .source(late_terms[31:16]),
    .taps(diagonal_3)
  );

  vector_delay #(.WIDTH(64), .COUNT(3)) u_row_2_late (
    .clk,
    .load(row_2_load),
    .source(late_terms[95:32]),
    .taps(row_2)
  );

  vector_delay #(.WIDTH(96), .COUNT(7)) u_row_3_late (
    .clk,
    .load(row_3_load),
    .source(late_terms[191:96]),
    .taps(row_3)
  );

  // off-diagonal W for the targets of sample 1
  logic row_1_load [6];
  logic [31:0] row_1 [6];

  for (genvar j = 0; j < 6; j++) begin : gen_row_1_load
    assign row_1_load[j] = phase[2 + 4 * j - 1];
  end

  vector_delay #(.WIDTH(32), .COUNT(6)) u_row_1 (
    .clk,
    .load(row_1_load),
    .source(coefficients[95:64]),
    .taps(row_1)
  );

  // whitened samples
  logic z_0_imag_load [2];
  logic [Z_WIDTH-1:0] z_0_imag [2];
  logic z_1_real_load [3];
  logic [Z_WIDTH-1:0] z_1_real [3];
  logic z_1_imag_load [4];
  logic [Z_WIDTH-1:0] z_1_imag [4];
  logic z_2_real_load [7];
  logic [Z_WIDTH-1:0] z_2_real [7];
  logic z_2_imag_load [8];
  logic [Z_WIDTH-1:0] z_2_imag [8];
  logic z_3_real_load [11];
  logic [Z_WIDTH-1:0] z_3_real [11];
  logic z_3_imag_load [13];
  logic [Z_WIDTH-1:0] z_3_imag [13];

  for (genvar j = 0; j < 2; j++) begin : gen_z_0_imag_load
    assign z_0_imag_load[j] = phase[6 + 4 * j - 1];
  end

  for (genvar j = 0; j < 3; j++) begin : gen_z_1_real_load
    assign z_1_real_load[j] = phase[6 + 4 * j - 1];
  end

  for (genvar j = 0; j < 4; j++) begin : gen_z_1_imag_load
    assign z_1_imag_load[j] = phase[10 + 4 * j - 1];
  end

  for (genvar j = 0; j < 7; j++) begin : gen_z_2_real_load
    assign z_2_real_load[j] = phase[6 + 4 * j - 1];
  end

  for (genvar j = 0; j < 8; j++) begin : gen_z_2_imag_load
    assign z_2_imag_load[j] = phase[10 + 4 * j - 1];
  end

  for (genvar j = 0; j < 11; j++) begin : gen_z_3_real_load
    assign z_3_real_load[j] = phase[6 + 4 * j - 1];
  end

  for (genvar j = 0; j < 13; j++) begin : gen_z_3_imag_load
    assign z_3_imag_load[j] = phase[6 + 4 * j - 1];
  end

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(2)) u_z_0_imag (
    .clk,
    .load(z_0_imag_load),
    .source(z_imag[0]),
    .taps(z_0_imag)
  );

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(3)) u_z_1_real (
    .clk,
    .load(z_1_real_load),
    .source(z_real[1]),
    .taps(z_1_real)
  );

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(4)) u_z_1_imag (
    .clk,
    .load(z_1_imag_load),
    .source(z_imag[1]),
    .taps(z_1_imag)
  );

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(7)) u_z_2_real (
    .clk,
    .load(z_2_real_load),
    .source(z_real[2]),
    .taps(z_2_real)
  );

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(8)) u_z_2_imag (
    .clk,
    .load(z_2_imag_load),
    .source(z_imag[2]),
    .taps(z_2_imag)
  );

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(11)) u_z_3_real (
    .clk,
    .load(z_3_real_load),
    .source(z_real[3]),
    .taps(z_3_real)
  );

  vector_delay #(.WIDTH(Z_WIDTH), .COUNT(13)) u_z_3_imag (
    .clk,
    .load(z_3_imag_load),
    .source(z_imag[3]),
    .taps(z_3_imag)
  );

  // survivor records between layers
  for (genvar l = 0; l < 8; l++) begin : gen_records
    logic [METRIC_WIDTH-1:0] metric [CANDIDATES];
    logic [3*l+2:0] levels [CANDIDATES];

    if (l > 0 && l < 7) begin : gen_link
      logic [2:0] chosen_parent [CANDIDATES];
      logic [2:0] chosen_level [CANDIDATES];
      logic signed [TARGET_WIDTH-1:0] target [CANDIDATES];
    end

    if (l < 6) begin : gen_held
      logic [3*l+2:0] held_levels [CANDIDATES];
    end
  end

  // the last layer forms no further target
  logic [20:0] unused_held_levels [CANDIDATES];
  logic [2:0] unused_chosen_parent [CANDIDATES];
  logic [2:0] unused_chosen_level [CANDIDATES];

  // layer 0
  kbest_root #(
    .CANDIDATES(CANDIDATES)
  ) u_root (
    .clk,
    .batch_first(phase[layer_start(0) - 1]),
    .merge_first(phase[layer_start(0) + 3]),
    .finish(phase[layer_start(0) + 7]),
    .target(z_real[0]),
    .diagonal(diagonal_0[0]),
    .priors(carrier_a[0][63:0]),
    .survivor_metric(gen_records[0].metric),
    .survivor_levels(gen_records[0].levels)
  );

  // layer 1
  kbest_shared #(
    .CANDIDATES(CANDIDATES)
  ) u_shared (
    .clk,
    .batch_first(phase[layer_start(1) - 2]),
    .merge_first(phase[layer_start(1) + 3]),
    .finish(phase[layer_start(1) + 7]),
    .parent_metric(gen_records[0].metric),
    .parent_levels(gen_records[0].levels),
    .target(z_0_imag[1]),
    .diagonal(diagonal_0_early[0]),
    .priors(carrier_a_early[0]),
    .held_levels(gen_records[0].gen_held.held_levels),
    .chosen_parent(gen_records[1].gen_link.chosen_parent),
    .chosen_level(gen_records[1].gen_link.chosen_level),
    .survivor_metric(gen_records[1].metric),
    .survivor_levels(gen_records[1].levels)
  );

  // layers 2 to 7
  for (genvar l = 2; l < 8; l++) begin : gen_layer
    logic signed [15:0] diagonal;
    logic [63:0] layer_priors;

    if (l < 4) begin : gen_carrier_a
      assign diagonal = carrier_a[2 * l][79:64];
      assign layer_priors = carrier_a[2 * l][63:0];
    end else if (l < 6) begin : gen_sample_2
      assign diagonal = diagonal_2[2 * l - LATE_HOP];
      assign layer_priors = carrier_b[2 * l];
    end else begin : gen_sample_3
      assign diagonal = diagonal_3[2 * l - LATE_HOP];
      assign layer_priors = carrier_b[2 * l];
    end

    if (l < 7) begin : gen_inner
      kbest_layer #(
        .CANDIDATES(CANDIDATES),
        .LAYER(l)
      ) u_layer (
        .clk,
        .batch_first(phase[layer_start(l) - 1]),
        .merge_first(phase[layer_start(l) + 3]),
        .finish(phase[layer_start(l) + 7]),
        .parent_metric(gen_records[l - 1].metric),
        .parent_levels(gen_records[l - 1].levels),
        .parent_target(gen_records[l - 1].gen_link.target),
        .diagonal,
        .priors(layer_priors),
        .held_levels(gen_records[l - 1].gen_held.held_levels),
        .chosen_parent(gen_records[l].gen_link.chosen_parent),
        .chosen_level(gen_records[l].gen_link.chosen_level),
        .survivor_metric(gen_records[l].metric),
        .survivor_levels(gen_records[l].levels)
      );
    end else begin : gen_last
      kbest_layer #(
        .CANDIDATES(CANDIDATES),
        .LAYER(l)
      ) u_layer (
        .clk,
        .batch_first(phase[layer_start(l) - 1]),
        .merge_first(phase[layer_start(l) + 3]),
        .finish(phase[layer_start(l) + 7]),
        .parent_metric(gen_records[l - 1].metric),
        .parent_levels(gen_records[l - 1].levels),
        .parent_target(gen_records[l - 1].gen_link.target),
        .diagonal,
        .priors(layer_priors),
        .held_levels(unused_held_levels),
        .chosen_parent(unused_chosen_parent),
        .chosen_level(unused_chosen_level),
        .survivor_metric(gen_records[l].metric),
        .survivor_levels(gen_records[l].levels)
      );
    end
  end

  // targets of layers 2 to 7, formed in layers 1 to 6
  for (genvar l = 1; l < 7; l++) begin : gen_target
    localparam int SAMPLE = (l + 1) / 2;
    localparam int FIRST_TERM = off_diagonal_term(SAMPLE, 0, 1'b0);

    logic [16*(2*SAMPLE)-1:0] row;
    logic signed [Z_WIDTH-1:0] base;
    logic signed [15:0] coefficient [l];
    logic signed [15:0] chosen_coefficient;

    if (l == 1) begin : gen_sample_1_real
      assign row = row_1[3];
      assign base = z_1_real[2];
    end else if (l == 2) begin : gen_sample_1_imag
      assign row = row_1[5];
      assign base = z_1_imag[3];
    end else if (l == 3) begin : gen_sample_2_real
      assign row = row_2[7 - LATE_HOP];
      assign base = z_2_real[6];
    end else if (l == 4) begin : gen_sample_2_imag
      assign row = row_2[9 - LATE_HOP];
      assign base = z_2_imag[7];
    end else if (l == 5) begin : gen_sample_3_real
      assign row = row_3[11 - LATE_HOP];
      assign base = z_3_real[10];
    end else begin : gen_sample_3_imag
      assign row = row_3[13 - LATE_HOP];
      assign base = z_3_imag[12];
    end

    for (genvar k = 0; k < l; k++) begin : gen_coefficient
      assign coefficient[k] = row[16 * (target_term(l, k) - FIRST_TERM) +: 16];
    end

    if (l % 2 == 1) begin : gen_chosen
      assign chosen_coefficient = row[16 * (off_diagonal_term(SAMPLE, SAMPLE - 1, 1'b1) - FIRST_TERM) +: 16];
    end else begin : gen_no_chosen
      assign chosen_coefficient = 16'sd0;
    end

    target_unit #(
      .CANDIDATES(CANDIDATES),
      .LAYER(l)
    ) u_target (
      .clk,
      .round_first(phase[layer_start(l) + 2]),
      .coefficient_load(phase[layer_start(l) + 5]),
      .finish(phase[layer_start(l) + 7]),
      .parent_levels(gen_records[l - 1].levels),
      .held_levels(gen_records[l - 1].gen_held.held_levels),
      .coefficients(coefficient),
      .base,
      .chosen_coefficient,
      .chosen_parent(gen_records[l].gen_link.chosen_parent),
      .chosen_level(gen_records[l].gen_link.chosen_level),
      .target(gen_records[l].gen_link.target)
    );
  end

  assign final_metric = gen_records[7].metric;
  assign final_levels = gen_records[7].levels;

endmodule
