`timescale 1ns/100fs

module four_state_partition_tb;

  localparam real CLK_NS = 0.8889;
  localparam real RING_NS = 5.0;
  localparam int RESET_CYCLES = 136;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CYCLES = 800;
  localparam logic [2:0] PARTITION = 3'd2;
  localparam int CONTROLS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset_in_n = 1'b0;
  logic ring_reset_n = 1'b0;
  logic lane_in_valid = 1'b0;
  logic lane_in_start = 1'b0;
  logic [69:0] lane_in_data = '0;
  logic llr_in_valid = 1'b0;
  logic sum_in_valid = 1'b0;
  logic coef_in_valid = 1'b0;
  logic [6:0] coef_in_tag = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic lane_out_valid;
  logic lane_out_start;
  logic reset_out_n;
  logic llr_out_valid;
  logic sum_out_valid;
  logic coef_out_valid;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic bist_done;
  logic [CONTROLS-1:0] control;
  localparam int PHASES = 3;
  int unknown [PHASES][CONTROLS];
  int first_unknown [PHASES][CONTROLS];
  int high [CONTROLS];
  int samples [PHASES];
  int ring_words [PHASES];
  int phase = 0;
  logic checking = 1'b0;

  // functional mode with BIST idle
  demapper_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (),
    .reset_in_n     (reset_in_n),
    .ring_reset_n   (ring_reset_n),
    .bist_run       (1'b0),
    .partition_id   (PARTITION),
    .lane_in_valid  (lane_in_valid),
    .lane_in_start  (lane_in_start),
    .lane_in_data   (lane_in_data),
    .llr_in_valid   (llr_in_valid),
    .llr_in_tag     (6'd0),
    .llr_in_data    (120'd0),
    .sum_in_valid   (sum_in_valid),
    .sum_in_tag     (7'd0),
    .sum_in_data    (80'd0),
    .coef_in_valid  (coef_in_valid),
    .coef_in_tag    (coef_in_tag),
    .coef_in_data   (64'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .lane_out_valid (lane_out_valid),
    .lane_out_start (lane_out_start),
    .lane_out_data  (),
    .reset_out_n    (reset_out_n),
    .llr_out_valid  (llr_out_valid),
    .llr_out_tag    (),
    .llr_out_data   (),
    .sum_out_valid  (sum_out_valid),
    .sum_out_tag    (),
    .sum_out_data   (),
    .coef_out_valid (coef_out_valid),
    .coef_out_tag   (),
    .coef_out_data  (),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bist_done      (bist_done),
    .bist_fail      ()
  );

  // the data buses, tags and ring data are qualified by their valid bits, bist_fail by bist_done and scan_out by
  // scan_en, so they may stay unknown, and the fail flags have no reset before the first BIST run
  assign control = {bist_done, ring_out_valid, reset_out_n, coef_out_valid, sum_out_valid, llr_out_valid, lane_out_start,
                    lane_out_valid};

  function automatic string control_name(input int index);
    case (index)
      0: return "lane_out_valid";
      1: return "lane_out_start";
      2: return "llr_out_valid";
      3: return "sum_out_valid";
      4: return "coef_out_valid";
      5: return "reset_out_n";
      6: return "ring_out_valid";
      default: return "bist_done";
    endcase
  endfunction

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  function automatic string phase_name(input int index);
    case (index)
      0: return "both resets";
      1: return "reset_in_n alone";
      default: return "ring_reset_n alone";
    endcase
  endfunction

  // outputs are read in the middle of each clk cycle, ring_out_valid among them, from the first release on
  always @(negedge clk) begin
    if (checking) begin
      samples[phase]++;
      for (int index = 0; index < CONTROLS; index++) begin
        high[index] += control[index] === 1'b1;
        if ($isunknown(control[index])) begin
          if (unknown[phase][index] == 0) begin
            first_unknown[phase][index] = samples[phase];
          end
          unknown[phase][index]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_words[phase]++;
      $display("ring word 0x%04h", ring_out_data);
    end
  end

  // a read of STATUS, the stream in the rotation's slots from a frame start, and packets of the neighbours
  task automatic traffic();
    int beat;
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, PARTITION, 1'b0, 1'b0, 10'h000};
        @(negedge ring_clk);
        ring_in_data = 16'h0000;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        beat = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          @(negedge clk);
          lane_in_valid = cycle % 7 != 6;
          lane_in_start = cycle == 0;
          lane_in_data = {1'b0, beat[1:0], beat[4:2], {2{$urandom}}};
          beat += lane_in_valid;
        end
        @(negedge clk);
        lane_in_valid = 1'b0;
        lane_in_start = 1'b0;
        repeat (100) @(negedge clk);
      end
      begin
        repeat (200) @(negedge clk);
        coef_in_valid = 1'b1;
        coef_in_tag = {3'd1, 3'd5, 1'b0};
        repeat (4) @(negedge clk);
        coef_in_valid = 1'b0;
        repeat (101) @(negedge clk);
        sum_in_valid = 1'b1;
        repeat (4) @(negedge clk);
        sum_in_valid = 1'b0;
        repeat (50) @(negedge clk);
        for (int cycle = 0; cycle < 16; cycle++) begin
          llr_in_valid = cycle % 4 == 1;
          @(negedge clk);
        end
        llr_in_valid = 1'b0;
      end
    join
  endtask

  initial begin
    int failed;
    int missing;
    int known;

    for (int index = 0; index < CONTROLS; index++) begin
      high[index] = 0;
      for (int stage = 0; stage < PHASES; stage++) begin
        unknown[stage][index] = 0;
        first_unknown[stage][index] = -1;
      end
    end
    for (int stage = 0; stage < PHASES; stage++) begin
      samples[stage] = 0;
      ring_words[stage] = 0;
    end

    // both resets from the start, for the lengths that the cluster's minimum reset lengths give a partition
    fork
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_reset_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        reset_in_n = 1'b1;
      end
    join
    checking = 1'b1;
    traffic();

    // each reset alone, with the other domain running
    phase = 1;
    @(negedge clk);
    reset_in_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset_in_n = 1'b1;
    traffic();

    phase = 2;
    @(negedge ring_clk);
    ring_reset_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_reset_n = 1'b1;
    traffic();

    failed = 0;
    missing = 0;
    known = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s high in %0d cycles, unknown in %0d, %0d and %0d", control_name(index), high[index],
               unknown[0][index], unknown[1][index], unknown[2][index]);
      known += unknown[0][index] + unknown[1][index] + unknown[2][index] == 0;
    end
    for (int stage = 0; stage < PHASES; stage++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[stage][index] != 0) begin
          $display("FAIL %s: unknown in %0d of %0d cycles after %s, first in cycle %0d", control_name(index),
                   unknown[stage][index], samples[stage], phase_name(stage), first_unknown[stage][index]);
          failed++;
        end
      end
      if (ring_words[stage] != 2) begin
        $display("FAIL ring: %0d words came back for one access after %s", ring_words[stage], phase_name(stage));
        missing++;
      end
    end
    $display("RESULT %s %0d of %0d control outputs known in all %0d, %0d and %0d cycles after %s, %s and %s, %0d %s",
             failed || missing ? "FAIL" : "PASS", known, CONTROLS, samples[0], samples[1], samples[2], phase_name(0),
             phase_name(1), phase_name(2), ring_words[0] + ring_words[1] + ring_words[2], "ring words back");
    $finish;
  end

endmodule
