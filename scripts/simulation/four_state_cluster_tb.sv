`timescale 1ns/100fs

module four_state_cluster_tb;

  localparam real CLK_NS = 0.8889;
  localparam real RING_NS = 5.0;
  localparam real TCK_NS = 20.0;
  localparam real RST_NS = 120.0;
  localparam real RING_RST_NS = 40.0;
  localparam real TRST_NS = 20.0;
  localparam int BEATS = 1000;
  localparam int CONTROLS = 4;
  localparam int PHASES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic eq_valid = 1'b0;
  logic [139:0] eq_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic llr_valid;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic tdo;
  logic tdo_en;
  logic [CONTROLS-1:0] control;
  int unknown [PHASES][CONTROLS];
  int first_unknown [PHASES][CONTROLS];
  int high [CONTROLS];
  int samples [PHASES];
  int ring_words [PHASES];
  int phase = 0;
  logic checking = 1'b0;

  demapper_cluster dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .eq_valid            (eq_valid),
    .eq_data             (eq_data),
    .llr_valid           (llr_valid),
    .llr_data            (),
    .llr_tag             (),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .tck                 (tck),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .trst_n              (trst_n),
    .idcode_manufacturer (11'h5A3),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            ()
  );

  // llr_data, llr_tag and ring_out_data are qualified by their valid bits and scan_out by scan_en, so they may stay
  // unknown, while TDO is defined in every TAP state
  assign control = {tdo, tdo_en, ring_out_valid, llr_valid};

  function automatic string control_name(input int index);
    case (index)
      0: return "llr_valid";
      1: return "ring_out_valid";
      2: return "tdo_en";
      default: return "tdo";
    endcase
  endfunction

  function automatic string phase_name(input int index);
    case (index)
      0: return "all three resets";
      1: return "rst_n alone";
      2: return "ring_rst_n alone";
      default: return "trst_n alone";
    endcase
  endfunction

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // every output is read in the middle of each clk cycle from the first release on, in the resets that follow too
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

  task automatic tap_clock(input logic mode);
    #(TCK_NS / 4);
    tms = mode;
    tdi = $urandom;
    #(TCK_NS / 4);
    tck = 1'b1;
    #(TCK_NS / 2);
    tck = 1'b0;
  endtask

  task automatic ring_access(input logic [15:0] command);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // the stream, two ring reads and two TAP shifts at once
  task automatic traffic();
    int beat;
    fork
      // the stream from an aligning beat, eight cycles after the reset, with gaps
      begin
        repeat (8) @(negedge clk);
        beat = 0;
        for (int cycle = 0; cycle < BEATS; cycle++) begin
          @(negedge clk);
          eq_valid = cycle % 5 != 4;
          eq_data[69:0] = {1'b0, beat[1:0], beat[4:2], {2{$urandom}}};
          eq_data[139:70] = {1'b1, beat[1:0], beat[4:2], {2{$urandom}}};
          beat += eq_valid;
        end
        @(negedge clk);
        eq_valid = 1'b0;
        repeat (100) @(negedge clk);
      end

      // the top node's ID and partition 6's STATUS, from the fourth ring_clk cycle after the reset
      begin
        repeat (3) @(negedge ring_clk);
        ring_access({4'd8, 1'b0, 1'b0, 10'h000});
        repeat (4) @(negedge ring_clk);
        ring_access({4'd6, 1'b0, 1'b0, 10'h000});
      end

      // IDCODE shifted out, then an instruction shift, back to Run-Test/Idle and on to Test-Logic-Reset
      begin
        tap_clock(1'b0);
        tap_clock(1'b1);
        tap_clock(1'b0);
        tap_clock(1'b0);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          tap_clock(bit_index == 31);
        end
        tap_clock(1'b1);
        tap_clock(1'b1);
        tap_clock(1'b1);
        tap_clock(1'b0);
        tap_clock(1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          tap_clock(bit_index == 3);
        end
        tap_clock(1'b1);
        tap_clock(1'b0);
        repeat (5) tap_clock(1'b1);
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

    // all three resets from the start, each released after its minimum length; asserted here rather than where they
    // are declared, so that the asynchronous resets see a falling edge
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      #(TRST_NS) trst_n = 1'b1;
      #(RING_RST_NS) ring_rst_n = 1'b1;
      #(RST_NS) rst_n = 1'b1;
    join
    checking = 1'b1;
    traffic();

    // each reset alone for its minimum length, with the other domains running
    phase = 1;
    rst_n = 1'b0;
    #(RST_NS) rst_n = 1'b1;
    traffic();

    phase = 2;
    ring_rst_n = 1'b0;
    #(RING_RST_NS) ring_rst_n = 1'b1;
    traffic();

    // TMS is high from the end of the last shift, as IEEE 1149.1 requires while trst_n rises
    phase = 3;
    trst_n = 1'b0;
    #(TRST_NS) trst_n = 1'b1;
    traffic();

    failed = 0;
    missing = 0;
    known = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s high in %0d cycles, unknown in %0d, %0d, %0d and %0d", control_name(index), high[index],
               unknown[0][index], unknown[1][index], unknown[2][index], unknown[3][index]);
      known += unknown[0][index] + unknown[1][index] + unknown[2][index] + unknown[3][index] == 0;
    end
    for (int stage = 0; stage < PHASES; stage++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[stage][index] != 0) begin
          $display("FAIL %s: unknown in %0d of %0d cycles after %s, first in cycle %0d", control_name(index),
                   unknown[stage][index], samples[stage], phase_name(stage), first_unknown[stage][index]);
          failed++;
        end
      end
      if (ring_words[stage] != 4) begin
        $display("FAIL ring: %0d words came back for two accesses after %s", ring_words[stage], phase_name(stage));
        missing++;
      end
    end
    $display("RESULT %s %0d of %0d control outputs known in all %0d, %0d, %0d and %0d cycles after %s, %s, %s and %s, %0d %s",
             failed || missing ? "FAIL" : "PASS", known, CONTROLS, samples[0], samples[1], samples[2], samples[3],
             phase_name(0), phase_name(1), phase_name(2), phase_name(3),
             ring_words[0] + ring_words[1] + ring_words[2] + ring_words[3], "ring words back");
    $finish;
  end

endmodule
