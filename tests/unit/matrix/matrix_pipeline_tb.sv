module matrix_pipeline_tb;

  localparam int LATENCY = 47;
  localparam int INTERVAL = 16;
  localparam int MAX_PACKETS = 20000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [15:0] loading = 16'd96;
  logic sum_west_valid = 1'b0;
  logic [6:0] sum_west_tag = '0;
  logic [79:0] sum_west_data = '0;
  logic sum_east_valid = 1'b0;
  logic [6:0] sum_east_tag = '0;
  logic [79:0] sum_east_data = '0;
  logic coef_west_valid;
  logic [6:0] coef_west_tag;
  logic [63:0] coef_west_data;
  logic coef_east_valid;
  logic [6:0] coef_east_tag;
  logic [63:0] coef_east_data;
  logic overrun;

  matrix_pipeline dut (
    .clk            (clk),
    .reset          (reset),
    .loading        (loading),
    .sum_west_valid (sum_west_valid),
    .sum_west_tag   (sum_west_tag),
    .sum_west_data  (sum_west_data),
    .sum_east_valid (sum_east_valid),
    .sum_east_tag   (sum_east_tag),
    .sum_east_data  (sum_east_data),
    .coef_west_valid(coef_west_valid),
    .coef_west_tag  (coef_west_tag),
    .coef_west_data (coef_west_data),
    .coef_east_valid(coef_east_valid),
    .coef_east_tag  (coef_east_tag),
    .coef_east_data (coef_east_data),
    .overrun        (overrun)
  );

  always #1 clk = ~clk;

  logic [611:0] vectors [MAX_PACKETS];
  int packet_count;
  longint cycle = 0;
  int errors = 0;
  int overruns = 0;
  int received = 0;
  logic checking = 1'b1;

  // index and start cycle of every packet in flight
  int next_index = 0;
  int input_beat = 0;
  int pending_index [$];
  longint pending_start [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (reset) begin
      input_beat <= 0;
      pending_index.delete();
      pending_start.delete();
    end else if (sum_west_valid || sum_east_valid) begin
      if (input_beat == 0) begin
        pending_index.push_back(next_index);
        pending_start.push_back(cycle);
      end
      input_beat <= (input_beat + 1) % 4;
    end
  end

  task automatic send(input int index);
    logic [611:0] vector;
    logic bus;
    logic [6:0] tag;
    logic [319:0] word;
    vector = vectors[index];
    bus = vector[600];
    tag = vector[598:592];
    word = vector[575:256];
    next_index = index;
    loading = vector[591:576];
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      sum_west_valid = !bus;
      sum_east_valid = bus;
      sum_west_tag = bus ? 7'h00 : tag;
      sum_east_tag = bus ? tag : 7'h00;
      sum_west_data = bus ? 80'h0 : word[80*beat +: 80];
      sum_east_data = bus ? word[80*beat +: 80] : 80'h0;
    end
    @(negedge clk);
    sum_west_valid = 1'b0;
    sum_east_valid = 1'b0;
  endtask

  // coefficient packets
  logic [255:0] row;
  int beat_index = 0;
  longint first_beat_cycle;
  logic [6:0] packet_tag;
  logic packet_bus;

  task automatic check();
    logic [611:0] vector;
    int index;
    longint start;
    if (pending_index.size() == 0) begin
      errors++;
      $display("coefficient packet without a sum at cycle %0d", cycle);
      return;
    end
    index = pending_index.pop_front();
    start = pending_start.pop_front();
    if (!checking) begin
      return;
    end
    vector = vectors[index];
    if (row !== vector[255:0]) begin
      errors++;
      if (errors < 10) begin
        $display("packet %0d row %h expected %h", index, row, vector[255:0]);
      end
    end
    if (packet_tag !== vector[598:592] || packet_bus !== vector[600]) begin
      errors++;
      $display("packet %0d tag %h bus %0d expected %h %0d", index, packet_tag, packet_bus, vector[598:592], vector[600]);
    end
    if (first_beat_cycle - start != LATENCY) begin
      errors++;
      $display("packet %0d latency %0d", index, first_beat_cycle - start);
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      beat_index = 0;
    end else if (coef_west_valid || coef_east_valid) begin
      if (coef_west_valid && coef_east_valid) begin
        errors++;
        $display("both coefficient buses valid at cycle %0d", cycle);
      end
      if (beat_index == 0) begin
        first_beat_cycle = cycle;
        packet_tag = coef_west_valid ? coef_west_tag : coef_east_tag;
        packet_bus = coef_east_valid;
      end
      row[64*beat_index +: 64] = coef_west_valid ? coef_west_data : coef_east_data;
      if ((coef_west_valid ? coef_west_tag : coef_east_tag) != packet_tag || coef_east_valid != packet_bus) begin
        errors++;
        $display("tag or bus changed inside a packet at cycle %0d", cycle);
      end
      beat_index++;
      if (beat_index == 4) begin
        beat_index = 0;
        received++;
        check();
      end
    end else if (beat_index != 0) begin
      errors++;
      $display("coefficient packet broken after %0d beats at cycle %0d", beat_index, cycle);
      beat_index = 0;
    end
    if (!reset && overrun) begin
      overruns++;
    end
  end

  initial begin
    int received_before;
    if (!$value$plusargs("packets=%d", packet_count)) begin
      packet_count = 0;
    end
    $readmemh("vectors.hex", vectors, 0, packet_count - 1);
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // packets at their recorded intervals
    for (int i = 0; i < packet_count; i++) begin
      if (i > 0) begin
        repeat (int'(vectors[i][611:604]) - 5) @(negedge clk);
      end
      send(i);
    end
    repeat (LATENCY + 8) @(posedge clk);
    if (received != packet_count) begin
      errors++;
      $display("received %0d of %0d packets", received, packet_count);
    end
    if (overruns != 0) begin
      errors++;
      $display("overrun at legal intervals");
    end

    // a packet inside the interval is flagged
    checking = 1'b0;
    send(0);
    repeat (INTERVAL - 6) @(negedge clk);
    send(1);
    repeat (LATENCY + 8) @(posedge clk);
    if (overruns != 1) begin
      errors++;
      $display("overrun count %0d for one early packet", overruns);
    end
    checking = 1'b1;

    // reset in the middle of a packet's computation, then a packet in the first cycle after it
    received_before = received;
    send(2);
    repeat (20) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    send(3);
    repeat (LATENCY + 8) @(posedge clk);
    if (received != received_before + 1) begin
      errors++;
      $display("%0d packets after a reset, expected 1", received - received_before);
    end

    $display("matrix pipeline: %0d packets, %0d errors", packet_count, errors);
    if (errors != 0) begin
      $error("matrix pipeline results differ from the model");
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
