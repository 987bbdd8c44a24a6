`timescale 1ns/1ps

module scan_shift_partition_tb;

  import scan_pattern_pkg::*;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;
  localparam real PERIOD_NS = 10.0;
  // the skew stays below the high time, because a lockup latch holds its bit only while its clock is high
  localparam real SKEW_NS = 2.0;
  localparam real HIGH_NS = 4.0;

  logic [1:0] phase_clock = '0;
  logic clk;
  logic ring_clk;
  logic strobe = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int length [CHAINS];
  int seen [CHAINS];
  logic inverted [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  // clk and ring_clk take two clock phases SKEW_NS apart, which change places every cycle, so that both sides of
  // every clk/ring_clk crossing are late in turn
  assign clk = phase_clock[0];
  assign ring_clk = phase_clock[1];

  // shift mode
  demapper_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .reset_in_n     (1'b1),
    .ring_reset_n   (1'b1),
    .bist_run       (1'b0),
    .partition_id   (3'd0),
    .lane_in_valid  (1'b0),
    .lane_in_start  (1'b0),
    .lane_in_data   (70'd0),
    .llr_in_valid   (1'b0),
    .llr_in_tag     (6'd0),
    .llr_in_data    (120'd0),
    .sum_in_valid   (1'b0),
    .sum_in_tag     (7'd0),
    .sum_in_data    (80'd0),
    .coef_in_valid  (1'b0),
    .coef_in_tag    (7'd0),
    .coef_in_data   (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .lane_out_valid (),
    .lane_out_start (),
    .lane_out_data  (),
    .reset_out_n    (),
    .llr_out_valid  (),
    .llr_out_tag    (),
    .llr_out_data   (),
    .sum_out_valid  (),
    .sum_out_tag    (),
    .sum_out_data   (),
    .coef_out_valid (),
    .coef_out_tag   (),
    .coef_out_data  (),
    .ring_out_valid (),
    .ring_out_data  (),
    .bist_done      (),
    .bist_fail      ()
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_monitor
    scan_tap_monitor #(
      .WINDOW (WINDOW)
    ) u_monitor (
      .strobe     (strobe),
      .tap        (scan_out[chain]),
      .chain      (chain),
      .depth      (length[chain]),
      .seen_depth (seen[chain]),
      .inverted   (inverted[chain]),
      .errors     (errors[chain]),
      .checked    (checked[chain])
    );
  end

  initial begin
    int cycles;
    int failed;
    string lengths;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      pattern[chain] = chain_pattern(chain);
      cycles = length[chain] + WINDOW > cycles ? length[chain] + WINDOW : cycles;
    end

    // scan_out is sampled while both clocks are low, where the lockup latch at the chain end is open, and scan_in
    // changes before the earliest clock edge
    fork
      for (int shift = 0; shift <= cycles; shift++) begin
        #(PERIOD_NS * 0.25);
        strobe = 1'b1;
        #(PERIOD_NS * 0.05);
        strobe = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][shift % PATTERN_BITS];
        end
        #(PERIOD_NS * 0.7);
      end
      for (int shift = 0; shift <= cycles; shift++) begin
        #(PERIOD_NS * 0.5 - SKEW_NS / 2);
        phase_clock[shift % 2] = 1'b1;
        #(SKEW_NS);
        phase_clock[1 - shift % 2] = 1'b1;
        #(HIGH_NS - SKEW_NS);
        phase_clock[shift % 2] = 1'b0;
        #(SKEW_NS);
        phase_clock[1 - shift % 2] = 1'b0;
        #(PERIOD_NS * 0.5 - SKEW_NS / 2 - HIGH_NS);
      end
    join

    // every stage feeds the next from QN, so a chain or part of a chain of odd length inverts
    failed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d described %0d inverted %0d checked %0d errors %0d", chain, seen[chain], length[chain],
               inverted[chain], checked[chain], errors[chain]);
      lengths = {lengths, $sformatf(" %0d", seen[chain])};
      if (seen[chain] != length[chain] || errors[chain] != 0 || checked[chain] != WINDOW
          || inverted[chain] !== 1'(length[chain] % 2)) begin
        $display("FAIL chain %0d: length %0d against %0d described, inverted %0d, %0d of %0d bits wrong", chain,
                 seen[chain], length[chain], inverted[chain], errors[chain], checked[chain]);
        failed++;
      end
    end
    $display("RESULT %s chain lengths%s, %0d of %0d chains as described, %0d bits compared at each end", failed ? "FAIL" : "PASS",
             lengths, CHAINS - failed, CHAINS, WINDOW);
    $finish;
  end

endmodule
