// the locked cluster bench under a monitor that reads it through hierarchical names and drives nothing
module schedule_monitor;

  localparam int PARTITIONS = 8;

  demapper_cluster_tb bench ();

  wire clk = bench.clk;

  // beats at the head, counted from the alignment
  wire head_reset = bench.dut.u_head.reset;
  wire head_valid = bench.dut.u_head.lane_valid;
  wire head_start = bench.dut.u_head.lane_start;
  int beat_count = -1;
  int beat_of_cycle [int];

  always @(posedge clk) begin
    if (head_reset === 1'b1) begin
      if (beat_count >= 0)
        $display("schedule: reset cycle=%0d", bench.cycle);
      beat_count = -1;
    end else if (head_valid === 1'b1) begin
      if (head_start === 1'b1) begin
        beat_count = 0;
        $display("schedule: align t=%0d", bench.cycle - 1);
      end else if (beat_count >= 0) begin
        beat_count++;
      end
      // the beat was on eq_data in the cycle before the head's input register
      beat_of_cycle[bench.cycle - 1] = beat_count;
    end
  end

  // sums at the matrix pipeline
  wire       matrix_start = bench.dut.u_matrix.start;
  wire       matrix_reset = bench.dut.u_matrix.reset;
  wire [6:0] matrix_tag = bench.dut.u_matrix.beat_tag;

  always @(posedge clk) begin
    if (matrix_start === 1'b1 && matrix_reset === 1'b0)
      $display("schedule: sum tag=%0d arrival=%0d", matrix_tag, bench.cycle);
  end

  // closes, packets and writes of each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_partition
    wire       reset = bench.dut.gen_partition[p].u_partition.reset;
    wire [2:0] hop = bench.dut.gen_partition[p].u_partition.u_schedule.hop;
    wire       window_valid = bench.dut.gen_partition[p].u_partition.u_schedule.window_valid;
    wire       window_close = bench.dut.gen_partition[p].u_partition.u_schedule.window_close;
    wire [2:0] window_pair = bench.dut.gen_partition[p].u_partition.u_schedule.window_pair;
    wire       window_parity = bench.dut.gen_partition[p].u_partition.u_schedule.window_parity;
    wire       watch_armed = bench.dut.gen_partition[p].u_partition.u_schedule.watch_armed;
    wire       watch_written = bench.dut.gen_partition[p].u_partition.u_schedule.watch_written;
    wire [5:0] watch_row = bench.dut.gen_partition[p].u_partition.u_schedule.watch_row;
    wire [6:0] watch_elapsed = bench.dut.gen_partition[p].u_partition.u_schedule.watch_elapsed;
    wire [6:0] watch_limit = bench.dut.gen_partition[p].u_partition.u_schedule.watch_limit;
    wire       capture = bench.dut.gen_partition[p].u_partition.u_coefficient.capture;
    wire [1:0] capture_beat = bench.dut.gen_partition[p].u_partition.u_coefficient.beat;
    wire [6:0] packet_tag = bench.dut.gen_partition[p].u_partition.coef_out_tag;
    wire       coef_write = bench.dut.gen_partition[p].u_partition.u_coefficient.coef_write;
    wire [3:0] pending_row = bench.dut.gen_partition[p].u_partition.u_coefficient.pending_row;

    always @(posedge clk) begin
      int lane_cycle;
      int beat;

      // the close is seen two cycles after its vector reached the lane register
      if (window_valid === 1'b1 && window_close === 1'b1 && reset === 1'b0) begin
        lane_cycle = bench.cycle - 2;
        beat = beat_of_cycle.exists(lane_cycle - 1 - hop) ? beat_of_cycle[lane_cycle - 1 - hop] : -1;
        $display("schedule: close partition=%0d hop=%0d pair=%0d parity=%0d beat=%0d t=%0d T=%0d", p, hop,
                 window_pair, window_parity, beat, lane_cycle - 1 - hop, lane_cycle);
      end

      if (capture === 1'b1 && capture_beat == 2'd0)
        $display("schedule: packet partition=%0d row=%0d first=%0d", p, packet_tag[3:0], bench.cycle);

      if (coef_write === 1'b1 && reset === 1'b0)
        $display("schedule: write partition=%0d row=%0d cycle=%0d", p, pending_row, bench.cycle);

      // the watch's count when the write's report comes, one cycle after the write
      if (watch_armed === 1'b1 && watch_written === 1'b1)
        $display("schedule: written partition=%0d row=%0d elapsed=%0d limit=%0d", p, watch_row, watch_elapsed,
                 watch_limit);
    end
  end

endmodule
