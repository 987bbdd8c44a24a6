module coefficient_memory_tb;

  localparam int CLK_PERIOD = 889;
  localparam logic [2:0] PARTITION = 3'd5;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  logic         reset = 1'b1;
  logic         coef_valid = 1'b0;
  logic [6:0]   coef_tag = '0;
  logic [63:0]  coef_data = '0;
  logic         read_en = 1'b0;
  logic [5:0]   read_row = '0;
  logic [255:0] read_data;
  logic         coef_written;
  logic [5:0]   coef_written_row;
  logic         mem_request = 1'b0;
  logic         mem_write = 1'b0;
  logic [5:0]   mem_row = '0;
  logic [255:0] mem_wdata = '0;
  logic         mem_done;
  logic [255:0] mem_rdata;
  logic         bist_active = 1'b0;

  coefficient_memory u_dut (
    .clk              (clk),
    .reset            (reset),
    .partition_id     (PARTITION),
    .coef_valid       (coef_valid),
    .coef_tag         (coef_tag),
    .coef_data        (coef_data),
    .read_en          (read_en),
    .read_row         (read_row),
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
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (6'd0),
    .bist_wdata       ('0)
  );

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // reference of the port's use, from the arbitration rules
  logic [255:0] shadow [64];
  logic [255:0] model_packet;
  logic [3:0]   model_row;
  logic         model_pending = 1'b0;
  int           model_beat = 0;
  int           last_beat_cycle = 0;
  int           cycle = 0;
  logic         ring_served = 1'b0;
  logic         expect_read = 1'b0;
  logic [255:0] expected_read;
  logic         expect_written = 1'b0;
  logic [5:0]   expected_written_row;
  int           expect_done_at = -1;
  logic         expect_rdata = 1'b0;
  logic [255:0] expected_rdata;
  int           wait_histogram [8];
  int           coefficient_writes = 0;
  int           ring_accesses = 0;
  int           ring_wait_max = 0;
  int           request_cycle = 0;
  bit           model_enable = 1'b0;

  always @(posedge clk) begin
    cycle++;

    // results of the last edge
    if (expect_read) begin
      check(read_data == expected_read, $sformatf("read data at cycle %0d", cycle));
    end
    if (model_enable) begin
      check(coef_written == expect_written, $sformatf("coef_written at cycle %0d", cycle));
      if (expect_written) begin
        check(coef_written_row == expected_written_row, "coef_written_row");
      end
      check(mem_done == (expect_done_at == cycle), $sformatf("mem_done at cycle %0d", cycle));
      if (mem_done && expect_rdata) begin
        check(mem_rdata == expected_rdata, "ring read data");
      end
    end

    expect_read = 1'b0;
    expect_written = 1'b0;

    if (model_enable && !reset) begin
      // the port
      if (read_en) begin
        expect_read = 1'b1;
        expected_read = shadow[read_row];
      end else if (model_pending) begin
        shadow[model_row] = model_packet;
        model_pending = 1'b0;
        expect_written = !bist_active;
        expected_written_row = {2'b00, model_row};
        wait_histogram[cycle - last_beat_cycle]++;
        coefficient_writes++;
      end else if (mem_request && !ring_served && !bist_active) begin
        ring_served = 1'b1;
        ring_accesses++;
        if (cycle - request_cycle > ring_wait_max) begin
          ring_wait_max = cycle - request_cycle;
        end
        if (mem_write) begin
          shadow[mem_row] = mem_wdata;
          expect_done_at = cycle + 1;
          expect_rdata = 1'b0;
        end else begin
          expected_rdata = shadow[mem_row];
          expect_done_at = cycle + 2;
          expect_rdata = 1'b1;
        end
      end
      if (!mem_request) begin
        ring_served = 1'b0;
      end

      // packets
      if (coef_valid && coef_tag[6:4] == PARTITION) begin
        model_packet = {coef_data, model_packet[255:64]};
        model_beat++;
        if (model_beat == 4) begin
          model_beat = 0;
          model_pending = 1'b1;
          model_row = coef_tag[3:0];
          last_beat_cycle = cycle;
        end
      end else begin
        model_beat = 0;
      end
    end
  end

  // stimulus, driven between edges
  int read_gap_mode = 0;
  int next_vector = 0;
  int next_packet = 0;
  int packet_beat = 0;
  logic [6:0] packet_tag;
  int stimulus_cycle = 0;
  logic bist_phase = 1'b0;
  logic ring_enable = 1'b1;
  logic packets_enable = 1'b1;

  always @(negedge clk) begin
    if (!reset) begin
      stimulus_cycle++;

      // reads: W row then prior row, vectors at least four cycles apart
      read_en = 1'b0;
      if (stimulus_cycle == next_vector && !bist_phase) begin
        read_en = 1'b1;
        read_row = 6'($urandom_range(63));
      end else if (stimulus_cycle == next_vector + 1 && !bist_phase) begin
        read_en = 1'b1;
        read_row = 6'(16 + $urandom_range(7));
        case (read_gap_mode)
          0: next_vector = next_vector + 4;
          1: next_vector = next_vector + 4 + $urandom_range(3);
          2: next_vector = next_vector + 4 + (($urandom_range(9) == 0) ? $urandom_range(60) : 0);
          default: next_vector = next_vector + 4 + $urandom_range(12);
        endcase
      end else if (stimulus_cycle > next_vector + 1) begin
        next_vector = stimulus_cycle + 4;
      end

      // coefficient packets, at least 16 cycles apart
      coef_valid = 1'b0;
      if (packet_beat > 0) begin
        coef_valid = 1'b1;
        coef_tag = packet_tag;
        coef_data = {$urandom, $urandom};
        packet_beat = (packet_beat + 1) % 4;
      end else if (stimulus_cycle >= next_packet && packets_enable) begin
        packet_tag = {($urandom_range(1) == 0) ? PARTITION : 3'($urandom_range(7)), 4'($urandom_range(15))};
        coef_valid = 1'b1;
        coef_tag = packet_tag;
        coef_data = {$urandom, $urandom};
        packet_beat = 1;
        next_packet = stimulus_cycle + 16 + $urandom_range(40);
      end

      // ring access, held until done as the register block does
      if (ring_enable) begin
        if (mem_request && mem_done) begin
          mem_request = 1'b0;
        end else if (!mem_request && $urandom_range(30) == 0) begin
          mem_request = 1'b1;
          mem_write = $urandom_range(1) == 1;
          mem_row = 6'($urandom_range(63));
          mem_wdata = random_word();
          request_cycle = cycle + 1;
        end
      end
    end
  end

  int ring_before;

  initial begin
    for (int r = 0; r < 64; r++) begin
      shadow[r] = 'x;
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    model_enable = 1'b1;

    // fill every row through the ring so that the shadow is known
    ring_enable = 1'b0;
    packets_enable = 1'b0;
    bist_phase = 1'b1;
    repeat (4) @(negedge clk);
    for (int r = 0; r < 64; r++) begin
      mem_request = 1'b1;
      mem_write = 1'b1;
      mem_row = 6'(r);
      mem_wdata = random_word();
      request_cycle = cycle + 1;
      do begin
        @(negedge clk);
      end while (!mem_done);
      mem_request = 1'b0;
      @(negedge clk);
    end
    bist_phase = 1'b0;
    next_vector = stimulus_cycle + 3;
    ring_enable = 1'b1;
    packets_enable = 1'b1;

    for (int mode = 0; mode < 4; mode++) begin
      read_gap_mode = mode;
      repeat (20000) @(posedge clk);
    end

    $display("coefficient writes %0d, ring accesses %0d, longest ring wait %0d cycles", coefficient_writes, ring_accesses, ring_wait_max);

    // ring access waits while the memories are under test
    @(negedge clk);
    while (mem_request) begin
      @(negedge clk);
    end
    ring_enable = 1'b0;
    packets_enable = 1'b0;
    repeat (80) @(negedge clk);
    bist_phase = 1'b1;
    bist_active = 1'b1;
    ring_before = ring_accesses;
    mem_request = 1'b1;
    mem_write = 1'b0;
    mem_row = 6'd7;
    request_cycle = cycle + 1;
    repeat (50) @(negedge clk);
    check(ring_accesses == ring_before && mem_request, "no ring access while the memories are under test");
    bist_active = 1'b0;
    repeat (2) @(negedge clk);
    check(mem_done && ring_accesses == ring_before + 1, "ring access after the test ends");
    mem_request = 1'b0;
    repeat (3) @(negedge clk);
    model_enable = 1'b0;

    for (int w = 0; w < 8; w++) begin
      if (wait_histogram[w] != 0) begin
        $display("coefficient write %0d cycles after the last beat: %0d", w, wait_histogram[w]);
      end
    end
    check(wait_histogram[0] == 0 && wait_histogram[4] == 0 && wait_histogram[5] == 0 && wait_histogram[6] == 0 && wait_histogram[7] == 0, "coefficient write waits at most three cycles");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("coefficient_memory_tb failed");
    end
    $finish;
  end

endmodule
