module coefficient_memory_1_1_tb;

  localparam int CLK_PERIOD = 889;
  localparam logic [2:0] PARTITION = 3'd5;
  localparam int LATE_READ = 24;
  localparam int RING_WAIT_LIMIT = 38;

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
  logic         request_valid = 1'b0;
  logic [2:0]   request_pair = '0;
  logic         request_parity = 1'b0;
  logic         late_request = 1'b0;
  logic [2:0]   late_pair = '0;
  logic         late_valid;
  logic [15:0]  row_busy;
  logic         read_en;
  logic [5:0]   read_row;
  logic [255:0] read_data;
  logic         start;
  logic [2:0]   pair;
  logic [255:0] coefficients;
  logic [127:0] priors;
  logic         coef_written;
  logic [5:0]   coef_written_row;
  logic         mem_request = 1'b0;
  logic         mem_write = 1'b0;
  logic [5:0]   mem_row = '0;
  logic [255:0] mem_wdata = '0;
  logic         mem_done;
  logic [255:0] mem_rdata;
  logic         bist_active = 1'b0;

  coefficient_fetch u_fetch (
    .clk            (clk),
    .reset          (reset),
    .request_valid  (request_valid),
    .request_pair   (request_pair),
    .request_parity (request_parity),
    .read_enable    (read_en),
    .read_row       (read_row),
    .read_data      (read_data),
    .start          (start),
    .pair           (pair),
    .coefficients   (coefficients),
    .priors         (priors),
    .late_request   (late_request),
    .late_pair      (late_pair),
    .late_valid     (late_valid),
    .row_busy       (row_busy)
  );

  coefficient_memory u_dut (
    .clk              (clk),
    .reset            (reset),
    .partition_id     (PARTITION),
    .coef_valid       (coef_valid),
    .coef_tag         (coef_tag),
    .coef_data        (coef_data),
    .read_en          (read_en),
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
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (6'd0),
    .bist_wdata       ('0)
  );

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // vectors: pair k of vector n is n mod 8, so that vectors of one pair come at least 32 cycles
  // apart as the rotation gives them. The reading parity changes only while no vector is in flight.
  localparam int VECTORS = 40000;

  int           vector_start [VECTORS];
  logic [2:0]   vector_pair [VECTORS];
  logic         vector_parity [VECTORS];
  logic [255:0] vector_first_data [VECTORS];
  int           vector_w_read [VECTORS];
  int           vector_late_read [VECTORS];
  bit           first_read_cycle [int];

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
  int           read_vector = -1;
  bit           read_is_late = 1'b0;
  logic         expect_written = 1'b0;
  logic [5:0]   expected_written_row;
  int           expect_done_at = -1;
  logic         expect_rdata = 1'b0;
  logic [255:0] expected_rdata;
  int           wait_histogram [8];
  int           coefficient_writes = 0;
  int           ring_accesses = 0;
  int           ring_wait_max = 0;
  int           held_writes = 0;
  int           held_wait_max = 0;
  int           request_cycle = 0;
  bit           model_enable = 1'b0;
  int           model_busy [16];
  bit           ring_was_held = 1'b0;
  int           ring_held_by = -1;
  int           late_queue [$];
  int           late_waiting = -1;
  int           late_waits [3];
  int           vectors_done = 0;
  int           next_w_vector = 0;
  int           late_vector_next = 0;

  initial begin
    for (int r = 0; r < 16; r++) begin
      model_busy[r] = -1;
    end
  end

  always @(posedge clk) begin
    logic reading;
    logic model_read;
    logic [5:0] model_read_row;
    int late_vector;
    cycle++;

    // results of the last edge
    if (expect_read) begin
      check(read_data == expected_read, $sformatf("read data at cycle %0d", cycle));
      if (read_vector >= 0 && !read_is_late) begin
        vector_first_data[read_vector] = read_data;
      end else if (read_vector >= 0) begin
        check(read_data == vector_first_data[read_vector], $sformatf("vector %0d: second read differs from the first", read_vector));
        check(late_valid, "late_valid with the data of a second read");
        vectors_done++;
      end
    end else if (model_enable) begin
      check(!late_valid, $sformatf("late_valid without a second read at cycle %0d", cycle));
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
    read_vector = -1;

    if (model_enable && !reset) begin
      // reads: the fetch's, from the schedule of the vectors, with the second read asked for in
      // phase 24 as the detector does
      if (late_request) begin
        late_queue.push_back(late_vector_next);
        late_vector_next++;
        late_waiting = 0;
      end
      model_read = 1'b0;
      late_vector = -1;
      if (request_valid) begin
        model_read = 1'b1;
        model_read_row = {3'b010, request_pair};
      end else if (first_read_cycle.exists(cycle - 1) && !first_read_cycle.exists(cycle - 2)) begin
        model_read = 1'b1;
        read_vector = next_w_vector;
        model_read_row = {2'b00, vector_pair[read_vector], vector_parity[read_vector]};
        read_is_late = 1'b0;
        vector_w_read[read_vector] = cycle;
        check(model_busy[model_read_row[3:0]] < 0, "W read of a row still between two reads");
        model_busy[model_read_row[3:0]] = read_vector;
        next_w_vector++;
      end
      if (late_waiting >= 0 && !model_read) begin
        late_vector = late_queue.pop_front();
        late_waits[late_waiting]++;
        late_waiting = -1;
        model_read = 1'b1;
        read_vector = late_vector;
        read_is_late = 1'b1;
        model_read_row = {2'b00, vector_pair[late_vector], vector_parity[late_vector]};
        vector_late_read[late_vector] = cycle;
        model_busy[model_read_row[3:0]] = -1;
      end else if (late_waiting >= 0) begin
        late_waiting++;
        check(late_waiting <= 2, "second read waits at most two cycles");
      end

      check(read_en == model_read, $sformatf("read_en at cycle %0d", cycle));
      if (model_read) begin
        check(read_row == model_read_row, $sformatf("read_row %0d, expected %0d at cycle %0d", read_row, model_read_row, cycle));
      end

      // the port
      reading = model_read;
      if (reading) begin
        expect_read = 1'b1;
        expected_read = shadow[model_read_row];
        if (read_vector < 0) begin
          read_vector = -1;
        end
      end else if (model_pending) begin
        check(model_busy[model_row] < 0, "coefficient write to a row between two reads");
        shadow[model_row] = model_packet;
        model_pending = 1'b0;
        expect_written = !bist_active;
        expected_written_row = {2'b00, model_row};
        wait_histogram[cycle - last_beat_cycle]++;
        coefficient_writes++;
      end else if (mem_request && !ring_served && !bist_active) begin
        if (mem_write && mem_row < 16 && model_busy[mem_row[3:0]] >= 0) begin
          if (!ring_was_held) begin
            ring_held_by = model_busy[mem_row[3:0]];
          end
          ring_was_held = 1'b1;
        end else begin
          ring_served = 1'b1;
          ring_accesses++;
          if (cycle - request_cycle > ring_wait_max) begin
            ring_wait_max = cycle - request_cycle;
          end
          if (ring_was_held) begin
            held_writes++;
            if (cycle - request_cycle > held_wait_max) begin
              held_wait_max = cycle - request_cycle;
            end
            // the next vector of the pair has not read its W row yet
            check(ring_held_by + 8 >= next_w_vector, $sformatf("held ring write after the W read of vector %0d", ring_held_by + 8));
          end
          ring_was_held = 1'b0;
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
      end else if (mem_request && !ring_served && mem_write && mem_row < 16 && model_busy[mem_row[3:0]] >= 0 && !ring_was_held) begin
        ring_was_held = 1'b1;
        ring_held_by = model_busy[mem_row[3:0]];
      end
      if (!mem_request) begin
        ring_served = 1'b0;
        ring_was_held = 1'b0;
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
  int vector_count = 0;
  int next_packet = 0;
  int packet_beat = 0;
  logic [6:0] packet_tag;
  logic reading_parity = 1'b0;
  bit vectors_enable = 1'b0;
  logic ring_enable = 1'b1;
  logic packets_enable = 1'b1;
  int late_index = 0;

  always @(negedge clk) begin
    if (!reset) begin
      // first reads two cycles before each start, second read requests in phase 24
      request_valid = 1'b0;
      late_request = 1'b0;
      if (vectors_enable && cycle + 1 == next_vector && vector_count < VECTORS) begin
        request_valid = 1'b1;
        request_pair = 3'(vector_count % 8);
        request_parity = reading_parity;
        vector_start[vector_count] = cycle + 3;
        vector_pair[vector_count] = request_pair;
        vector_parity[vector_count] = reading_parity;
        first_read_cycle[cycle + 1] = 1'b1;
        first_read_cycle[cycle + 2] = 1'b1;
        vector_count++;
        case (read_gap_mode)
          0: next_vector = next_vector + 4;
          1: next_vector = next_vector + 4 + $urandom_range(3);
          2: next_vector = next_vector + 4 + (($urandom_range(9) == 0) ? $urandom_range(60) : 0);
          default: next_vector = next_vector + 4 + $urandom_range(12);
        endcase
      end else if (cycle + 1 > next_vector) begin
        next_vector = cycle + 5;
      end
      if (late_index < vector_count && cycle + 1 == vector_start[late_index] + LATE_READ) begin
        late_request = 1'b1;
        late_pair = vector_pair[late_index];
        late_index++;
      end else if (late_waiting >= 0) begin
        late_pair = vector_pair[late_index - 1];
      end

      // coefficient packets, at least 16 cycles apart, to rows that no vector reads
      coef_valid = 1'b0;
      if (packet_beat > 0) begin
        coef_valid = 1'b1;
        coef_tag = packet_tag;
        coef_data = {$urandom, $urandom};
        packet_beat = (packet_beat + 1) % 4;
      end else if (cycle + 1 >= next_packet && packets_enable) begin
        packet_tag = {($urandom_range(1) == 0) ? PARTITION : 3'($urandom_range(7)), 3'($urandom_range(7)), !reading_parity};
        coef_valid = 1'b1;
        coef_tag = packet_tag;
        coef_data = {$urandom, $urandom};
        packet_beat = 1;
        next_packet = cycle + 1 + 16 + $urandom_range(40);
      end

      // ring access, held until done as the register block does; half of them go to a W row
      // that a vector has just read
      if (ring_enable) begin
        if (mem_request && mem_done) begin
          mem_request = 1'b0;
        end else if (!mem_request && $urandom_range(30) == 0) begin
          mem_request = 1'b1;
          mem_write = $urandom_range(3) != 0;
          if ($urandom_range(1) == 0 && vector_count > 0) begin
            mem_row = {2'b00, vector_pair[vector_count - 1], vector_parity[vector_count - 1]};
          end else begin
            mem_row = 6'($urandom_range(63));
          end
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
    next_vector = cycle + 4;
    vectors_enable = 1'b1;
    ring_enable = 1'b1;
    packets_enable = 1'b1;

    // each gap mode with both reading parities; the parity changes with the stream stopped
    for (int mode = 0; mode < 8; mode++) begin
      read_gap_mode = mode % 4;
      repeat (10000) @(posedge clk);
      vectors_enable = 1'b0;
      repeat (40) @(posedge clk);
      reading_parity = !reading_parity;
      repeat (20) @(posedge clk);
      @(negedge clk);
      next_vector = cycle + 4;
      vectors_enable = 1'b1;
    end
    vectors_enable = 1'b0;
    repeat (40) @(posedge clk);

    $display("coefficient writes %0d, ring accesses %0d, longest ring wait %0d cycles", coefficient_writes, ring_accesses, ring_wait_max);
    $display("ring writes held behind a second read %0d, longest wait of those %0d cycles", held_writes, held_wait_max);
    $display("vectors %0d, both reads compared %0d, second reads after 0, 1 and 2 cycles of wait: %0d, %0d, %0d", vector_count, vectors_done, late_waits[0], late_waits[1], late_waits[2]);
    check(held_writes > 100 && late_waits[1] > 0 && late_waits[2] > 0 && vectors_done == vector_count, "second reads and held ring writes exercised");
    check(ring_wait_max <= RING_WAIT_LIMIT, "ring wait bound");

    // ring access waits while the memories are under test
    @(negedge clk);
    while (mem_request) begin
      @(negedge clk);
    end
    ring_enable = 1'b0;
    packets_enable = 1'b0;
    repeat (80) @(negedge clk);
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
    // a second read can follow the two first reads, so a write can wait one cycle longer than in
    // release 1.0
    check(wait_histogram[0] == 0 && wait_histogram[4] != 0 && wait_histogram[5] == 0 && wait_histogram[6] == 0 && wait_histogram[7] == 0, "coefficient write waits at most four cycles");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("coefficient_memory_1_1_tb failed");
    end
    $finish;
  end

endmodule
