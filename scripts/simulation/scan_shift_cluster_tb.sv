`timescale 1ns/1ps

module scan_shift_cluster_tb;

  import scan_pattern_pkg::*;
  import scan_chain_table_pkg::*;

  localparam int PARTITIONS = 8;
  localparam int TAPS = PARTITIONS + 1;
  localparam int WINDOW = 256;
  localparam real PERIOD_NS = 10.0;
  // the skew stays below the high time, because a lockup latch holds its bit only while its clock is high
  localparam real SKEW_NS = 2.0;
  localparam real HIGH_NS = 4.0;

  logic [1:0] phase_clock = '0;
  logic clk;
  logic ring_clk;
  logic [PARTITIONS-1:0] partition_clk;
  logic [PARTITIONS-1:0] partition_ring_clk;
  int clock_errors [TAPS] = '{default: 0};
  logic strobe = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] tap [TAPS];
  int position [PARTITIONS];
  int phase [PARTITIONS];
  int depth [TAPS][CHAINS];
  int seen [TAPS][CHAINS];
  logic inverted [TAPS][CHAINS];
  int errors [TAPS][CHAINS];
  int checked [TAPS][CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  // every segment of a chain, in the order of the chain table, takes the other of two clock phases than its
  // neighbours, and ring_clk the other phase than clk, so that each crossing of a partition boundary or of the
  // clk/ring_clk change is shifted with a skew; the phases change places every cycle, so that both sides of every
  // crossing are late in turn
  assign clk = phase_clock[0];
  assign ring_clk = phase_clock[1];
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_phase
    assign partition_clk[partition] = phase_clock[phase[partition]];
    assign partition_ring_clk[partition] = phase_clock[1 - phase[partition]];
  end

  // the clock pins of the partitions are forced to their phases; each pin has a net of its own from the top's
  // clock tree, which the check below confirms
  initial begin
    force dut.\gen_partition[0].u_partition .clk = partition_clk[0];
    force dut.\gen_partition[1].u_partition .clk = partition_clk[1];
    force dut.\gen_partition[2].u_partition .clk = partition_clk[2];
    force dut.\gen_partition[3].u_partition .clk = partition_clk[3];
    force dut.\gen_partition[4].u_partition .clk = partition_clk[4];
    force dut.\gen_partition[5].u_partition .clk = partition_clk[5];
    force dut.\gen_partition[6].u_partition .clk = partition_clk[6];
    force dut.\gen_partition[7].u_partition .clk = partition_clk[7];
    force dut.\gen_partition[0].u_partition .ring_clk = partition_ring_clk[0];
    force dut.\gen_partition[1].u_partition .ring_clk = partition_ring_clk[1];
    force dut.\gen_partition[2].u_partition .ring_clk = partition_ring_clk[2];
    force dut.\gen_partition[3].u_partition .ring_clk = partition_ring_clk[3];
    force dut.\gen_partition[4].u_partition .ring_clk = partition_ring_clk[4];
    force dut.\gen_partition[5].u_partition .ring_clk = partition_ring_clk[5];
    force dut.\gen_partition[6].u_partition .ring_clk = partition_ring_clk[6];
    force dut.\gen_partition[7].u_partition .ring_clk = partition_ring_clk[7];
  end

  always @(posedge strobe) begin
    #(PERIOD_NS * 0.2);
    check_clock(0, dut.\gen_partition[0].u_partition .clk, dut.\gen_partition[0].u_partition .ring_clk);
    check_clock(1, dut.\gen_partition[1].u_partition .clk, dut.\gen_partition[1].u_partition .ring_clk);
    check_clock(2, dut.\gen_partition[2].u_partition .clk, dut.\gen_partition[2].u_partition .ring_clk);
    check_clock(3, dut.\gen_partition[3].u_partition .clk, dut.\gen_partition[3].u_partition .ring_clk);
    check_clock(4, dut.\gen_partition[4].u_partition .clk, dut.\gen_partition[4].u_partition .ring_clk);
    check_clock(5, dut.\gen_partition[5].u_partition .clk, dut.\gen_partition[5].u_partition .ring_clk);
    check_clock(6, dut.\gen_partition[6].u_partition .clk, dut.\gen_partition[6].u_partition .ring_clk);
    check_clock(7, dut.\gen_partition[7].u_partition .clk, dut.\gen_partition[7].u_partition .ring_clk);
    if (dut.clk !== clk || dut.ring_clk !== ring_clk) begin
      clock_errors[PARTITIONS]++;
    end
  end

  task automatic check_clock(input int partition, input logic pin_clk, input logic pin_ring_clk);
    if (pin_clk !== partition_clk[partition] || pin_ring_clk !== partition_ring_clk[partition]) begin
      clock_errors[partition]++;
    end
  endtask

  // shift mode and the TAP held in reset
  demapper_cluster dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .eq_valid            (1'b0),
    .eq_data             (140'd0),
    .llr_valid           (),
    .llr_data            (),
    .llr_tag             (),
    .ring_clk            (ring_clk),
    .ring_rst_n          (1'b1),
    .ring_in_valid       (1'b0),
    .ring_in_data        (16'd0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .tck                 (1'b0),
    .tms                 (1'b1),
    .tdi                 (1'b0),
    .tdo                 (),
    .tdo_en              (),
    .trst_n              (1'b0),
    .idcode_manufacturer (11'd0),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // each partition's chain ends, then the cluster's own outputs
  assign tap[0] = dut.\gen_partition[0].u_partition .scan_out;
  assign tap[1] = dut.\gen_partition[1].u_partition .scan_out;
  assign tap[2] = dut.\gen_partition[2].u_partition .scan_out;
  assign tap[3] = dut.\gen_partition[3].u_partition .scan_out;
  assign tap[4] = dut.\gen_partition[4].u_partition .scan_out;
  assign tap[5] = dut.\gen_partition[5].u_partition .scan_out;
  assign tap[6] = dut.\gen_partition[6].u_partition .scan_out;
  assign tap[7] = dut.\gen_partition[7].u_partition .scan_out;
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_scan_out
    assign tap[PARTITIONS][chain] = scan_out[SCAN_OUT_BIT[chain]];
  end

  for (genvar point = 0; point < TAPS; point++) begin : gen_point
    for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
      scan_tap_monitor #(
        .WINDOW (WINDOW)
      ) u_monitor (
        .strobe     (strobe),
        .tap        (tap[point][chain]),
        .chain      (chain),
        .depth      (depth[point][chain]),
        .seen_depth (seen[point][chain]),
        .inverted   (inverted[point][chain]),
        .errors     (errors[point][chain]),
        .checked    (checked[point][chain])
      );
    end
  end

  function automatic string point_name(input int point);
    return point < PARTITIONS ? $sformatf("partition %0d", point) : "scan_out";
  endfunction

  initial begin
    int cycles;
    int failed;
    int total;
    int bad;
    int shared;
    int top_step;
    int inconsistent;
    string lengths;

    // the clock phases follow chain 0's order, counted from the top's share, which runs on clk itself; every chain
    // must pass the partitions in that order, since a partition has one clock pin for all its chains
    inconsistent = 0;
    for (int step = 0; step < SEGMENTS; step++) begin
      if (SEGMENT_PLACE[0][step] == TOP) begin
        top_step = step;
      end
    end
    for (int step = 0; step < SEGMENTS; step++) begin
      if (SEGMENT_PLACE[0][step] != TOP) begin
        position[SEGMENT_PLACE[0][step]] = step;
        phase[SEGMENT_PLACE[0][step]] = (step + top_step) % 2;
      end
    end

    // the depth of each partition's chain end and of scan_out, from the segments of the chain table
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total = 0;
      for (int step = 0; step < SEGMENTS; step++) begin
        total += SEGMENT_LENGTH[chain][step];
        if (SEGMENT_PLACE[chain][step] != TOP) begin
          depth[SEGMENT_PLACE[chain][step]][chain] = total;
          if (position[SEGMENT_PLACE[chain][step]] != step) begin
            $display("FAIL chain %0d order: partition %0d at place %0d, where chain 0 has it at %0d", chain,
                     SEGMENT_PLACE[chain][step], step, position[SEGMENT_PLACE[chain][step]]);
            inconsistent++;
          end
        end
      end
      depth[PARTITIONS][chain] = total;
      if (total != FLIP_FLOPS[chain]) begin
        $display("FAIL chain %0d flip-flops: the segments add up to %0d, the table gives %0d", chain, total,
                 FLIP_FLOPS[chain]);
        inconsistent++;
      end
      if (LOCKUP_LATCHES[chain] != LOCKUP_LATCHES_FOUND[chain]) begin
        $display("FAIL chain %0d lockup latches: %0d in the table, %0d on the chain in the netlists", chain,
                 LOCKUP_LATCHES[chain], LOCKUP_LATCHES_FOUND[chain]);
        inconsistent++;
      end
      pattern[chain] = chain_pattern(chain);
      cycles = total + WINDOW > cycles ? total + WINDOW : cycles;
    end

    // scan_out is sampled while every clock is low, where the lockup latches at the chain ends are open, and scan_in
    // changes before the earliest clock edge
    fork
      for (int shift = 0; shift <= cycles; shift++) begin
        #(PERIOD_NS * 0.25);
        strobe = 1'b1;
        #(PERIOD_NS * 0.05);
        strobe = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[SCAN_IN_BIT[chain]] = pattern[chain][shift % PATTERN_BITS];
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
      bad = 0;
      $display("chain %0d length %0d described %0d inverted %0d checked %0d errors %0d", chain, seen[PARTITIONS][chain],
               depth[PARTITIONS][chain], inverted[PARTITIONS][chain], checked[PARTITIONS][chain], errors[PARTITIONS][chain]);
      lengths = {lengths, $sformatf(" %0d", seen[PARTITIONS][chain])};
      for (int point = 0; point < TAPS; point++) begin
        if (seen[point][chain] != depth[point][chain] || errors[point][chain] != 0 || checked[point][chain] != WINDOW
            || inverted[point][chain] !== 1'(depth[point][chain] % 2)) begin
          $display("FAIL chain %0d at %s: depth %0d against %0d described, inverted %0d, %0d of %0d bits wrong", chain,
                   point_name(point), seen[point][chain], depth[point][chain], inverted[point][chain],
                   errors[point][chain], checked[point][chain]);
          bad = 1;
        end
      end
      failed += bad;
    end
    shared = 0;
    for (int point = 0; point < TAPS; point++) begin
      if (clock_errors[point] != 0) begin
        $display("FAIL clocks of %s: off their phase in %0d cycles, so a forced clock net is shared",
                 point < PARTITIONS ? $sformatf("partition %0d", point) : "the top", clock_errors[point]);
        shared++;
      end
    end
    $display("RESULT %s chain lengths%s, %0d of %0d chains as described at all %0d points, %0d bits compared at each, %s, %s",
             failed || shared || inconsistent ? "FAIL" : "PASS", lengths, CHAINS - failed, CHAINS, TAPS, WINDOW,
             $sformatf("%0d of %0d clock segments on their own phase", TAPS - shared, TAPS),
             $sformatf("%0d disagreements of the table with itself or the netlists' lockup latches", inconsistent));
    $finish;
  end

endmodule
