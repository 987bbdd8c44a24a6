module demapper_partition
  import demapper_pkg::*;
(
  input  logic         lane_in_valid,
  input  logic         lane_in_start,
  input  logic [69:0]  lane_in_data,
  output logic         lane_out_valid,
  output logic         lane_out_start,
  output logic [69:0]  lane_out_data,
  input  logic         reset_in_n,
  output logic         reset_out_n,
  input  logic         llr_in_valid,
  input  logic [5:0]   llr_in_tag,
  input  logic [119:0] llr_in_data,
  output logic         llr_out_valid,
  output logic [5:0]   llr_out_tag,
  output logic [119:0] llr_out_data,
  input  logic         sum_in_valid,
  input  logic [6:0]   sum_in_tag,
  input  logic [79:0]  sum_in_data,
  output logic         sum_out_valid,
  output logic [6:0]   sum_out_tag,
  output logic [79:0]  sum_out_data,
  input  logic         coef_in_valid,
  input  logic [6:0]   coef_in_tag,
  input  logic [63:0]  coef_in_data,
  output logic         coef_out_valid,
  output logic [6:0]   coef_out_tag,
  output logic [63:0]  coef_out_data,
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  // scan ports are used once the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [9:0]   bist_fail,
  input  logic [2:0]   partition_id
);

  logic reset;

  // strap
  // partition_id is static, and a register on it keeps the strap pins out of
  // the timing of the schedule and the equalizing delay.
  logic [2:0] strap_id;

  always_ff @(posedge clk) begin
    strap_id <= partition_id;
  end

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // spine
  logic         own_llr_valid;
  logic [5:0]   own_llr_tag;
  logic [119:0] own_llr_data;
  logic         own_sum_valid;
  logic [6:0]   own_sum_tag;
  logic [79:0]  own_sum_data;

  spine_stage u_spine (
    .clk            (clk),
    .reset_in_n     (reset_in_n),
    .reset_out_n    (reset_out_n),
    .reset          (reset),
    .lane_in_valid  (lane_in_valid),
    .lane_in_start  (lane_in_start),
    .lane_in_data   (lane_in_data),
    .lane_out_valid (lane_out_valid),
    .lane_out_start (lane_out_start),
    .lane_out_data  (lane_out_data),
    .llr_in_valid   (llr_in_valid),
    .llr_in_tag     (llr_in_tag),
    .llr_in_data    (llr_in_data),
    .own_llr_valid  (own_llr_valid),
    .own_llr_tag    (own_llr_tag),
    .own_llr_data   (own_llr_data),
    .llr_out_valid  (llr_out_valid),
    .llr_out_tag    (llr_out_tag),
    .llr_out_data   (llr_out_data),
    .sum_in_valid   (sum_in_valid),
    .sum_in_tag     (sum_in_tag),
    .sum_in_data    (sum_in_data),
    .own_sum_valid  (own_sum_valid),
    .own_sum_tag    (own_sum_tag),
    .own_sum_data   (own_sum_data),
    .sum_out_valid  (sum_out_valid),
    .sum_out_tag    (sum_out_tag),
    .sum_out_data   (sum_out_data),
    .coef_in_valid  (coef_in_valid),
    .coef_in_tag    (coef_in_tag),
    .coef_in_data   (coef_in_data),
    .coef_out_valid (coef_out_valid),
    .coef_out_tag   (coef_out_tag),
    .coef_out_data  (coef_out_data)
  );

  // schedule
  logic       bist_mode;
  logic       slot_take;
  logic       slot_valid;
  logic [2:0] slot_pair;
  logic [6:0] slot_index;
  logic       window_valid;
  logic [2:0] window_pair;
  logic       window_first;
  logic       window_parity;
  logic       window_close;
  logic       old_parity;
  logic       output_enable;
  logic       coef_written;
  logic [5:0] coef_written_row;
  logic       tag_error_set;
  logic       late_error_set;

  frame_schedule u_schedule (
    .clk              (clk),
    .reset            (reset),
    .partition_id     (strap_id),
    .bist_mode        (bist_mode),
    .lane_valid       (lane_out_valid),
    .lane_start       (lane_out_start),
    .lane_tag         (lane_out_data[69:64]),
    .slot_take        (slot_take),
    .slot_valid       (slot_valid),
    .slot_pair        (slot_pair),
    .slot_index       (slot_index),
    .window_valid     (window_valid),
    .window_pair      (window_pair),
    .window_first     (window_first),
    .window_parity    (window_parity),
    .window_close     (window_close),
    .old_parity       (old_parity),
    .output_enable    (output_enable),
    .coef_written     (coef_written),
    .coef_written_row (coef_written_row),
    .tag_error_set    (tag_error_set),
    .late_error_set   (late_error_set)
  );

  // residual and covariance
  logic [39:0]  residual;
  logic         bist_active;
  logic [4:0]   bist_covariance_ren;
  logic [29:0]  bist_covariance_raddr;
  logic [4:0]   bist_covariance_wen;
  logic [29:0]  bist_covariance_waddr;
  logic [319:0] bist_covariance_wdata;
  logic [319:0] covariance_rdata;
  logic         sum_valid;
  logic [2:0]   sum_pair;
  logic         sum_parity;

  residual_former u_residual (
    .clk      (clk),
    .load     (slot_take),
    .vector   (lane_out_data[63:0]),
    .residual (residual)
  );

  covariance_accumulator u_covariance (
    .clk           (clk),
    .reset         (reset),
    .residual      (residual),
    .window_valid  (window_valid),
    .window_pair   (window_pair),
    .window_first  (window_first),
    .window_parity (window_parity),
    .window_close  (window_close),
    .sum_valid     (sum_valid),
    .sum_pair      (sum_pair),
    .sum_parity    (sum_parity),
    .sum_data      (own_sum_data),
    .bist_active   (bist_active),
    .bist_ren      (bist_covariance_ren),
    .bist_raddr    (bist_covariance_raddr),
    .bist_wen      (bist_covariance_wen),
    .bist_waddr    (bist_covariance_waddr),
    .bist_wdata    (bist_covariance_wdata),
    .bank_rdata    (covariance_rdata)
  );

  assign own_sum_valid = sum_valid;
  assign own_sum_tag = {strap_id, sum_pair, sum_parity};

  // window buffer
  logic [63:0]  old_vector;
  logic [3:0]   bist_window_ce;
  logic [3:0]   bist_window_we;
  logic [31:0]  bist_window_addr;
  logic [255:0] bist_window_wdata;
  logic [255:0] window_rdata;

  window_buffer u_window (
    .clk          (clk),
    .reset        (reset),
    .load         (slot_take),
    .vector       (lane_out_data[63:0]),
    .access_valid (slot_valid),
    .access_pair  (slot_pair),
    .access_index (slot_index),
    .old_vector   (old_vector),
    .bist_active  (bist_active),
    .bist_ce      (bist_window_ce),
    .bist_we      (bist_window_we),
    .bist_addr    (bist_window_addr),
    .bist_wdata   (bist_window_wdata),
    .bank_rdata   (window_rdata)
  );

  // coefficient reads
  logic         read_enable;
  logic [5:0]   read_row;
  logic [255:0] read_data;
  logic         detector_start;
  logic [2:0]   detector_pair;
  logic [255:0] detector_coefficients;
  logic [127:0] detector_priors;
  logic         late_request;
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]   late_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic         late_valid;
  logic [15:0]  row_busy;

  coefficient_fetch u_fetch (
    .clk            (clk),
    .reset          (reset),
    .request_valid  (window_valid & output_enable),
    .request_pair   (window_pair),
    .request_parity (old_parity),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_data      (read_data),
    .start          (detector_start),
    .pair           (detector_pair),
    .coefficients   (detector_coefficients),
    .priors         (detector_priors),
    .late_request   (late_request),
    .late_pair      (late_tag[2:0]),
    .late_valid     (late_valid),
    .row_busy       (row_busy)
  );

  // coefficient memory
  logic         mem_request;
  logic         mem_write;
  logic [5:0]   mem_row;
  logic [255:0] mem_wdata;
  logic         mem_done;
  logic [255:0] mem_rdata;
  logic         bist_coefficient_ce;
  logic         bist_coefficient_we;
  logic [5:0]   bist_coefficient_addr;
  logic [255:0] bist_coefficient_wdata;

  coefficient_memory u_coefficient (
    .clk              (clk),
    .reset            (reset),
    .partition_id     (partition_id),
    .coef_valid       (coef_out_valid),
    .coef_tag         (coef_out_tag),
    .coef_data        (coef_out_data),
    .read_en          (read_enable),
    .read_row         (read_row),
    .row_busy         (row_busy),
    .read_data        (read_data),
    .coef_written     (coef_written),
    .coef_written_row (coef_written_row),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_row          (mem_row),
    .mem_wdata        (mem_wdata),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata),
    .bist_active      (bist_active),
    .bist_ce          (bist_coefficient_ce),
    .bist_we          (bist_coefficient_we),
    .bist_addr        (bist_coefficient_addr),
    .bist_wdata       (bist_coefficient_wdata)
  );

  // ring registers
  partition_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .clk            (clk),
    .reset          (reset),
    .partition_id   (partition_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tag_error_set  (tag_error_set),
    .late_error_set (late_error_set),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_row        (mem_row),
    .mem_wdata      (mem_wdata),
    .mem_done       (mem_done),
    .mem_rdata      (mem_rdata)
  );

  // memory test
  bist_engine u_bist (
    .clk                    (clk),
    .reset                  (reset),
    .bist_run               (bist_run),
    .bist_mode              (bist_mode),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .covariance_ren         (bist_covariance_ren),
    .covariance_raddr       (bist_covariance_raddr),
    .covariance_wen         (bist_covariance_wen),
    .covariance_waddr       (bist_covariance_waddr),
    .covariance_wdata       (bist_covariance_wdata),
    .covariance_rdata       (covariance_rdata),
    .window_ce              (bist_window_ce),
    .window_we              (bist_window_we),
    .window_addr            (bist_window_addr),
    .window_wdata           (bist_window_wdata),
    .window_rdata           (window_rdata),
    .coefficient_ce         (bist_coefficient_ce),
    .coefficient_we         (bist_coefficient_we),
    .coefficient_addr       (bist_coefficient_addr),
    .coefficient_wdata      (bist_coefficient_wdata),
    .coefficient_rdata      (read_data)
  );

  // the engine owns the macros for as long as it holds the test mode
  assign bist_active = bist_mode;

  // detector
  logic         result_valid;
  logic [119:0] result_llr;
  logic [5:0]   result_tag;

  soft_detector u_detector (
    .clk          (clk),
    .reset        (reset),
    .start        (detector_start),
    .vector       (old_vector),
    .coefficients (detector_coefficients),
    .priors       (detector_priors),
    .tag_in       ({strap_id, detector_pair}),
    .late_request (late_request),
    .late_tag     (late_tag),
    .late_valid   (late_valid),
    .out_valid    (result_valid),
    .llr          (result_llr),
    .tag_out      (result_tag)
  );

  // equalizing delay
  logic         delayed_valid;
  logic [125:0] delayed_result;
  logic [1:0]   delay_steps;

  assign delay_steps = 2'(MAX_HOPS - hop_count(int'(strap_id)));

  equalizing_delay #(
    .WIDTH (126)
  ) u_delay (
    .clk       (clk),
    .reset     (reset),
    .steps     (delay_steps),
    .in_valid  (result_valid),
    .in_data   ({result_tag, result_llr}),
    .out_valid (delayed_valid),
    .out_data  (delayed_result)
  );

  // empty slot during memory test
  assign own_llr_valid = delayed_valid & ~bist_mode;
  assign own_llr_tag = delayed_result[125:120];
  assign own_llr_data = delayed_result[119:0];

endmodule
