module demapper_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic [139:0] eq_data,
  output logic         llr_valid,
  output logic [239:0] llr_data,
  output logic [11:0]  llr_tag,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         trst_n,
  input  logic [10:0]  idcode_manufacturer,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PARTITIONS = demapper_pkg::PARTITIONS;

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic reset;
  logic head_reset_n;

  // spine head ends
  logic         aligned;
  logic         lane_west_valid;
  logic         lane_west_start;
  logic [69:0]  lane_west_data;
  logic         lane_east_valid;
  logic         lane_east_start;
  logic [69:0]  lane_east_data;
  logic         coef_west_valid;
  logic [6:0]   coef_west_tag;
  logic [63:0]  coef_west_data;
  logic         coef_east_valid;
  logic [6:0]   coef_east_tag;
  logic [63:0]  coef_east_data;

  // matrix pipeline ends
  logic         matrix_sum_west_valid;
  logic [6:0]   matrix_sum_west_tag;
  logic [79:0]  matrix_sum_west_data;
  logic         matrix_sum_east_valid;
  logic [6:0]   matrix_sum_east_tag;
  logic [79:0]  matrix_sum_east_data;
  logic         matrix_coef_west_valid;
  logic [6:0]   matrix_coef_west_tag;
  logic [63:0]  matrix_coef_west_data;
  logic         matrix_coef_east_valid;
  logic [6:0]   matrix_coef_east_tag;
  logic [63:0]  matrix_coef_east_data;
  logic         matrix_overrun;
  logic [15:0]  loading;

  // partition buses
  logic         lane_in_valid [PARTITIONS];
  logic         lane_in_start [PARTITIONS];
  logic [69:0]  lane_in_data [PARTITIONS];
  logic         reset_in_n [PARTITIONS];
  logic         llr_in_valid [PARTITIONS];
  logic [5:0]   llr_in_tag [PARTITIONS];
  logic [119:0] llr_in_data [PARTITIONS];
  logic         llr_out_valid [PARTITIONS];
  logic [5:0]   llr_out_tag [PARTITIONS];
  logic [119:0] llr_out_data [PARTITIONS];
  logic         sum_in_valid [PARTITIONS];
  logic [6:0]   sum_in_tag [PARTITIONS];
  logic [79:0]  sum_in_data [PARTITIONS];
  logic         sum_out_valid [PARTITIONS];
  logic [6:0]   sum_out_tag [PARTITIONS];
  logic [79:0]  sum_out_data [PARTITIONS];
  logic         coef_in_valid [PARTITIONS];
  logic [6:0]   coef_in_tag [PARTITIONS];
  logic [63:0]  coef_in_data [PARTITIONS];
  logic         ring_in_valid_node [PARTITIONS];
  logic [15:0]  ring_in_data_node [PARTITIONS];
  logic         ring_out_valid_node [PARTITIONS];
  logic [15:0]  ring_out_data_node [PARTITIONS];
  logic [7:0]   scan_in_node [PARTITIONS];
  logic [7:0]   scan_out_node [PARTITIONS];
  logic         top_ring_valid;
  logic [15:0]  top_ring_data;
  logic         bist_run;
  logic [7:0]   bist_done;
  logic [79:0]  bist_fail;

  // the outer ends of the outward buses have no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic         lane_out_valid [PARTITIONS];
  logic         lane_out_start [PARTITIONS];
  logic [69:0]  lane_out_data [PARTITIONS];
  logic         reset_out_n [PARTITIONS];
  logic         coef_out_valid [PARTITIONS];
  logic [6:0]   coef_out_tag [PARTITIONS];
  logic [63:0]  coef_out_data [PARTITIONS];
  /* verilator lint_on UNUSEDSIGNAL */

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .reset_n       (ring_reset_n)
  );

  spine_head u_head (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .reset                  (reset),
    .reset_out_n            (head_reset_n),
    .eq_valid               (eq_valid),
    .eq_data                (eq_data),
    .aligned                (aligned),
    .lane_west_valid        (lane_west_valid),
    .lane_west_start        (lane_west_start),
    .lane_west_data         (lane_west_data),
    .lane_east_valid        (lane_east_valid),
    .lane_east_start        (lane_east_start),
    .lane_east_data         (lane_east_data),
    .llr_west_valid         (llr_out_valid[3]),
    .llr_west_tag           (llr_out_tag[3]),
    .llr_west_data          (llr_out_data[3]),
    .llr_east_valid         (llr_out_valid[4]),
    .llr_east_tag           (llr_out_tag[4]),
    .llr_east_data          (llr_out_data[4]),
    .llr_valid              (llr_valid),
    .llr_data               (llr_data),
    .llr_tag                (llr_tag),
    .sum_west_valid         (sum_out_valid[3]),
    .sum_west_tag           (sum_out_tag[3]),
    .sum_west_data          (sum_out_data[3]),
    .sum_east_valid         (sum_out_valid[4]),
    .sum_east_tag           (sum_out_tag[4]),
    .sum_east_data          (sum_out_data[4]),
    .matrix_sum_west_valid  (matrix_sum_west_valid),
    .matrix_sum_west_tag    (matrix_sum_west_tag),
    .matrix_sum_west_data   (matrix_sum_west_data),
    .matrix_sum_east_valid  (matrix_sum_east_valid),
    .matrix_sum_east_tag    (matrix_sum_east_tag),
    .matrix_sum_east_data   (matrix_sum_east_data),
    .matrix_coef_west_valid (matrix_coef_west_valid),
    .matrix_coef_west_tag   (matrix_coef_west_tag),
    .matrix_coef_west_data  (matrix_coef_west_data),
    .matrix_coef_east_valid (matrix_coef_east_valid),
    .matrix_coef_east_tag   (matrix_coef_east_tag),
    .matrix_coef_east_data  (matrix_coef_east_data),
    .coef_west_valid        (coef_west_valid),
    .coef_west_tag          (coef_west_tag),
    .coef_west_data         (coef_west_data),
    .coef_east_valid        (coef_east_valid),
    .coef_east_tag          (coef_east_tag),
    .coef_east_data         (coef_east_data)
  );

  matrix_pipeline u_matrix (
    .clk             (clk),
    .reset           (reset),
    .loading         (loading),
    .sum_west_valid  (matrix_sum_west_valid),
    .sum_west_tag    (matrix_sum_west_tag),
    .sum_west_data   (matrix_sum_west_data),
    .sum_east_valid  (matrix_sum_east_valid),
    .sum_east_tag    (matrix_sum_east_tag),
    .sum_east_data   (matrix_sum_east_data),
    .coef_west_valid (matrix_coef_west_valid),
    .coef_west_tag   (matrix_coef_west_tag),
    .coef_west_data  (matrix_coef_west_data),
    .coef_east_valid (matrix_coef_east_valid),
    .coef_east_tag   (matrix_coef_east_tag),
    .coef_east_data  (matrix_coef_east_data),
    .overrun         (matrix_overrun)
  );

  tap_controller u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .idcode_manufacturer (idcode_manufacturer),
    .bist_run            (bist_run),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  top_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_out_valid_node[3]),
    .ring_in_data   (ring_out_data_node[3]),
    .ring_out_valid (top_ring_valid),
    .ring_out_data  (top_ring_data),
    .clk            (clk),
    .reset          (reset),
    .aligned        (aligned),
    .matrix_overrun (matrix_overrun),
    .loading        (loading)
  );

  // partitions, P0 at the west end and P7 at the east end
  for (genvar i = 0; i < PARTITIONS; i++) begin : gen_partition

    if (i == 3) begin : gen_inner
      assign lane_in_valid[i] = lane_west_valid;
      assign lane_in_start[i] = lane_west_start;
      assign lane_in_data[i] = lane_west_data;
      assign reset_in_n[i] = head_reset_n;
      assign coef_in_valid[i] = coef_west_valid;
      assign coef_in_tag[i] = coef_west_tag;
      assign coef_in_data[i] = coef_west_data;
    end else if (i == 4) begin : gen_inner
      assign lane_in_valid[i] = lane_east_valid;
      assign lane_in_start[i] = lane_east_start;
      assign lane_in_data[i] = lane_east_data;
      assign reset_in_n[i] = head_reset_n;
      assign coef_in_valid[i] = coef_east_valid;
      assign coef_in_tag[i] = coef_east_tag;
      assign coef_in_data[i] = coef_east_data;
    end else begin : gen_inner
      localparam int INNER = (i < 4) ? i + 1 : i - 1;
      assign lane_in_valid[i] = lane_out_valid[INNER];
      assign lane_in_start[i] = lane_out_start[INNER];
      assign lane_in_data[i] = lane_out_data[INNER];
      assign reset_in_n[i] = reset_out_n[INNER];
      assign coef_in_valid[i] = coef_out_valid[INNER];
      assign coef_in_tag[i] = coef_out_tag[INNER];
      assign coef_in_data[i] = coef_out_data[INNER];
    end

    if (i == 0 || i == PARTITIONS - 1) begin : gen_outer
      assign llr_in_valid[i] = 1'b0;
      assign llr_in_tag[i] = 6'd0;
      assign llr_in_data[i] = 120'd0;
      assign sum_in_valid[i] = 1'b0;
      assign sum_in_tag[i] = 7'd0;
      assign sum_in_data[i] = 80'd0;
    end else begin : gen_outer
      localparam int OUTER = (i < 4) ? i - 1 : i + 1;
      assign llr_in_valid[i] = llr_out_valid[OUTER];
      assign llr_in_tag[i] = llr_out_tag[OUTER];
      assign llr_in_data[i] = llr_out_data[OUTER];
      assign sum_in_valid[i] = sum_out_valid[OUTER];
      assign sum_in_tag[i] = sum_out_tag[OUTER];
      assign sum_in_data[i] = sum_out_data[OUTER];
    end

    // ring runs P0 to P7, with the top node between P3 and P4
    if (i == 0) begin : gen_ring
      assign ring_in_valid_node[i] = ring_in_valid;
      assign ring_in_data_node[i] = ring_in_data;
    end else if (i == 4) begin : gen_ring
      assign ring_in_valid_node[i] = top_ring_valid;
      assign ring_in_data_node[i] = top_ring_data;
    end else begin : gen_ring
      assign ring_in_valid_node[i] = ring_out_valid_node[i-1];
      assign ring_in_data_node[i] = ring_out_data_node[i-1];
    end

    // scan runs out from P0 to P3, through the top's own share to P7 and back in to P4, so that every chain ends
    // beside the center and its return to the west edge crosses half the stripe, in the half shift cycle that the
    // last lockup latch leaves
    if (i == 0) begin : gen_scan
      assign scan_in_node[i] = scan_in;
    end else if (i < 4) begin : gen_scan
      assign scan_in_node[i] = scan_out_node[i-1];
    end else if (i == PARTITIONS - 1) begin : gen_scan
      assign scan_in_node[i] = scan_out_node[3];
    end else begin : gen_scan
      assign scan_in_node[i] = scan_out_node[i+1];
    end

    demapper_partition u_partition (
      .lane_in_valid  (lane_in_valid[i]),
      .lane_in_start  (lane_in_start[i]),
      .lane_in_data   (lane_in_data[i]),
      .lane_out_valid (lane_out_valid[i]),
      .lane_out_start (lane_out_start[i]),
      .lane_out_data  (lane_out_data[i]),
      .reset_in_n     (reset_in_n[i]),
      .reset_out_n    (reset_out_n[i]),
      .llr_in_valid   (llr_in_valid[i]),
      .llr_in_tag     (llr_in_tag[i]),
      .llr_in_data    (llr_in_data[i]),
      .llr_out_valid  (llr_out_valid[i]),
      .llr_out_tag    (llr_out_tag[i]),
      .llr_out_data   (llr_out_data[i]),
      .sum_in_valid   (sum_in_valid[i]),
      .sum_in_tag     (sum_in_tag[i]),
      .sum_in_data    (sum_in_data[i]),
      .sum_out_valid  (sum_out_valid[i]),
      .sum_out_tag    (sum_out_tag[i]),
      .sum_out_data   (sum_out_data[i]),
      .coef_in_valid  (coef_in_valid[i]),
      .coef_in_tag    (coef_in_tag[i]),
      .coef_in_data   (coef_in_data[i]),
      .coef_out_valid (coef_out_valid[i]),
      .coef_out_tag   (coef_out_tag[i]),
      .coef_out_data  (coef_out_data[i]),
      .clk            (clk),
      .ring_clk       (ring_clk),
      .ring_reset_n   (ring_reset_n),
      .ring_in_valid  (ring_in_valid_node[i]),
      .ring_in_data   (ring_in_data_node[i]),
      .ring_out_valid (ring_out_valid_node[i]),
      .ring_out_data  (ring_out_data_node[i]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in_node[i]),
      .scan_out       (scan_out_node[i]),
      .bist_run       (bist_run),
      .bist_done      (bist_done[i]),
      .bist_fail      (bist_fail[10*i +: 10]),
      .partition_id   (3'(i))
    );

  end

  assign ring_out_valid = ring_out_valid_node[PARTITIONS-1];
  assign ring_out_data = ring_out_data_node[PARTITIONS-1];
  assign scan_out = scan_out_node[4];

endmodule
