`timescale 1ns/1ps

module reset_race_tb;

  demapper_cluster_tb bench ();

  localparam int HISTORY = 4096;

  bit drop_reset_beat = 1'b0;
  int dropped_beats = 0;
  int edge_resets = 0;
  realtime clk_edge_time = -1.0;

  string dump_file;

  initial begin
    drop_reset_beat = $test$plusargs("drop_reset_beat");
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, bench);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.u_core_reset_sync);
      $dumpvars(1, bench.dut.u_ring_reset_sync);
      $dumpvars(1, bench.dut.u_head);
      $dumpvars(1, bench.dut.u_registers);
      $dumpvars(1, bench.dut.u_registers.u_node);
      $dumpvars(1, bench.dut.u_registers.u_ring_reset_sync);
      $dumpvars(1, bench.dut.u_registers.u_loading_sync);
      $dumpvars(1, bench.dut.gen_partition[0].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[1].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[2].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[3].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[4].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[5].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[6].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[7].u_partition.u_registers);
      $dumpvars(1, bench.dut.gen_partition[3].u_partition);
      $dumpvars(1, bench.dut.gen_partition[4].u_partition);
    end
  end

  always @(posedge bench.clk)
    clk_edge_time = $realtime;

  // rst_n: the spine's reset register and the stream bookkeeping just after the edge.
  // with +drop_reset_beat, a beat that the stream driver sent on the reset's own clk edge is taken back out of the
  // expected stream, as the bench records it when its reset task runs before the driver
  always @(negedge bench.rst_n) begin
    realtime fall_time;
    bit on_edge;
    string place;
    int beat;
    fall_time = $realtime;
    #0.1;
    on_edge = fall_time == clk_edge_time;
    if (on_edge)
      edge_resets++;
    place = on_edge ? "on a clk edge" : "between clk edges";
    beat = on_edge ? bench.present_beat[bench.history_start % HISTORY] : -1;
    $display("rst_n falls at %0.3f ns %s, test_mode %b: spine reset %b, beat recorded at the reset's own label %0d",
             fall_time, place, bench.test_mode, bench.dut.u_head.reset, beat);
    if (drop_reset_beat && on_edge && beat >= 0) begin
      bench.present_beat[bench.history_start % HISTORY] = -1;
      dropped_beats++;
    end
  end

  // ring_rst_n: the first stage of the top's clk-side synchronizer just after the edge
  always @(negedge bench.ring_rst_n) begin
    realtime fall_time;
    bit on_edge;
    string place;
    fall_time = $realtime;
    #0.1;
    on_edge = fall_time == clk_edge_time;
    if (on_edge)
      edge_resets++;
    place = on_edge ? "on a clk edge" : "between clk edges";
    $display("ring_rst_n falls at %0.3f ns %s, test_mode %b: clk-side synchronizer stage 0 %b",
             fall_time, place, bench.test_mode,
             bench.dut.u_registers.u_ring_reset_sync.stage[0]);
  end

  final
    $display("resets on a clk edge: %0d, beats taken out of the expected stream: %0d", edge_resets, dropped_beats);

endmodule
