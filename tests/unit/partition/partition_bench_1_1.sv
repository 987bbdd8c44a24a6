module partition_bench_1_1 #(
  parameter int ID = 0,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic ring_clk,
  output logic finished,
  output int   errors
);

  localparam int LANE = ID / 4;
  localparam int SLOT = ID % 4;
  localparam int HOP = (ID < 4) ? 4 - ID : ID - 3;
  localparam int DELAY = 2 * (4 - HOP);
  localparam int LATE_LIMIT = 95 - HOP;

  // ports
  logic         lane_in_valid;
  logic         lane_in_start;
  logic [69:0]  lane_in_data;
  logic         lane_out_valid;
  logic         lane_out_start;
  logic [69:0]  lane_out_data;
  logic         reset_in_n;
  logic         reset_out_n;
  logic         llr_in_valid;
  logic [5:0]   llr_in_tag;
  logic [119:0] llr_in_data;
  logic         llr_out_valid;
  logic [5:0]   llr_out_tag;
  logic [119:0] llr_out_data;
  logic         sum_in_valid;
  logic [6:0]   sum_in_tag;
  logic [79:0]  sum_in_data;
  logic         sum_out_valid;
  logic [6:0]   sum_out_tag;
  logic [79:0]  sum_out_data;
  logic         coef_in_valid;
  logic [6:0]   coef_in_tag;
  logic [63:0]  coef_in_data;
  logic         coef_out_valid;
  logic [6:0]   coef_out_tag;
  logic [63:0]  coef_out_data;
  logic         ring_reset_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_out;
  logic         bist_run;
  logic         bist_done;
  logic [9:0]   bist_fail;

  demapper_partition dut (
    .lane_in_valid  (lane_in_valid),
    .lane_in_start  (lane_in_start),
    .lane_in_data   (lane_in_data),
    .lane_out_valid (lane_out_valid),
    .lane_out_start (lane_out_start),
    .lane_out_data  (lane_out_data),
    .reset_in_n     (reset_in_n),
    .reset_out_n    (reset_out_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_tag     (llr_in_tag),
    .llr_in_data    (llr_in_data),
    .llr_out_valid  (llr_out_valid),
    .llr_out_tag    (llr_out_tag),
    .llr_out_data   (llr_out_data),
    .sum_in_valid   (sum_in_valid),
    .sum_in_tag     (sum_in_tag),
    .sum_in_data    (sum_in_data),
    .sum_out_valid  (sum_out_valid),
    .sum_out_tag    (sum_out_tag),
    .sum_out_data   (sum_out_data),
    .coef_in_valid  (coef_in_valid),
    .coef_in_tag    (coef_in_tag),
    .coef_in_data   (coef_in_data),
    .coef_out_valid (coef_out_valid),
    .coef_out_tag   (coef_out_tag),
    .coef_out_data  (coef_out_data),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .partition_id   (3'(ID))
  );

  // cycle count, advanced at every rising edge
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("partition %0d cycle %0d: %s", ID, cycle, what);
    end
  endfunction

  // reference
  function automatic int close_offset(int pair);
    return 12 * pair + ID + ID / 2;
  endfunction

  function automatic int window_of(int index, int pair);
    int offset = close_offset(pair);
    if (index <= offset) begin
      return 0;
    end
    return (index - offset - 1) / 96 + 1;
  endfunction

  function automatic logic [255:0] w_row(int pair, int window);
    logic [255:0] word;
    for (int t = 0; t < 16; t++) begin
      word[16 * t +: 16] = 16'(window * 97 + pair * 13 + t * 7 + ID * 1024);
    end
    return word;
  endfunction

  function automatic logic [255:0] prior_row(int pair);
    logic [255:0] word;
    for (int t = 0; t < 32; t++) begin
      word[8 * t +: 8] = 8'(pair * 31 + t * 5 + ID);
    end
    return word;
  endfunction

  function automatic logic [319:0] outer_product(logic [63:0] vector);
    logic [319:0] terms;
    int ei [4];
    int eq [4];
    int value;
    for (int s = 0; s < 4; s++) begin
      ei[s] = int'(vector[16 * s +: 5]) - 16;
      eq[s] = int'(vector[16 * s + 8 +: 5]) - 16;
    end
    for (int s = 0; s < 4; s++) begin
      value = ei[s] * ei[s] + eq[s] * eq[s];
      terms[20 * s +: 20] = 20'(value);
    end
    for (int s = 1; s < 4; s++) begin
      for (int t = 0; t < s; t++) begin
        value = ei[s] * ei[t] + eq[s] * eq[t];
        terms[20 * (4 + s * (s - 1) + 2 * t) +: 20] = 20'(value);
        value = eq[s] * ei[t] - ei[s] * eq[t];
        terms[20 * (5 + s * (s - 1) + 2 * t) +: 20] = 20'(value);
      end
    end
    return terms;
  endfunction

  function automatic logic [319:0] add_terms(logic [319:0] a, logic [319:0] b);
    logic [319:0] sum;
    for (int t = 0; t < 16; t++) begin
      sum[20 * t +: 20] = a[20 * t +: 20] + b[20 * t +: 20];
    end
    return sum;
  endfunction

  // expected events, keyed by cycle
  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
    logic [63:0] data;
  } buffer_access_t;

  typedef struct packed {
    logic [4:0] macros;
    logic check;
    logic [5:0] row;
    logic [319:0] data;
  } covariance_write_t;

  typedef struct packed {
    logic [6:0] tag;
    logic [79:0] data;
  } sum_beat_t;

  typedef struct packed {
    logic [63:0] vector;
    logic [255:0] coefficients;
    logic [127:0] priors;
    logic [5:0] tag;
  } start_t;

  typedef struct packed {
    logic [5:0] tag;
    logic [119:0] data;
  } llr_t;

  bit                expect_take [longint];
  bit                expect_tag_error [longint];
  buffer_access_t    expect_buffer_read [longint];
  buffer_access_t    expect_buffer_write [longint];
  logic [5:0]        expect_covariance_read [longint];
  covariance_write_t expect_covariance_write [longint];
  sum_beat_t         expect_sum [longint];
  logic [5:0]        expect_coefficient_read [longint];
  start_t            expect_start [longint];
  llr_t              expect_llr [longint];
  bit                expect_late [longint];

  // model state
  longint       close_arrival [logic [3:0]];
  int           close_window [logic [3:0]];
  logic [63:0]  history [8][128];
  logic [319:0] window_sum [8];
  int           beat;
  bit           running;

  int count_takes;
  int count_dropped;
  longint last_update = -100;
  longint last_take = -100;
  int count_skipped;
  bit dead_row [64];
  int count_sums;
  int count_starts;
  int count_llrs;
  int count_late;
  int late_since_reset;
  int count_in_time;
  int count_tag_errors;
  int detector_latency;
  int lane_to_llr;
  longint first_start;

  // a beat enters the lane register in cycle arrival
  function automatic void model_beat(longint arrival, logic [5:0] tag, logic [63:0] vector);
    int slot = beat % 32;
    int index = beat / 32;
    int pair = slot / 4;
    int offset = close_offset(pair);
    int window = window_of(index, pair);
    int old_index = index - 128;
    logic [7:0] address = {1'(pair), 7'(index)};
    logic [5:0] row = {2'b00, 1'(window), 3'(pair)};
    bit first_update;

    beat++;
    if (slot % 4 != SLOT) begin
      return;
    end
    count_takes++;
    expect_take[arrival] = 1;
    if (tag != 6'({3'(ID), 3'(pair)})) begin
      expect_tag_error[arrival + 2] = 1;
    end

    // a vector two cycles after the one before reads nothing
    if (arrival - last_take != 2) begin
      expect_buffer_read[arrival + 1] = '{bank: 2'(pair / 2), address: address, data: 64'd0};
    end else begin
      count_skipped++;
    end
    last_take = arrival;
    expect_buffer_write[arrival + 2] = '{bank: 2'(pair / 2), address: address, data: vector};

    // an update that comes less than four cycles after the last one taken
    // is dropped, and its row holds no defined sum until its next first update
    first_update = index == 0 || index == offset + 1 + 96 * (window - 1);
    if (arrival - last_update < 4) begin
      dead_row[row] = 1'b1;
      count_dropped++;
    end else begin
      last_update = arrival;
      if (first_update) begin
        window_sum[pair] = outer_product(vector);
        dead_row[row] = 1'b0;
      end else begin
        window_sum[pair] = add_terms(window_sum[pair], outer_product(vector));
        expect_covariance_read[arrival + 2] = row;
      end
      for (int m = 0; m < 5; m++) begin
        longint write_cycle = arrival + 4 + ((m < 3) ? m : 3);
        covariance_write_t write;
        write = expect_covariance_write.exists(write_cycle) ? expect_covariance_write[write_cycle]
                                                            : '{macros: 5'd0, check: !dead_row[row], row: row, data: 320'd0};
        write.macros[m] = 1'b1;
        write.data[64 * m +: 64] = window_sum[pair][64 * m +: 64];
        expect_covariance_write[write_cycle] = write;
      end
    end

    if (index == offset + 96 * window && window >= 1) begin
      for (int b = 0; b < 4; b++) begin
        expect_sum[arrival + 5 + b] = '{tag: {3'(ID), 3'(pair), 1'(window)}, data: window_sum[pair][80 * b +: 80]};
      end
      close_arrival[{3'(pair), 1'(window)}] = arrival;
      close_window[{3'(pair), 1'(window)}] = window;
    end

    if (old_index >= 96) begin
      expect_coefficient_read[arrival + 2] = {3'b010, 3'(pair)};
      expect_coefficient_read[arrival + 3] = {2'b00, 3'(pair), 1'(window_of(old_index, pair))};
      expect_start[arrival + 4] = '{vector: history[pair][old_index % 128],
                                    coefficients: w_row(pair, window_of(old_index, pair)),
                                    priors: prior_row(pair)[127:0],
                                    tag: {3'(ID), 3'(pair)}};
    end
    history[pair][index % 128] = vector;
  endfunction

  // stimulus
  bit    corrupt_tags;
  bit    foreign_traffic;
  int    bubble_percent;

  task automatic send_beat(logic start, logic corrupt);
    logic [63:0] vector;
    logic [5:0]  tag;
    int slot = beat % 32;
    vector = {$urandom(), $urandom()};
    tag = {3'(4 * LANE + slot % 4), 3'(slot / 4)};
    if (corrupt) begin
      tag = tag ^ 6'(1 + $urandom_range(0, 62));
    end
    @(negedge clk);
    lane_in_valid = 1'b1;
    lane_in_start = start;
    lane_in_data = {tag, vector};
    model_beat(cycle + 1, tag, vector);
  endtask

  task automatic send_idle();
    @(negedge clk);
    lane_in_valid = 1'b0;
    lane_in_start = 1'b0;
    lane_in_data = {$urandom(), $urandom(), $urandom()};
  endtask

  task automatic send_unaligned();
    @(negedge clk);
    lane_in_valid = 1'b1;
    lane_in_start = 1'b0;
    lane_in_data = {$urandom(), $urandom(), $urandom()};
  endtask

  task automatic run_stream(int beats);
    for (int n = 0; n < beats; n++) begin
      while ($urandom_range(0, 99) < bubble_percent) begin
        send_idle();
      end
      send_beat(1'b0, corrupt_tags && $urandom_range(0, 199) == 0);
    end
  endtask

  // ring access
  task automatic ring_access(logic write, logic [9:0] address, logic [15:0] data, output logic [15:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'(ID), write, 1'b0, address};
    @(negedge ring_clk);
    if (!ring_out_valid || !ring_out_data[10]) begin
      fail("ring command not acknowledged");
    end
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    result = ring_out_data;
  endtask

  task automatic load_row(logic [5:0] row, logic [255:0] word);
    logic [15:0] result;
    ring_access(1'b1, 10'h001, 16'(row), result);
    for (int i = 0; i < 16; i++) begin
      ring_access(1'b1, 10'(16 + i), word[16 * i +: 16], result);
    end
    ring_access(1'b1, 10'h002, 16'd1, result);
    do begin
      ring_access(1'b0, 10'h002, 16'd0, result);
    end while (result[0]);
  endtask

  // coefficient return
  // each sum packet is answered with the W row of its window after
  // return_delay cycles from its last beat, or around the deadline in the sweep
  int  return_delay;
  int  sweep;
  bit  sweeping;

  initial begin
    coef_in_valid = 1'b0;
    coef_in_tag = 7'd0;
    coef_in_data = 64'd0;
    forever begin
      @(negedge clk);
      if (sum_out_valid && sum_out_tag[6:4] == 3'(ID)) begin
        automatic logic [6:0] tag = sum_out_tag;
        automatic int pair = int'(sum_out_tag[3:1]);
        automatic int window = close_window[tag[3:0]];
        automatic int delay = return_delay;
        repeat (3) @(negedge clk);
        if (sweeping) begin
          delay = LATE_LIMIT - 13 + (sweep % 7) - 3;
          sweep++;
        end
        repeat (delay) @(negedge clk);
        for (int b = 0; b < 4; b++) begin
          coef_in_valid = 1'b1;
          coef_in_tag = tag;
          coef_in_data = w_row(pair, window)[64 * b +: 64];
          if (b < 3) begin
            @(negedge clk);
          end
        end
        @(negedge clk);
        coef_in_valid = 1'b0;
      end else if (foreign_traffic && $urandom_range(0, 299) == 0) begin
        automatic logic [6:0] tag = {3'(ID + 1 + $urandom_range(0, 6)), 4'($urandom())};
        for (int b = 0; b < 4; b++) begin
          coef_in_valid = 1'b1;
          coef_in_tag = tag;
          coef_in_data = {$urandom(), $urandom()};
          @(negedge clk);
        end
        coef_in_valid = 1'b0;
      end
    end
  end

  // foreign beats on the inward buses pass through unchanged
  llr_t      expect_pass_llr [longint];
  sum_beat_t expect_pass_sum [longint];

  initial begin
    llr_in_valid = 1'b0;
    llr_in_tag = 6'd0;
    llr_in_data = 120'd0;
    sum_in_valid = 1'b0;
    sum_in_tag = 7'd0;
    sum_in_data = 80'd0;
    forever begin
      @(negedge clk);
      llr_in_valid = 1'b0;
      sum_in_valid = 1'b0;
      llr_in_tag = 6'($urandom());
      llr_in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      sum_in_tag = {3'(ID + 1 + $urandom_range(0, 6)), 4'($urandom())};
      sum_in_data = {$urandom(), $urandom(), $urandom()};
      if (foreign_traffic && $urandom_range(0, 3) == 0) begin
        llr_in_valid = 1'b1;
        expect_pass_llr[cycle + 1] = '{tag: llr_in_tag, data: llr_in_data};
      end
      if (foreign_traffic && $urandom_range(0, 3) == 0) begin
        sum_in_valid = 1'b1;
        expect_pass_sum[cycle + 1] = '{tag: sum_in_tag, data: sum_in_data};
      end
    end
  end

  // checks, in the middle of every cycle
  logic [69:0] lane_previous;
  logic        lane_valid_previous;
  logic        lane_start_previous;
  logic [71:0] coef_previous;
  logic        reset_previous;

  always @(posedge clk) begin
    lane_previous <= lane_in_data;
    lane_valid_previous <= lane_in_valid & reset_in_n;
    lane_start_previous <= lane_in_start & reset_in_n;
    coef_previous <= {coef_in_valid & reset_in_n, coef_in_tag, coef_in_data};
    reset_previous <= reset_in_n;
  end

  always @(negedge clk) begin
    if (running) begin
      check_cycle();
    end
  end

  function automatic void check_cycle();
    // outward buses
    if (lane_out_valid !== lane_valid_previous || lane_out_start !== lane_start_previous || (lane_valid_previous && lane_out_data !== lane_previous)) begin
      fail("lane register");
    end
    if (scan_out !== 8'd0) begin
      fail("scan outputs");
    end
    if (coef_out_valid !== coef_previous[71] || (coef_previous[71] && {coef_out_tag, coef_out_data} !== coef_previous[70:0])) begin
      fail("coefficient bus register");
    end
    if (reset_out_n !== reset_previous) begin
      fail("reset register");
    end

    // slot selection and tag check
    if (dut.slot_take !== expect_take.exists(cycle)) begin
      fail($sformatf("slot take %b, expected %b", dut.slot_take, expect_take.exists(cycle)));
    end
    expect_take.delete(cycle);
    if (dut.tag_error_set !== expect_tag_error.exists(cycle)) begin
      fail("tag error");
    end
    if (dut.tag_error_set) begin
      count_tag_errors++;
    end
    expect_tag_error.delete(cycle);

    // window buffer, read then write at one address
    if (expect_buffer_read.exists(cycle)) begin
      buffer_access_t access = expect_buffer_read[cycle];
      if (dut.u_window.bank_enable !== 4'(1 << access.bank) || dut.u_window.write_valid !== 1'b0 || dut.u_window.address !== access.address) begin
        fail($sformatf("window read bank %0d address %0d: enable %b address %0d", access.bank, access.address, dut.u_window.bank_enable, dut.u_window.address));
      end
      expect_buffer_read.delete(cycle);
    end else if (expect_buffer_write.exists(cycle)) begin
      buffer_access_t access = expect_buffer_write[cycle];
      if (dut.u_window.bank_enable !== 4'(1 << access.bank) || dut.u_window.write_valid !== 1'b1 || dut.u_window.address !== access.address || dut.u_window.new_vector !== access.data) begin
        fail($sformatf("window write bank %0d address %0d", access.bank, access.address));
      end
      expect_buffer_write.delete(cycle);
    end else if (dut.u_window.bank_enable !== 4'd0) begin
      fail("window buffer access out of turn");
    end

    // covariance read-modify-write
    if (expect_covariance_read.exists(cycle)) begin
      if (dut.u_covariance.read_valid !== 1'b1 || dut.u_covariance.read_row !== expect_covariance_read[cycle]) begin
        fail("covariance read");
      end
      expect_covariance_read.delete(cycle);
    end else if (dut.u_covariance.read_valid !== 1'b0) begin
      fail("covariance read out of turn");
    end
    if (expect_covariance_write.exists(cycle)) begin
      covariance_write_t write = expect_covariance_write[cycle];
      if (dut.u_covariance.write_valid !== write.macros || dut.u_covariance.write_row !== write.row) begin
        fail($sformatf("covariance write row %0d: macros %b, expected %b", write.row, dut.u_covariance.write_valid, write.macros));
      end
      for (int m = 0; m < 5; m++) begin
        if (write.check && write.macros[m] && dut.u_covariance.write_word[64 * m +: 64] !== write.data[64 * m +: 64]) begin
          fail($sformatf("covariance write row %0d macro %0d", write.row, m));
        end
      end
      expect_covariance_write.delete(cycle);
    end else if (dut.u_covariance.write_valid !== 5'd0) begin
      fail("covariance write out of turn");
    end

    // sum packets
    if (expect_sum.exists(cycle)) begin
      sum_beat_t sum = expect_sum[cycle];
      if (sum_out_valid !== 1'b1 || sum_out_tag !== sum.tag || sum_out_data !== sum.data) begin
        fail($sformatf("sum beat: valid %b tag %h, expected tag %h", sum_out_valid, sum_out_tag, sum.tag));
      end
      count_sums++;
      expect_sum.delete(cycle);
    end else if (expect_pass_sum.exists(cycle)) begin
      sum_beat_t sum = expect_pass_sum[cycle];
      if (sum_out_valid !== 1'b1 || sum_out_tag !== sum.tag || sum_out_data !== sum.data) begin
        fail("sum bus pass-through");
      end
    end else if (sum_out_valid !== 1'b0) begin
      fail("sum beat out of turn");
    end
    expect_pass_sum.delete(cycle);

    // coefficient reads
    if (expect_coefficient_read.exists(cycle)) begin
      if (dut.read_enable !== 1'b1 || dut.read_row !== expect_coefficient_read[cycle]) begin
        fail($sformatf("coefficient read row %0d, expected %0d", dut.read_row, expect_coefficient_read[cycle]));
      end
      expect_coefficient_read.delete(cycle);
    end else if (dut.read_enable !== 1'b0) begin
      fail("coefficient read out of turn");
    end

    // detector start
    if (expect_start.exists(cycle)) begin
      start_t start = expect_start[cycle];
      if (dut.detector_start !== 1'b1) begin
        fail("detector not started");
      end else begin
        if (dut.old_vector !== start.vector) fail("detector vector");
        if (dut.detector_coefficients !== start.coefficients) fail("detector W row");
        if (dut.detector_priors !== start.priors) fail("detector priors");
        if ({dut.partition_id, dut.detector_pair} !== start.tag) fail("detector tag");
      end
      if (count_starts == 0) begin
        first_start = cycle;
      end
      count_starts++;
      expect_start.delete(cycle);
    end else if (dut.detector_start !== 1'b0) begin
      fail("detector start out of turn");
    end

    // detector results through the equalizing delay
    if (dut.result_valid === 1'b1) begin
      expect_llr[cycle + DELAY + 1] = '{tag: dut.result_tag, data: dut.result_llr};
      if (detector_latency == 0) begin
        detector_latency = int'(cycle - first_start);
      end
    end
    if (expect_llr.exists(cycle)) begin
      llr_t llr = expect_llr[cycle];
      if (llr_out_valid !== 1'b1 || llr_out_tag !== llr.tag || llr_out_data !== llr.data) begin
        fail("llr output");
      end
      count_llrs++;
      expect_llr.delete(cycle);
    end else if (expect_pass_llr.exists(cycle)) begin
      llr_t llr = expect_pass_llr[cycle];
      if (llr_out_valid !== 1'b1 || llr_out_tag !== llr.tag || llr_out_data !== llr.data) begin
        fail("llr bus pass-through");
      end
    end else if (llr_out_valid !== 1'b0) begin
      fail("llr output out of turn");
    end
    expect_pass_llr.delete(cycle);

    // coefficient write against the close
    if (dut.u_coefficient.u_sram.macro_ce === 1'b1 && dut.u_coefficient.u_sram.macro_we === 1'b1 && dut.bist_mode === 1'b0) begin
      logic [3:0] row = dut.u_coefficient.u_sram.macro_addr[3:0];
      if (dut.u_coefficient.u_sram.macro_addr[5:4] == 2'b00 && close_arrival.exists(row) && cycle - close_arrival[row] <= LATE_LIMIT) begin
        count_in_time++;
        close_arrival.delete(row);
      end
    end
    foreach (close_arrival[row]) begin
      if (cycle - close_arrival[row] == LATE_LIMIT + 1) begin
        expect_late[cycle + 1] = 1;
        count_late++;
        late_since_reset++;
        close_arrival.delete(row);
      end
    end
    if (dut.late_error_set !== expect_late.exists(cycle)) begin
      fail("late coefficient flag");
    end
    expect_late.delete(cycle);
  endfunction

  // sequence
  task automatic wait_quiet(int cycles);
    repeat (cycles) begin
      send_idle();
    end
  endtask

  task automatic restart();
    beat = 0;
    send_beat(1'b1, 1'b0);
  endtask

  logic [15:0] status;

  function automatic void clear_expectations();
    expect_take.delete();
    expect_tag_error.delete();
    expect_buffer_read.delete();
    expect_buffer_write.delete();
    expect_covariance_read.delete();
    expect_covariance_write.delete();
    expect_sum.delete();
    expect_coefficient_read.delete();
    expect_start.delete();
    expect_llr.delete();
    expect_late.delete();
    expect_pass_llr.delete();
    expect_pass_sum.delete();
    close_arrival.delete();
    late_since_reset = 0;
    last_update = -100;
    last_take = -100;
  endfunction

  initial begin
    void'($urandom(SEED));
    lane_in_valid = 1'b0;
    lane_in_start = 1'b0;
    lane_in_data = 70'd0;
    reset_in_n = 1'b0;
    ring_reset_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    bist_run = 1'b0;
    corrupt_tags = 1'b0;
    foreign_traffic = 1'b0;
    bubble_percent = 0;
    return_delay = 40;
    sweeping = 1'b0;
    sweep = 0;
    beat = 0;
    running = 1'b0;

    repeat (4) @(negedge ring_clk);
    ring_reset_n = 1'b1;
    repeat (10) @(negedge clk);
    reset_in_n = 1'b1;
    repeat (10) @(negedge clk);

    // priors over the ring
    for (int pair = 0; pair < 8; pair++) begin
      load_row(6'(16 + pair), prior_row(pair));
    end

    // nothing is taken before the first marker
    running = 1'b1;
    repeat (40) begin
      send_unaligned();
    end
    wait_quiet(5);

    // stream from the alignment
    foreign_traffic = 1'b1;
    corrupt_tags = 1'b1;
    bubble_percent = 20;
    restart();
    run_stream(32 * 90);
    foreign_traffic = 1'b0;
    run_stream(32 * 150 + 13);

    // a second marker restarts the count
    corrupt_tags = 1'b0;
    bubble_percent = 0;
    restart();
    run_stream(32 * 320 + 11);

    // reset in mid-stream, then a start in the first cycle after it
    running = 1'b0;
    @(negedge clk);
    reset_in_n = 1'b0;
    lane_in_valid = 1'b0;
    lane_in_start = 1'b0;
    wait_quiet(12);
    clear_expectations();
    @(negedge clk);
    running = 1'b1;
    reset_in_n = 1'b1;
    beat = 0;
    lane_in_valid = 1'b1;
    lane_in_start = 1'b1;
    lane_in_data = {6'(32 * LANE), $urandom(), $urandom()};
    model_beat(cycle + 1, lane_in_data[69:64], lane_in_data[63:0]);
    corrupt_tags = 1'b1;
    bubble_percent = 35;
    run_stream(32 * 100);
    // the monitor's own assertion is expected to fire in the sweep
    $assertoff(0, dut.u_schedule);
    sweeping = 1'b1;
    run_stream(32 * 140);
    sweeping = 1'b0;
    wait_quiet(300);
    $asserton(0, dut.u_schedule);
    wait_quiet(300);

    // every expected event has been seen
    if (expect_take.size() + expect_tag_error.size() + expect_buffer_read.size() + expect_buffer_write.size()
        + expect_covariance_read.size() + expect_covariance_write.size() + expect_sum.size()
        + expect_coefficient_read.size() + expect_start.size() + expect_llr.size() + expect_late.size()
        + close_arrival.size() != 0) begin
      fail("expected events left over");
    end

    // slot stays empty in the memory test
    bist_run = 1'b1;
    wait_quiet(4);
    running = 1'b0;
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          @(negedge clk);
          lane_in_valid = 1'b1;
          lane_in_start = 1'b0;
          if (dut.slot_take !== 1'b0 || llr_out_valid !== 1'b0 || dut.u_window.bank_enable !== 4'd0) begin
            fail("activity during memory test");
          end
        end
        lane_in_valid = 1'b0;
      end
    join
    wait (bist_done === 1'b1);
    if (bist_fail !== 10'd0) begin
      fail($sformatf("memory test flags %b", bist_fail));
    end
    bist_run = 1'b0;

    // sticky status over the ring
    ring_access(1'b0, 10'h000, 16'd0, status);
    if (status[0] !== 1'b1 || status[1] !== (late_since_reset > 0) || status[6:4] !== 3'(ID)) begin
      fail($sformatf("status %h", status));
    end

    lane_to_llr = 6 + detector_latency + DELAY;
    $display("partition %0d: %0d vectors taken, %0d tag errors, %0d sum beats, %0d detector starts, %0d llr vectors",
             ID, count_takes, count_tag_errors, count_sums, count_starts, count_llrs);
    $display("partition %0d: coefficient writes %0d in time, %0d late; detector latency %0d, lane_in to llr_out %0d cycles",
             ID, count_in_time, count_late, detector_latency, lane_to_llr);
    $display("partition %0d: %0d covariance updates dropped and %0d window reads skipped after a new marker", ID, count_dropped, count_skipped);
    finished = 1'b1;
  end

endmodule
