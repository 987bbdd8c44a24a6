`timescale 1ns/1ps

module demapper_cluster_directed_tb;

  // eq_data beat to its LLR beat
  localparam int LATENCY_CYCLES = 85;

  localparam int PARTITIONS = 8;
  localparam int PAIRS = 8;
  localparam int ROTATION_BEATS = 32;
  localparam int WINDOW_VECTORS = 96;
  localparam int BUFFER_VECTORS = 128;
  localparam int FIRST_OUTPUT_BEAT = 7168;
  localparam int STREAM_BEATS = 9216;
  localparam int HISTORY = 4096;
  localparam int DEFAULT_LOADING = 96;
  localparam int ALTERNATE_LOADING = 3000;
  localparam int LOW_SNR_LOADING = 12000;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 120.0;
  localparam real RING_RESET_NS = 40.0;
  localparam real TAP_RESET_NS = 20.0;

  // the first beat after rst_n rises is not taken before the synchronizer releases the head
  localparam int RESET_RELEASE_CYCLES = 8;
  // the requirement bounds a window's close to its coefficient write at 96 cycles
  localparam int COEFFICIENT_WRITE_CYCLES = 96;

  // ring registers
  localparam int TOP_NODE = 8;
  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] MEM_ROW = 10'h001;
  localparam logic [9:0] MEM_CMD = 10'h002;
  localparam logic [9:0] MEM_WDATA = 10'h010;
  localparam logic [9:0] MEM_RDATA = 10'h020;
  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_LOADING = 10'h001;
  localparam logic [9:0] TOP_STATUS = 10'h002;
  localparam logic [15:0] TOP_ID_VALUE = 16'h0D31;
  localparam int PRIOR_ROW = 16;
  localparam int SPARE_ROW = 40;

  // TAP
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_UNLISTED = 4'b0110;
  localparam logic [3:0] IDCODE_VERSION = 4'h1;
  localparam logic [15:0] IDCODE_PART = 16'h5D31;
  localparam int BIST_STATUS_BITS = 88;
  localparam int BIST_CYCLES = 2566;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         eq_valid = 1'b0;
  logic [139:0] eq_data = '0;
  logic         llr_valid;
  logic [239:0] llr_data;
  logic [11:0]  llr_tag;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         trst_n = 1'b0;
  logic [10:0]  idcode_manufacturer = 11'h2A5;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  demapper_cluster dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .eq_valid            (eq_valid),
    .eq_data             (eq_data),
    .llr_valid           (llr_valid),
    .llr_data            (llr_data),
    .llr_tag             (llr_tag),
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
    .idcode_manufacturer (idcode_manufacturer),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // TAP model
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;
  tap_state_t tap_state = TLR;
  bit tap_known = 1'b0;
  bit tap_abort = 1'b0;

  // run control
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  int reported_errors = 0;
  real clk_period_ns = 0.8889;
  int watchdog_cycles = 200000;
  logic [31:0] random_state = 32'h1234_5678;

  task automatic fail(input string message);
    error_count++;
    if (reported_errors < 40) begin
      reported_errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  bit tck_running = 1'b1;
  initial begin
    #3.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // edge times, to place a ring word at a known clk cycle and phase
  real clk_edge_ns = 0.0;
  real clk_step_ns = 0.0;
  real ring_edge_ns = 0.0;

  always @(posedge clk) begin
    clk_step_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
  end

  always @(posedge ring_clk)
    ring_edge_ns = $realtime;

  // stimulus and expected data
  logic [139:0] shaped_stream [STREAM_BEATS];
  logic [139:0] noiseless_stream [STREAM_BEATS];
  logic [251:0] expected_default [STREAM_BEATS];
  logic [251:0] expected_alternate [STREAM_BEATS];
  logic [127:0] priors [PARTITIONS * PAIRS];
  logic [255:0] coefficients [2 * PARTITIONS * PAIRS * 3];
  bit noiseless = 1'b0;
  bit low_snr = 1'b0;

  // corner cases of the run corner_rows, one pair of every partition
  localparam int CORNER_VECTORS = 512;
  localparam int CORNER_WINDOWS = 4;
  logic [63:0] corner_vectors [PARTITIONS * CORNER_VECTORS];
  logic [119:0] corner_llr [PARTITIONS * CORNER_VECTORS];
  logic [255:0] corner_rows [PARTITIONS * CORNER_WINDOWS];
  logic [127:0] corner_priors [PARTITIONS];
  bit corner_run = 1'b0;
  int corner_lanes = 0;
  int corner_skipped = 0;
  int corner_unclamped = 0;
  int corner_margin = 1 << 30;

  function automatic int corner_pair(input int partition);
    return partition;
  endfunction

  task automatic load_corner_cases();
    $readmemh("tests/cases/release_1_2/corner_vectors.hex", corner_vectors);
    $readmemh("tests/cases/release_1_2/corner_llr.hex", corner_llr);
    $readmemh("tests/cases/release_1_2/corner_rows.hex", corner_rows);
    $readmemh("tests/cases/release_1_2/corner_priors.hex", corner_priors);
    if ($isunknown(corner_vectors[PARTITIONS * CORNER_VECTORS - 1]) || $isunknown(corner_llr[PARTITIONS * CORNER_VECTORS - 1])
        || $isunknown(corner_rows[PARTITIONS * CORNER_WINDOWS - 1]) || $isunknown(corner_priors[PARTITIONS - 1]))
      fail("corner cases missing or unreadable in tests/cases/release_1_2");
  endtask

  // the loading at which expected_default was generated
  int case_loading = DEFAULT_LOADING;

  function automatic bit has_alternate();
    return !noiseless && !low_snr;
  endfunction

  task automatic load_cases();
    if (noiseless) begin
      $readmemh("tests/cases/noiseless_stream.hex", noiseless_stream);
      $readmemh("tests/cases/noiseless_llr_loading96.hex", expected_default);
    end else if (low_snr) begin
      $readmemh("tests/cases/low_snr_stream.hex", shaped_stream);
      $readmemh("tests/cases/low_snr_llr_loading12000.hex", expected_default);
    end else begin
      $readmemh("tests/cases/shaped_stream.hex", shaped_stream);
      $readmemh("tests/cases/shaped_llr_loading96.hex", expected_default);
      $readmemh("tests/cases/shaped_llr_loading3000.hex", expected_alternate);
      $readmemh("tests/cases/shaped_coefficients.hex", coefficients);
    end
    if (low_snr)
      $readmemh("tests/cases/low_snr_priors.hex", priors);
    else
      $readmemh("tests/cases/priors.hex", priors);

    // a missing file only warns, so look at the last entries
    if ((noiseless ? noiseless_stream[STREAM_BEATS - 1][139:134] : shaped_stream[STREAM_BEATS - 1][139:134]) !== slot_tag(31, 1)
        || expected_default[STREAM_BEATS - 1][251:240] !== {slot_tag(31, 1), slot_tag(31, 0)}
        || (has_alternate() && expected_alternate[STREAM_BEATS - 1][251:240] !== {slot_tag(31, 1), slot_tag(31, 0)})
        || (has_alternate() && $isunknown(coefficients[2 * PARTITIONS * PAIRS * 3 - 1]))
        || priors[PARTITIONS * PAIRS - 1] === '0 || $isunknown(priors[PARTITIONS * PAIRS - 1]))
      fail("test cases missing or unreadable in tests/cases");
  endtask

  // window schedule
  function automatic int close_offset(input int partition, input int pair);
    return 12 * pair + partition + partition / 2;
  endfunction

  function automatic int window_of(input int vector_index, input int offset);
    if (vector_index <= offset)
      return 0;
    return (vector_index - offset + WINDOW_VECTORS - 1) / WINDOW_VECTORS;
  endfunction

  function automatic int close_beat(input int partition, input int pair, input int window);
    return ROTATION_BEATS * (close_offset(partition, pair) + WINDOW_VECTORS * window)
           + 4 * pair + partition % 4;
  endfunction

  function automatic logic [5:0] slot_tag(input int position, input int lane);
    return {3'(4 * lane + position % 4), 3'(position / 4)};
  endfunction

  // loading epochs, in beats counted from the alignment
  localparam int LOADING_DEFAULT = 0;
  localparam int LOADING_ALTERNATE = 1;
  localparam int LOADING_UNKNOWN = 2;
  int epoch_start [64];
  int epoch_code [64];
  int epoch_count = 0;
  int ring_loading = DEFAULT_LOADING;
  int loading_writes = 0;

  function automatic int loading_code(input int value);
    if (value == case_loading)
      return LOADING_DEFAULT;
    if (value == ALTERNATE_LOADING && has_alternate())
      return LOADING_ALTERNATE;
    return LOADING_UNKNOWN;
  endfunction

  function automatic void add_epoch(input int start, input int code);
    while (epoch_count > 0 && epoch_start[epoch_count - 1] >= start)
      epoch_count--;
    if (epoch_count == 64) begin
      for (int i = 1; i < 64; i++) begin
        epoch_start[i - 1] = epoch_start[i];
        epoch_code[i - 1] = epoch_code[i];
      end
      epoch_count--;
    end
    epoch_start[epoch_count] = start;
    epoch_code[epoch_count] = code;
    epoch_count++;
  endfunction

  function automatic int loading_at(input int beat);
    int code = LOADING_UNKNOWN;
    for (int i = 0; i < epoch_count; i++)
      if (epoch_start[i] <= beat)
        code = epoch_code[i];
    return code;
  endfunction

  // stream driver
  bit stream_enable = 1'b0;
  bit stream_from_file = 1'b0;
  bit file_start_request = 1'b0;
  bit core_reset_active = 1'b1;
  int file_start_earliest = 0;
  int next_position = 0;
  int file_index = 0;
  int gap_percent = 0;
  int hold_cycles = 0;
  int stop_beat = -1;
  int gate_beat = -1;
  int gate_label = -1;
  int stop_cycles = 0;
  int corrupt_percent = 0;
  logic [7:0] corrupted_partitions = '0;
  int present_beat [HISTORY];
  int history_start = 0;
  int first_output_label = -1;

  function automatic logic [139:0] filler_beat(input int position);
    logic [139:0] word;
    word[63:0] = {next_random(), next_random()};
    word[69:64] = slot_tag(position, 0);
    word[133:70] = {next_random(), next_random()};
    word[139:134] = slot_tag(position, 1);
    return word;
  endfunction

  function automatic logic [139:0] corrupt(input logic [139:0] word, input int position);
    if (position % 4 inside {1, 2} && chance(corrupt_percent / 4 + 1)) begin
      word[69:64] = 6'o00;
      word[139:134] = 6'o40;
      corrupted_partitions[position % 4] = 1'b1;
      corrupted_partitions[4 + position % 4] = 1'b1;
      return word;
    end
    if (position % 4 != 3 && chance(corrupt_percent)) begin
      word[69:64] = word[69:64] ^ 6'(1 + next_random() % 63);
      corrupted_partitions[position % 4] = 1'b1;
    end
    if (position % 4 != 0 && chance(corrupt_percent)) begin
      word[139:134] = word[139:134] ^ 6'(1 + next_random() % 63);
      corrupted_partitions[4 + position % 4] = 1'b1;
    end
    return word;
  endfunction

  // the corner pair's vectors replace the shaped stream's
  function automatic logic [139:0] corner_word(input logic [139:0] word, input int beat);
    for (int lane = 0; lane < 2; lane++)
      if ((beat / 4) % PAIRS == corner_pair(4 * lane + beat % 4) && beat / ROTATION_BEATS < CORNER_VECTORS)
        word[70 * lane +: 64] = corner_vectors[CORNER_VECTORS * (4 * lane + beat % 4) + beat / ROTATION_BEATS];
    return word;
  endfunction

  always @(posedge clk) begin
    int label;
    bit send;
    label = cycle + 1;
    present_beat[label % HISTORY] = -1;
    send = stream_enable && hold_cycles == 0;
    if (send && stream_from_file && file_index == gate_beat)
      send = gate_label >= 0 && label >= gate_label;
    else if (send)
      send = !chance(gap_percent);
    if (send && file_start_request && !stream_from_file && next_position == 0 && !core_reset_active) begin
      if (cycle >= file_start_earliest) begin
        stream_from_file = 1'b1;
        file_start_request = 1'b0;
        file_index = 0;
        first_output_label = -1;
      end else begin
        send = 1'b0;
      end
    end
    if (hold_cycles > 0)
      hold_cycles--;
    if (send) begin
      logic [139:0] word;
      if (stream_from_file) begin
        word = noiseless ? noiseless_stream[file_index % STREAM_BEATS] : shaped_stream[file_index % STREAM_BEATS];
        if (corner_run)
          word = corner_word(word, file_index);
        if (corrupt_percent > 0 && file_index > 0)
          word = corrupt(word, next_position);
        present_beat[label % HISTORY] = file_index;
        if (file_index == FIRST_OUTPUT_BEAT)
          first_output_label = label;
        if (file_index == stop_beat)
          hold_cycles = stop_cycles;
        file_index++;
      end else begin
        word = filler_beat(next_position);
      end
      eq_valid <= 1'b1;
      eq_data <= word;
      next_position = (next_position + 1) % ROTATION_BEATS;
    end else begin
      eq_valid <= 1'b0;
      eq_data <= 140'({next_random(), next_random(), next_random(), next_random(), next_random()});
    end
  end

  // W rows written from the ring
  // a directed write puts the alternate loading's row of the window in force into the row that the
  // outgoing vectors of one pair read in that window. The bench sees only the ports, so each vector of
  // that pair and window may give the LLRs of either row, but once one of them has given the ring's
  // row every later one must too. A read torn by the write matches neither row.
  bit track_rows = 1'b0;
  bit directed [PARTITIONS][PAIRS][int];
  bit switched [PARTITIONS][PAIRS][int];
  int alternate_vectors = 0;
  int switched_pairs = 0;

  // output checker
  localparam int CHECK_OFF = 0;
  localparam int CHECK_QUIET = 1;
  localparam int CHECK_DATA = 2;
  int check_mode = CHECK_OFF;
  int check_resume = 0;
  int latency = LATENCY_CYCLES;
  int outputs_checked = 0;
  int lanes_checked = 0;
  int lanes_skipped = 0;
  int llrs_unclamped = 0;
  int first_valid_label = -1;
  int last_valid_label = -1;
  int valid_cycles = 0;

  function automatic bit lane_known(input int beat, input int lane, output int code);
    int partition = 4 * lane + beat % 4;
    int pair = (beat / 4) % PAIRS;
    int outgoing = beat / ROTATION_BEATS - BUFFER_VECTORS;
    int window = window_of(outgoing, close_offset(partition, pair));
    code = loading_at(close_beat(partition, pair, window));
    return code != LOADING_UNKNOWN;
  endfunction

  task automatic check_output(input int label);
    int beat;
    int index;
    logic [251:0] expected;
    bit expect_valid;
    beat = -1;
    if (latency > 0 && label - latency >= history_start)
      beat = present_beat[(label - latency) % HISTORY];
    expect_valid = beat >= FIRST_OUTPUT_BEAT;

    if (latency == 0 && llr_valid === 1'b1) begin
      if (first_output_label < 0) begin
        fail($sformatf("llr_valid high before beat %0d of the alignment was sent", FIRST_OUTPUT_BEAT));
        return;
      end
      latency = label - first_output_label;
      $display("latency %0d cycles from beat %0d on eq_data to its LLR beat", latency, FIRST_OUTPUT_BEAT);
      if (latency <= 0 || latency >= HISTORY)
        fail($sformatf("latency %0d cycles out of range", latency));
      beat = FIRST_OUTPUT_BEAT;
      expect_valid = 1'b1;
    end

    if (llr_valid !== expect_valid) begin
      fail($sformatf("llr_valid %b, expected %b (input beat %0d, latency %0d)", llr_valid, expect_valid, beat, latency));
      return;
    end
    if (!expect_valid)
      return;

    if (first_valid_label < 0)
      first_valid_label = label;
    last_valid_label = label;
    valid_cycles++;
    index = (beat - FIRST_OUTPUT_BEAT) % STREAM_BEATS;
    expected = expected_default[index];
    if ($isunknown({llr_data, llr_tag}))
      fail($sformatf("X on llr_data or llr_tag with llr_valid, beat %0d", beat));
    if (llr_tag !== expected[251:240])
      fail($sformatf("llr_tag %h, expected %h, beat %0d", llr_tag, expected[251:240], beat));
    for (int lane = 0; lane < 2; lane++) begin
      int code;
      logic [119:0] want;
      if (!lane_known(beat, lane, code)) begin
        lanes_skipped++;
        continue;
      end
      want = code == LOADING_ALTERNATE ? expected_alternate[index][120 * lane +: 120] : expected[120 * lane +: 120];
      if (corner_run && (beat / 4) % PAIRS == corner_pair(4 * lane + beat % 4)) begin
        int partition = 4 * lane + beat % 4;
        int outgoing = beat / ROTATION_BEATS - BUFFER_VECTORS;
        int window = window_of(outgoing, close_offset(partition, corner_pair(partition)));
        if (outgoing >= CORNER_VECTORS || window < 1 || window > CORNER_WINDOWS) begin
          corner_skipped++;
          continue;
        end
        want = corner_llr[CORNER_VECTORS * partition + outgoing];
        corner_lanes++;
        for (int position = 0; position < 24; position++)
          if (!(want[5 * position +: 5] inside {5'd15, 5'd17}))
            corner_unclamped++;
      end
      if (track_rows) begin
        int partition = 4 * lane + beat % 4;
        int pair = (beat / 4) % PAIRS;
        int outgoing = beat / ROTATION_BEATS - BUFFER_VECTORS;
        int window = window_of(outgoing, close_offset(partition, pair));
        if (directed[partition][pair].exists(window)) begin
          logic [119:0] ring_row = expected_alternate[index][120 * lane +: 120];
          if (llr_data[120 * lane +: 120] === ring_row && ring_row !== want) begin
            if (!switched[partition][pair].exists(window)) begin
              switched[partition][pair][window] = 1'b1;
              switched_pairs++;
            end
            alternate_vectors++;
            want = ring_row;
          end else if (switched[partition][pair].exists(window)) begin
            want = ring_row;
          end
        end
      end
      lanes_checked++;
      if (llr_data[120 * lane +: 120] !== want)
        fail($sformatf("lane %0d LLRs %h, expected %h, beat %0d (partition %0d pair %0d)", lane,
                       llr_data[120 * lane +: 120], want, beat, 4 * lane + beat % 4, (beat / 4) % PAIRS));
      for (int position = 0; position < 24; position++)
        if (!(want[5 * position +: 5] inside {5'd15, 5'd17}))
          llrs_unclamped++;
    end
    outputs_checked++;
  endtask

  always @(posedge clk) begin
    if (check_mode != CHECK_OFF && cycle >= check_resume) begin
      if ($isunknown(llr_valid))
        fail("llr_valid unknown after reset");
      else if (check_mode == CHECK_QUIET && llr_valid)
        fail("llr_valid high where no LLR may leave");
      else if (check_mode == CHECK_DATA)
        check_output(cycle);
    end
  end

  // control ring
  localparam int RING_QUEUE = 4096;
  logic [15:0] send_command [RING_QUEUE];
  logic [15:0] send_data [RING_QUEUE];
  bit send_gap [RING_QUEUE];
  bit send_idle = 1'b0;
  real sent_ns [RING_QUEUE];
  int send_head = 0;
  int send_tail = 0;
  bit send_second = 1'b0;
  logic [15:0] expect_command [RING_QUEUE];
  logic [15:0] expect_data [RING_QUEUE];
  logic [15:0] expect_mask [RING_QUEUE];
  bit expect_optional [RING_QUEUE];
  logic [15:0] response [RING_QUEUE];
  int expect_head = 0;
  int expect_tail = 0;
  bit previous_command = 1'b0;
  logic [15:0] received_command = '0;
  bit ring_ready = 1'b0;
  bit ring_direct = 1'b0;

  function automatic logic [15:0] command_word(input int node, input bit write, input logic [9:0] address);
    return {4'(node), write, 1'b0, address};
  endfunction

  function automatic int ring_enqueue(input int node, input bit write, input logic [9:0] address,
                                      input logic [15:0] data, input logic [15:0] expected,
                                      input logic [15:0] mask, input bit optional, input bit gap = 1'b0);
    int slot = expect_tail % RING_QUEUE;
    send_command[send_tail % RING_QUEUE] = command_word(node, write, address);
    send_data[send_tail % RING_QUEUE] = data;
    send_gap[send_tail % RING_QUEUE] = gap;
    send_tail++;
    expect_command[slot] = command_word(node, write, address) | 16'h0400;
    expect_data[slot] = write ? data : expected;
    expect_mask[slot] = write ? 16'hFFFF : mask;
    expect_optional[slot] = optional;
    expect_tail++;
    return expect_tail - 1;
  endfunction

  task automatic ring_write(input int node, input logic [9:0] address, input logic [15:0] data);
    void'(ring_enqueue(node, 1'b1, address, data, '0, '0, 1'b0));
  endtask

  task automatic ring_check(input int node, input logic [9:0] address, input logic [15:0] expected,
                            input logic [15:0] mask = 16'hFFFF);
    void'(ring_enqueue(node, 1'b0, address, 16'h0000, expected, mask, 1'b0));
  endtask

  task automatic ring_wait(input int sequence_number = -1);
    int limit = 4000;
    if (sequence_number < 0)
      sequence_number = expect_tail - 1;
    while (expect_head <= sequence_number && limit > 0) begin
      @(posedge ring_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("ring response %0d never came back", sequence_number));
      expect_head = expect_tail;
      send_head = send_tail;
    end
  endtask

  task automatic wait_sent(input int sequence_number);
    while (send_head <= sequence_number)
      @(posedge ring_clk);
  endtask

  // a probe sent as a ring reset ends may lose its command word, and its data word
  // then travels alone as a command. The data word names no node, so it comes
  // back unchanged, and an idle cycle keeps the next access framed.
  localparam logic [15:0] PROBE_DATA = 16'hF000;

  task automatic ring_probe();
    void'(ring_enqueue(TOP_NODE, 1'b0, TOP_ID, PROBE_DATA, TOP_ID_VALUE, 16'hFFFF, 1'b1, 1'b1));
    ring_check(TOP_NODE, TOP_LOADING, 16'(ring_loading));
  endtask

  task automatic ring_read(input int node, input logic [9:0] address, output logic [15:0] data);
    int number = ring_enqueue(node, 1'b0, address, 16'h0000, '0, '0, 1'b0);
    ring_wait(number);
    data = response[number % RING_QUEUE];
  endtask

  function automatic void ring_flush();
    send_head = send_tail;
    expect_head = expect_tail;
    send_second = 1'b0;
    send_idle = 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    if (ring_direct) begin
      // the run drives the ring's inputs itself
    end else if (!ring_rst_n || !ring_ready) begin
      ring_in_valid <= 1'b0;
      send_second = 1'b0;
    end else if (send_second) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_data[send_head % RING_QUEUE];
      send_idle = send_gap[send_head % RING_QUEUE];
      sent_ns[send_head % RING_QUEUE] = $realtime;
      send_head++;
      send_second = 1'b0;
    end else if (send_idle) begin
      ring_in_valid <= 1'b0;
      send_idle = 1'b0;
    end else if (send_head != send_tail) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_command[send_head % RING_QUEUE];
      send_second = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(next_random());
    end
  end

  task automatic ring_response(input logic [15:0] command, input logic [15:0] data);
    while (expect_head != expect_tail && command !== expect_command[expect_head % RING_QUEUE]
           && expect_optional[expect_head % RING_QUEUE])
      expect_head++;
    if (expect_head == expect_tail) begin
      fail($sformatf("ring returned %h %h with no access outstanding", command, data));
      return;
    end
    if (command !== expect_command[expect_head % RING_QUEUE])
      fail($sformatf("ring returned command %h, expected %h", command, expect_command[expect_head % RING_QUEUE]));
    else if ((data & expect_mask[expect_head % RING_QUEUE]) !== (expect_data[expect_head % RING_QUEUE] & expect_mask[expect_head % RING_QUEUE]))
      fail($sformatf("ring access %h returned %h, expected %h under mask %h", command, data,
                     expect_data[expect_head % RING_QUEUE], expect_mask[expect_head % RING_QUEUE]));
    response[expect_head % RING_QUEUE] = data;
    expect_head++;
  endtask

  task automatic ring_cut(input logic [15:0] command);
    if (command === PROBE_DATA)
      return;
    if (expect_head != expect_tail && expect_optional[expect_head % RING_QUEUE]) begin
      expect_head++;
      return;
    end
    fail($sformatf("ring returned command %h with no data word", command));
  endtask

  // framing as the ring defines it: a word right after a command word is its data word
  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_ready || ring_direct) begin
      previous_command = 1'b0;
    end else if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown after ring reset");
    end else if (ring_out_valid && previous_command) begin
      ring_response(received_command, ring_out_data);
      previous_command = 1'b0;
    end else if (ring_out_valid) begin
      received_command = ring_out_data;
      previous_command = 1'b1;
    end else if (previous_command) begin
      ring_cut(received_command);
      previous_command = 1'b0;
    end
  end

  // coefficient memory over the ring
  // BUSY lasts at most eight ring cycles while BIST is idle, and an accepted command clears ABORTED
  task automatic memory_command(input int partition, input int command);
    logic [15:0] state;
    ring_write(partition, MEM_CMD, 16'(command));
    ring_wait();
    repeat (8) @(posedge ring_clk);
    ring_read(partition, MEM_CMD, state);
    if (state[1:0] !== 2'b00)
      fail($sformatf("MEM_CMD of partition %0d reads BUSY %b ABORTED %b after command %0d", partition,
                     state[0], state[1], command));
  endtask

  task automatic memory_write(input int partition, input int row, input logic [255:0] data);
    for (int i = 0; i < 16; i++)
      ring_write(partition, MEM_WDATA + 10'(i), data[16 * i +: 16]);
    ring_write(partition, MEM_ROW, 16'(row));
    memory_command(partition, 1);
  endtask

  task automatic memory_read(input int partition, input int row, output logic [255:0] data);
    int first;
    ring_write(partition, MEM_ROW, 16'(row));
    memory_command(partition, 2);
    first = expect_tail;
    for (int i = 0; i < 16; i++)
      void'(ring_enqueue(partition, 1'b0, MEM_RDATA + 10'(i), 16'h0000, '0, '0, 1'b0));
    ring_wait();
    for (int i = 0; i < 16; i++)
      data[16 * i +: 16] = response[(first + i) % RING_QUEUE];
  endtask

  // priors go out one row of every partition at a time, so each write has long finished before its partition's next row
  task automatic send_priors();
    for (int pair = 0; pair < PAIRS; pair++)
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (pair > 0)
          ring_check(partition, MEM_CMD, 16'h0000, 16'h0003);
        for (int i = 0; i < 8; i++)
          ring_write(partition, MEM_WDATA + 10'(i), priors[8 * partition + pair][16 * i +: 16]);
        ring_write(partition, MEM_ROW, 16'(PRIOR_ROW + pair));
        ring_write(partition, MEM_CMD, 16'h0001);
      end
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_check(partition, MEM_CMD, 16'h0000, 16'h0003);
  endtask

  task automatic check_prior_row(input int partition, input int pair);
    logic [255:0] row;
    memory_read(partition, PRIOR_ROW + pair, row);
    if (row[127:0] !== priors[8 * partition + pair])
      fail($sformatf("prior row %0d of partition %0d reads %h, expected %h", pair, partition,
                     row[127:0], priors[8 * partition + pair]));
  endtask

  task automatic check_spare_row(input int partition, input int row);
    logic [255:0] pattern;
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      pattern[32 * i +: 32] = next_random();
    memory_write(partition, row, pattern);
    memory_read(partition, row, data);
    if (data !== pattern)
      fail($sformatf("row %0d of partition %0d reads %h after writing %h", row, partition, data, pattern));
  endtask

  // status registers
  task automatic check_status(input logic [7:0] tag_errors, input bit aligned);
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_check(partition, STATUS, {9'b0, 3'(partition), 3'b000, tag_errors[partition]});
    ring_check(TOP_NODE, TOP_STATUS, {14'b0, 1'b0, aligned});
    ring_check(TOP_NODE, TOP_ID, TOP_ID_VALUE);
    ring_check(TOP_NODE, TOP_LOADING, 16'(ring_loading));
    ring_wait();
  endtask

  task automatic clear_status();
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_write(partition, STATUS, 16'h0003);
    ring_write(TOP_NODE, TOP_STATUS, 16'h0002);
    ring_wait();
  endtask

  // loading
  task automatic write_loading(input int value);
    add_epoch(file_index - 64, LOADING_UNKNOWN);
    ring_write(TOP_NODE, TOP_LOADING, 16'(value));
    ring_wait();
    ring_loading = value;
    loading_writes++;
    repeat (100) @(posedge clk);
    add_epoch(file_index, loading_code(value));
  endtask

  task automatic check_coefficient_row(input int partition, input int pair, input int window);
    int code;
    logic [255:0] row;
    logic [255:0] expected;
    code = loading_at(close_beat(partition, pair, window));
    if (code == LOADING_UNKNOWN) begin
      fail($sformatf("no expected coefficients for window %0d of partition %0d pair %0d", window, partition, pair));
      return;
    end
    expected = coefficients[(code * 64 + 8 * partition + pair) * 3 + window % 3];
    memory_read(partition, 2 * pair + window % 2, row);
    if (row !== expected)
      fail($sformatf("W row of partition %0d pair %0d window %0d reads %h, expected %h (loading %0d)",
                     partition, pair, window, row, expected, code == LOADING_DEFAULT ? DEFAULT_LOADING : ALTERNATE_LOADING));
  endtask

  task automatic wait_file_beat(input int beat);
    int limit = 200000;
    while (!(stream_from_file && file_index > beat) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("stream never reached beat %0d", beat));
  endtask

  // the window that closes next, at least min_ahead beats from now
  task automatic check_next_coefficients(input int min_ahead = 16);
    int best_beat = 1 << 30;
    int best_partition = 0;
    int best_pair = 0;
    int best_window = 0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int pair = 0; pair < PAIRS; pair++)
        for (int window = 1; window < 1000; window++)
          if (close_beat(partition, pair, window) >= file_index + min_ahead) begin
            if (close_beat(partition, pair, window) < best_beat) begin
              best_beat = close_beat(partition, pair, window);
              best_partition = partition;
              best_pair = pair;
              best_window = window;
            end
            break;
          end
    wait_file_beat(best_beat);
    repeat (COEFFICIENT_WRITE_CYCLES + 24) @(posedge clk);
    check_coefficient_row(best_partition, best_pair, best_window);
  endtask

  task automatic wait_outputs(input int count);
    int target = outputs_checked + count;
    int limit = 200000;
    while (outputs_checked < target && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("only %0d of %0d LLR beats arrived", outputs_checked - target + count, count));
  endtask

  // resets
  function automatic void start_file(input int start_position);
    next_position = start_position;
    stream_from_file = 1'b0;
    file_start_request = 1'b1;
    file_start_earliest = cycle + RESET_RELEASE_CYCLES;
    stream_enable = 1'b1;
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    check_resume = cycle + 4;
    stream_from_file = 1'b0;
    first_output_label = -1;
    history_start = cycle + 1;
    epoch_count = 0;
    file_index = 0;
  endtask

  task automatic release_core_reset(input bit restart_file = 1'b1);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    add_epoch(0, loading_code(ring_loading));
    if (restart_file) begin
      file_start_request = 1'b1;
      file_start_earliest = cycle + RESET_RELEASE_CYCLES;
    end
  endtask

  task automatic core_reset(input bit restart_file = 1'b1);
    assert_core_reset();
    #(CORE_RESET_NS);
    release_core_reset(restart_file);
  endtask

  bit ring_reset_changes_loading = 1'b0;

  task automatic assert_ring_reset();
    ring_reset_changes_loading = ring_loading != DEFAULT_LOADING;
    if (ring_reset_changes_loading)
      add_epoch(file_index - 64, LOADING_UNKNOWN);
    ring_rst_n = 1'b0;
    ring_flush();
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    ring_loading = DEFAULT_LOADING;
    loading_writes = 0;
  endtask

  task automatic settle_ring_reset();
    repeat (100) @(posedge clk);
    if (ring_reset_changes_loading)
      add_epoch(file_index, loading_code(DEFAULT_LOADING));
    ring_reset_changes_loading = 1'b0;
  endtask

  task automatic ring_reset();
    assert_ring_reset();
    #(RING_RESET_NS);
    release_ring_reset();
    ring_wait();
    settle_ring_reset();
  endtask

  // every run starts from whatever state the simulator gives, with all three resets at their minimum lengths
  task automatic reset_all();
    tms = 1'b1;
    fork
      #(CORE_RESET_NS) release_core_reset(1'b0);
      begin
        #(RING_RESET_NS) ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_ready = 1'b1;
      end
      #(TAP_RESET_NS) trst_n = 1'b1;
    join
    tap_state = TLR;
    tap_known = 1'b1;
    check_mode = CHECK_DATA;
    repeat (8) @(posedge clk);
  endtask

  // TAP

  function automatic tap_state_t tap_next(input tap_state_t state, input bit select);
    case (state)
      TLR:        return select ? TLR : RTI;
      RTI:        return select ? SELECT_DR : RTI;
      SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR : RTI;
      SELECT_IR:  return select ? TLR : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
      default:    return select ? SELECT_DR : RTI;
    endcase
  endfunction

  task automatic tap_step(input bit select, input bit data_in, output bit data_out);
    data_out = 1'b0;
    if (tap_abort)
      return;
    @(negedge tck);
    if (tap_abort)
      return;
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_known) begin
      bit shifting = tap_state inside {SHIFT_DR, SHIFT_IR};
      if (tdo_en !== shifting)
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
      if (shifting && $isunknown(tdo))
        fail("tdo unknown while shifting");
    end
    tap_state = tap_next(tap_state, select);
  endtask

  task automatic tap_move(input bit select);
    bit ignored;
    tap_step(select, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    for (int i = 0; i < 5; i++)
      tap_move(1'b1);
    tap_known = 1'b1;
    if (tap_state != TLR)
      fail("TAP model not in Test-Logic-Reset");
  endtask

  task automatic tap_to_idle();
    if (tap_state == TLR)
      tap_move(1'b0);
    if (tap_state != RTI)
      fail($sformatf("TAP expected in Run-Test/Idle, model in %s", tap_state.name()));
  endtask

  // shift a register from Run-Test/Idle and back, bit 0 first
  task automatic tap_shift(input bit instruction, input logic [127:0] data_in, input int length,
                           output logic [127:0] data_out);
    bit out_bit;
    tap_to_idle();
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // as tap_shift, with a stop in Pause after the first split bits, and ending
  // through Pause and Exit2 when through_pause is set
  task automatic tap_shift_paused(input bit instruction, input logic [127:0] data_in, input int length,
                                  input int split, input bit through_pause, output logic [127:0] data_out);
    bit out_bit;
    tap_to_idle();
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == split - 1 && i != length - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    if (through_pause) begin
      tap_move(1'b0);
      tap_move(1'b1);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Capture straight to Exit1, so that Update loads the captured value
  task automatic tap_capture_update(input bit instruction);
    tap_to_idle();
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [127:0] captured;
    tap_shift(1'b1, 128'(code), 4, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  function automatic logic [31:0] idcode_value();
    return {IDCODE_VERSION, IDCODE_PART, idcode_manufacturer, 1'b1};
  endfunction

  task automatic check_idcode();
    logic [127:0] captured;
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, '0, 32, captured);
    if (captured[31:0] !== idcode_value())
      fail($sformatf("IDCODE %h, expected %h", captured[31:0], idcode_value()));
  endtask

  task automatic check_bypass_selected(input logic [3:0] code);
    logic [127:0] pattern;
    logic [127:0] captured;
    pattern = {next_random(), next_random(), next_random(), next_random()};
    tap_shift(1'b0, pattern, 40, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("bypass register of instruction %b captured %b", code, captured[0]));
    if (captured[39:1] !== pattern[38:0])
      fail($sformatf("instruction %b: %0d-bit shift returned %h for %h, not a one-bit bypass", code, 40,
                     captured[39:0], pattern[39:0]));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    tap_instruction(code);
    check_bypass_selected(code);
  endtask

  // Pause-DR and Pause-IR hold the shift, and Exit2 goes back to Shift or on to Update
  task automatic check_paused_shifts();
    logic [127:0] captured;
    tap_shift_paused(1'b1, 128'(IR_IDCODE), 4, 2, 1'b0, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b in a paused shift", captured[3:0]));
    tap_shift_paused(1'b0, '0, 32, 13, 1'b1, captured);
    if (captured[31:0] !== idcode_value())
      fail($sformatf("IDCODE %h in a shift paused after 13 bits, expected %h", captured[31:0], idcode_value()));
    tap_shift_paused(1'b1, 128'(IR_BYPASS), 4, 3, 1'b1, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b in a shift ended through Pause-IR", captured[3:0]));
    check_bypass_selected(IR_BYPASS);
    tap_shift_paused(1'b1, 128'(IR_IDCODE), 4, 4, 1'b1, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b in a shift paused after its last bit", captured[3:0]));
    tap_shift_paused(1'b0, '0, 32, 31, 1'b0, captured);
    if (captured[31:0] !== idcode_value())
      fail($sformatf("IDCODE %h in a shift paused before its last bit, expected %h", captured[31:0], idcode_value()));

    // an update with no shift loads the capture value 0101, an unlisted code, so BYPASS
    tap_capture_update(1'b1);
    check_bypass_selected(IR_CAPTURE);
  endtask

  task automatic set_bist_run(input bit run);
    logic [127:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 128'(run), 1, captured);
  endtask

  task automatic check_bist_ctrl(input bit expected);
    logic [127:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 128'(expected), 1, captured);
    if (captured[0] !== expected)
      fail($sformatf("BIST_CTRL captured %b, expected %b", captured[0], expected));
  endtask

  task automatic read_bist_status(output logic [87:0] status);
    logic [127:0] captured;
    tap_shift(1'b0, '0, BIST_STATUS_BITS, captured);
    status = captured[87:0];
  endtask

  task automatic check_bist_passed(input logic [87:0] status);
    if ($isunknown(status))
      fail($sformatf("BIST_STATUS has unknown bits: %h", status));
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int macro = 0; macro < 10; macro++)
        if (status[8 + 10 * partition + macro] !== 1'b0)
          fail($sformatf("BIST fail flag of partition %0d macro %0d set", partition, macro));
  endtask

  // stuck cells in the macro models
  // the fault modules bound into every macro model below read this table. Each takes its partition and
  // flag number from its own instance path, which keeps the wrapper's element names when a partition is
  // flattened, so no name inside the design is used.
  localparam int FAULTS = 4;
  int fault_count = 0;
  int fault_partition [FAULTS];
  int fault_flag [FAULTS];
  int fault_address [FAULTS];
  int fault_bit [FAULTS];
  bit fault_value [FAULTS];
  int stuck_cycles = 0;

  bind fakeregfile_64x64 covariance_stuck_cell u_stuck (.clock(wclk));
  bind fakeram_256x64 window_stuck_cell u_stuck (.clock(clk));
  bind fakeram7_64x256 coefficient_stuck_cell u_stuck (.clock(clk));

  function automatic void add_fault(input int partition, input int flag, input int address, input int bit_index,
                                    input bit value);
    fault_partition[fault_count] = partition;
    fault_flag[fault_count] = flag;
    fault_address[fault_count] = address;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value;
    fault_count++;
  endfunction

  // a status capture well before the run's 2,566 cycles shows done low, one after it shows all done
  task automatic run_bist(input bit check_early = 1'b1);
    logic [87:0] status;
    int started;
    set_bist_run(1'b1);
    started = cycle;
    tap_instruction(IR_BIST_STATUS);
    if (check_early) begin
      while (cycle < started + BIST_CYCLES - 400)
        @(posedge clk);
      read_bist_status(status);
      if (status[7:0] !== 8'h00)
        fail($sformatf("BIST done %b about %0d cycles into a run", status[7:0], BIST_CYCLES - 300));
      check_status_consistent(status);
    end
    while (cycle < started + BIST_CYCLES + 100)
      @(posedge clk);
    read_bist_status(status);
    if (status[7:0] !== 8'hFF)
      fail($sformatf("BIST done %b after %0d cycles", status[7:0], cycle - started));
    check_bist_passed(status);
  endtask

  // runs

  task automatic prepare_stream_run(input int start_position);
    load_cases();
    reset_all();
    send_priors();
    repeat (1500) @(posedge clk);
    start_file(start_position);
  endtask

  task automatic finish_data_run(input int outputs);
    wait_outputs(outputs);
    stream_enable = 1'b0;
    repeat (latency + 8) @(posedge clk);
    ring_wait();
    check_status(8'h00, 1'b1);
  endtask

  // ring writes of a W row while vectors of that row are between their two reads
  // each write puts the alternate loading's row of the window in force into the row that the
  // outgoing vectors of one pair read. Every vector must give the model's LLRs for the row that its
  // first read saw.
  task automatic run_w_row_write();
    int trials = 0;
    int attempts = 0;
    load_cases();
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = 0; q < PAIRS; q++) begin
        directed[p][q].delete();
        switched[p][q].delete();
      end
    track_rows = 1'b1;
    prepare_stream_run(0);
    ring_wait();
    wait_outputs(64);
    while (trials < 16 && attempts < 2000) begin
      int partition = (5 * trials) % PARTITIONS;
      int pair = (3 * trials + 1) % PAIRS;
      int outgoing = file_index / ROTATION_BEATS - BUFFER_VECTORS;
      int offset = close_offset(partition, pair);
      int window = window_of(outgoing, offset);
      int position = outgoing - ((window - 1) * WINDOW_VECTORS + offset + 1);
      attempts++;
      if (window < 1 || position < 8 || position > 70) begin
        repeat (ROTATION_BEATS) @(posedge clk);
        continue;
      end
      directed[partition][pair][window] = 1'b1;
      memory_write(partition, 2 * pair + window % 2,
                   coefficients[(LOADING_ALTERNATE * 64 + 8 * partition + pair) * 3 + window % 3]);
      trials++;
      repeat (next_random() % 40) @(posedge clk);
    end
    wait_outputs(4 * ROTATION_BEATS * WINDOW_VECTORS / 4);
    $display("w_row_write: %0d ring writes of a W row, %0d pairs and windows that took the ring's row, %0d LLR lanes from the ring's row",
             trials, switched_pairs, alternate_vectors);
    if (trials < 16 || switched_pairs == 0 || alternate_vectors == 0)
      fail("the directed run saw no ring write of a W row take effect");
    finish_data_run(0);
  endtask

  // ring writes into every W row of every partition
  // each partition's 16 rows, both parities of every pair, take a ring write in two windows of that
  // parity, so that the hold of every row is asked for. A single write straddles a vector's two reads
  // only about two times in three, so each row is written twice. The next row due is taken from
  // whichever partition and pair are far enough into their window.
  localparam int SWEEP_PASSES = 2;

  task automatic run_w_row_sweep();
    int done [PARTITIONS][16];
    int last_window [PARTITIONS][16];
    int writes = 0;
    int attempts = 0;
    load_cases();
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = 0; q < PAIRS; q++) begin
        directed[p][q].delete();
        switched[p][q].delete();
      end
    foreach (done[p, r]) begin
      done[p][r] = 0;
      last_window[p][r] = -1;
    end
    track_rows = 1'b1;
    prepare_stream_run(0);
    ring_wait();
    wait_outputs(64);
    while (writes < SWEEP_PASSES * PARTITIONS * 16 && attempts < 40000) begin
      int outgoing = file_index / ROTATION_BEATS - BUFFER_VECTORS;
      bit found = 1'b0;
      attempts++;
      for (int p = 0; p < PARTITIONS && !found; p++)
        for (int q = 0; q < PAIRS && !found; q++) begin
          int window = window_of(outgoing, close_offset(p, q));
          int position = outgoing - ((window - 1) * WINDOW_VECTORS + close_offset(p, q) + 1);
          int row = 2 * q + window % 2;
          if (window >= 1 && position >= 8 && position <= 60 && done[p][row] < SWEEP_PASSES
              && last_window[p][row] != window) begin
            found = 1'b1;
            done[p][row]++;
            last_window[p][row] = window;
            directed[p][q][window] = 1'b1;
            memory_write(p, row, coefficients[(LOADING_ALTERNATE * 64 + 8 * p + q) * 3 + window % 3]);
            writes++;
          end
        end
      if (!found)
        repeat (ROTATION_BEATS) @(posedge clk);
    end
    wait_outputs(4 * ROTATION_BEATS * WINDOW_VECTORS / 4);
    $display("w_row_sweep: %0d ring writes of a W row, %0d pairs and windows that took the ring's row, %0d LLR lanes from the ring's row",
             writes, switched_pairs, alternate_vectors);
    if (writes < SWEEP_PASSES * PARTITIONS * 16 || switched_pairs < SWEEP_PASSES * PARTITIONS * 16)
      fail("the sweep did not see a ring write take effect in every W row");
    finish_data_run(0);
  endtask

  // corner rows and samples on one pair of every partition
  // the pair's vectors come from the corner table, and its priors and the W row of each of windows 1 to 4
  // are written over the ring. A W row is written after the window's coefficient write and before its
  // first vector leaves the window buffer, 33 vectors after the close, so every vector of the window
  // reads it. The pair's LLRs are then the model's for the corner inputs.
  // A row write with its BUSY read-back takes about 500 clk cycles, longer than two closes can be apart,
  // so the words of a row go out back to back, and a process of its own checks when the command is served.
  task automatic check_corner_write(input int number, input int deadline, input int window, input int partition);
    ring_wait(number);
    // the access is done at most eight ring cycles after its command returns
    if (file_index > deadline - 48)
      fail($sformatf("corner W row of window %0d of partition %0d served at beat %0d, too late for beat %0d",
                     window, partition, file_index, deadline));
    if (deadline - file_index < corner_margin)
      corner_margin = deadline - file_index;
  endtask

  task automatic run_corner_rows();
    int order [PARTITIONS];
    int last_beat = 0;
    int expected_lanes = 0;
    load_cases();
    load_corner_cases();
    corner_run = 1'b1;
    reset_all();
    send_priors();
    for (int p = 0; p < PARTITIONS; p++)
      memory_write(p, PRIOR_ROW + corner_pair(p), {128'b0, corner_priors[p]});
    ring_wait();
    repeat (1500) @(posedge clk);
    start_file(0);

    // partitions in the order of their corner pair's close
    for (int p = 0; p < PARTITIONS; p++)
      order[p] = p;
    for (int i = 0; i < PARTITIONS; i++)
      for (int j = i + 1; j < PARTITIONS; j++)
        if (close_offset(order[j], corner_pair(order[j])) < close_offset(order[i], corner_pair(order[i]))) begin
          int held = order[i];
          order[i] = order[j];
          order[j] = held;
        end

    for (int window = 1; window <= CORNER_WINDOWS; window++)
      for (int i = 0; i < PARTITIONS; i++) begin
        int p = order[i];
        int k = corner_pair(p);
        int close = close_beat(p, k, window);
        int number;
        wait_file_beat(close);
        repeat (COEFFICIENT_WRITE_CYCLES + 24) @(posedge clk);
        for (int word = 0; word < 16; word++)
          ring_write(p, MEM_WDATA + 10'(word), corner_rows[CORNER_WINDOWS * p + window - 1][16 * word +: 16]);
        ring_write(p, MEM_ROW, 16'(2 * k + window % 2));
        number = ring_enqueue(p, 1'b1, MEM_CMD, 16'h0001, '0, '0, 1'b0);
        fork
          check_corner_write(number, close + ROTATION_BEATS * (BUFFER_VECTORS - WINDOW_VECTORS + 1), window, p);
        join_none
      end
    ring_wait();
    for (int p = 0; p < PARTITIONS; p++)
      ring_check(p, MEM_CMD, 16'h0000, 16'h0003);

    for (int p = 0; p < PARTITIONS; p++) begin
      int last_vector = close_offset(p, corner_pair(p)) + WINDOW_VECTORS * CORNER_WINDOWS;
      expected_lanes += last_vector - (FIRST_OUTPUT_BEAT / ROTATION_BEATS - BUFFER_VECTORS) + 1;
      if (ROTATION_BEATS * (last_vector + BUFFER_VECTORS) + ROTATION_BEATS > last_beat)
        last_beat = ROTATION_BEATS * (last_vector + BUFFER_VECTORS) + ROTATION_BEATS;
    end
    wait_file_beat(last_beat);
    finish_data_run(0);
    $display("corner_rows: %0d corner W rows, %0d corner prior rows, %0d corner LLR lanes, %0d of their LLRs inside -14..14",
             PARTITIONS * CORNER_WINDOWS, PARTITIONS, corner_lanes, corner_unclamped);
    $display("corner_rows: %0d corner lanes past window %0d not compared, every row served %0d beats or more before its first vector",
             corner_skipped, CORNER_WINDOWS, corner_margin);
    if (corner_lanes != expected_lanes)
      fail($sformatf("%0d corner LLR lanes compared, expected %0d", corner_lanes, expected_lanes));
  endtask

  task automatic run_workload();
    prepare_stream_run(0);
    ring_wait();
    wait_outputs(STREAM_BEATS - FIRST_OUTPUT_BEAT);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE llr_vectors_per_cycle %0.3f",
             2.0 * valid_cycles / real'(last_valid_label - first_valid_label + 1));
    $display("FIGURE steady_start_ns %0d", int'(first_valid_label * clk_period_ns));
    $display("FIGURE steady_end_ns %0d", int'(last_valid_label * clk_period_ns));
    check_prior_row(0, 0);
    check_prior_row(7, 7);
    finish_data_run(0);
  endtask

  // ring accesses raced with a coefficient write

  function automatic int cycle_at(input real moment);
    return cycle + int'($floor((moment - clk_edge_ns) / clk_step_ns));
  endfunction

  function automatic real clk_phase(input real moment);
    return moment - clk_edge_ns - $floor((moment - clk_edge_ns) / clk_step_ns) * clk_step_ns;
  endfunction

  function automatic int next_close(input int partition, input int after, output int pair, output int window);
    int best = 1 << 30;
    for (int k = 0; k < PAIRS; k++)
      for (int w = 1; w < 1000; w++)
        if (close_beat(partition, k, w) > after) begin
          if (close_beat(partition, k, w) < best) begin
            best = close_beat(partition, k, w);
            pair = k;
            window = w;
          end
          break;
        end
    return best;
  endfunction

  real race_phase = -1.0;
  string race_outcomes = "";

  // timed MEM_CMD access against the coefficient write of the partition's next close
  // the data word leaves at one phase of clk, clear of clk edges up to the node, so
  // that one offset gives a read and a write the same request cycle. The stream
  // stands from the close until the access is served, so no datapath read takes the port.
  task automatic race_access(input int partition, input int offset, input bit write, output bit coefficient_first);
    int pair;
    int window;
    int beat;
    int row;
    int code;
    int first;
    int number;
    bit found = 1'b0;
    real data_edge;
    logic [15:0] state;
    logic [255:0] old_word;
    logic [255:0] word;
    logic [255:0] new_word;
    logic [255:0] pattern;
    coefficient_first = 1'b0;
    beat = next_close(partition, file_index + 16, pair, window);
    row = 2 * pair + window % 2;
    gate_label = -1;
    gate_beat = beat;
    code = loading_at(beat);
    if (code == LOADING_UNKNOWN)
      fail($sformatf("no expected coefficients for window %0d of partition %0d pair %0d", window, partition, pair));
    new_word = coefficients[(code * 64 + 8 * partition + pair) * 3 + window % 3];

    if (write) begin
      for (int i = 0; i < 8; i++)
        pattern[32 * i +: 32] = next_random();
      for (int i = 0; i < 16; i++)
        ring_write(partition, MEM_WDATA + 10'(i), pattern[16 * i +: 16]);
      ring_write(partition, MEM_ROW, 16'(row));
      ring_wait();
    end else begin
      memory_read(partition, row, old_word);
      if (old_word === new_word)
        fail($sformatf("row %0d of partition %0d holds its next W row before the close", row, partition));
    end
    while (!(stream_from_file && file_index >= beat))
      @(posedge clk);
    if (file_index != beat)
      fail($sformatf("stream passed the close at beat %0d before the timed access", beat));

    // the first ring edge at the reference phase, far enough ahead for the offset
    @(posedge clk);
    #(clk_step_ns / 4.0);
    data_edge = ring_edge_ns;
    for (int m = 0; m < 4000 && !found; m++) begin
      data_edge += RING_PERIOD_NS;
      if (data_edge - 1.5 * RING_PERIOD_NS > $realtime && cycle_at(data_edge) - offset > cycle + 2) begin
        if (race_phase < 0.0) begin
          found = 1'b1;
          for (int hop = 0; hop <= (partition < 4 ? partition : partition + 1) + 2; hop++)
            if (clk_phase(data_edge + hop * RING_PERIOD_NS) < 0.05 * clk_step_ns
                || clk_phase(data_edge + hop * RING_PERIOD_NS) > 0.95 * clk_step_ns)
              found = 1'b0;
          if (found)
            race_phase = clk_phase(data_edge);
        end else begin
          found = clk_phase(data_edge) > race_phase - 0.002 && clk_phase(data_edge) < race_phase + 0.002;
        end
      end
    end
    if (!found)
      fail("no ring edge at the reference phase of clk");
    gate_label = cycle_at(data_edge) - offset;
    stop_beat = beat;
    stop_cycles = (offset > 0 ? offset : 0) + 160;

    // enqueued at the falling edge before the command word
    while ($realtime < data_edge - 1.5 * RING_PERIOD_NS - 0.01)
      @(negedge ring_clk);
    if (send_head != send_tail || send_second || send_idle)
      fail("ring not idle when a timed access was due");
    number = ring_enqueue(partition, 1'b1, MEM_CMD, write ? 16'h0001 : 16'h0002, '0, '0, 1'b0);
    ring_wait(number);
    if (present_beat[gate_label % HISTORY] != beat)
      fail($sformatf("close at beat %0d not sent in cycle %0d", beat, gate_label));
    repeat (8) @(posedge ring_clk);
    ring_read(partition, MEM_CMD, state);
    if (state[1:0] !== 2'b00)
      fail($sformatf("MEM_CMD of partition %0d reads BUSY %b ABORTED %b after a timed access", partition,
                     state[0], state[1]));

    if (write) begin
      memory_read(partition, row, word);
      coefficient_first = word === pattern;
      if (!coefficient_first && word !== new_word)
        fail($sformatf("row %0d of partition %0d reads %h after a ring write met a coefficient write", row,
                       partition, word));
      if (coefficient_first)
        memory_write(partition, row, new_word);
    end else begin
      first = expect_tail;
      for (int i = 0; i < 16; i++)
        void'(ring_enqueue(partition, 1'b0, MEM_RDATA + 10'(i), 16'h0000, '0, '0, 1'b0));
      ring_wait();
      for (int i = 0; i < 16; i++)
        word[16 * i +: 16] = response[(first + i) % RING_QUEUE];
      coefficient_first = word === new_word;
      if (!coefficient_first && word !== old_word)
        fail($sformatf("ring read of row %0d of partition %0d returned %h, neither the old nor the new W row",
                       row, partition, word));
    end
    gate_beat = -1;
    race_outcomes = {race_outcomes, $sformatf(" %0d%s", offset, coefficient_first ? (write ? "W" : "R") : (write ? "w" : "r"))};
  endtask

  // a read and a write with the same timing must take the port on the same side of
  // the coefficient write. The read's boundary is bisected between an offset served
  // before any coefficient write can come and one past the coefficient deadline.
  task automatic check_access_order(input int partition);
    int early = -40;
    int late = COEFFICIENT_WRITE_CYCLES + 44;
    bit coefficient_first;
    race_outcomes = "";
    race_access(partition, early, 1'b0, coefficient_first);
    if (coefficient_first)
      fail($sformatf("a ring read sent %0d cycles before a close returned the new W row", -early));
    race_access(partition, late, 1'b0, coefficient_first);
    if (!coefficient_first)
      fail($sformatf("a ring read sent %0d cycles after a close returned the old W row", late));
    while (late - early > 1) begin
      int middle = (early + late) / 2;
      race_access(partition, middle, 1'b0, coefficient_first);
      if (coefficient_first)
        late = middle;
      else
        early = middle;
    end
    race_access(partition, early, 1'b1, coefficient_first);
    if (coefficient_first)
      fail($sformatf("partition %0d: a ring write at offset %0d came after the coefficient write, a read before it",
                     partition, early));
    race_access(partition, late, 1'b1, coefficient_first);
    if (!coefficient_first)
      fail($sformatf("partition %0d: a ring write at offset %0d came before the coefficient write, a read after it",
                     partition, late));
    $display("partition %0d, ring accesses against a coefficient write, by offset (r w ring first, R W coefficient first):%s",
             partition, race_outcomes);
  endtask

  task automatic run_bubbles();
    int stops [6][3] = '{'{0, 0, 1}, '{3, 2, 1}, '{7, 7, 1}, '{6, 1, 2}, '{4, 5, 2}, '{1, 6, 2}};
    load_cases();
    reset_all();

    // priors with the stream idle
    send_priors();
    ring_wait();
    check_prior_row(2, 3);

    // random gaps, and a long stop right after some window closes
    gap_percent = 30;
    start_file(13);
    for (int i = 0; i < 6; i++) begin
      int partition = stops[i][0];
      int pair = stops[i][1];
      int window = stops[i][2];
      stop_beat = close_beat(partition, pair, window);
      stop_cycles = 400;
      wait_file_beat(stop_beat);
      if (i % 2 == 0) begin
        repeat (COEFFICIENT_WRITE_CYCLES + 24) @(posedge clk);
        if (hold_cycles == 0 || file_index != stop_beat + 1)
          fail("stream did not stay stopped while the coefficient write was due");
        check_coefficient_row(partition, pair, window);
      end
    end

    check_access_order(0);
    wait_outputs(768);
    finish_data_run(0);
  endtask

  task automatic run_tags();
    prepare_stream_run(21);
    ring_wait();
    check_status(8'h00, 1'b1);
    corrupt_percent = 4;
    wait_outputs(1024);
    corrupt_percent = 0;
    repeat (8) @(posedge clk);
    if (corrupted_partitions !== 8'b1110_0111)
      fail($sformatf("corruption reached partitions %b", corrupted_partitions));
    check_status(corrupted_partitions, 1'b1);
    clear_status();
    check_status(8'h00, 1'b1);
    finish_data_run(64);
  endtask

  // every node keeps its own registers, and unlisted addresses read 0
  task automatic check_register_map();
    for (int node = PARTITIONS - 1; node >= 0; node--) begin
      ring_write(node, MEM_ROW, 16'((9 * node + 5) % 64));
      ring_write(node, MEM_WDATA, 16'hA5C3 ^ 16'(node));
    end
    for (int node = 0; node < PARTITIONS; node++) begin
      ring_check(node, MEM_ROW, 16'((9 * node + 5) % 64));
      ring_check(node, MEM_WDATA, 16'hA5C3 ^ 16'(node));
      ring_check(node, 10'h030, 16'h0000);
      ring_check(node, 10'h3F0, 16'h0000);
    end
    ring_check(TOP_NODE, 10'h003, 16'h0000);
    ring_wait();
  endtask

  task automatic run_noiseless();
    noiseless = 1'b1;
    prepare_stream_run(31);
    ring_wait();
    check_register_map();
    finish_data_run(1024);
  endtask

  task automatic release_at_position(input int position);
    do begin
      @(posedge clk);
      #(clk_period_ns / 4.0);
    end while (next_position != position);
    release_core_reset(1'b0);
  endtask

  task automatic run_align();
    load_cases();
    reset_all();
    send_priors();
    ring_wait();
    stream_enable = 1'b1;
    repeat (200) @(posedge clk);
    clear_status();

    // the stream runs on through each reset, so the head aligns on the first beat 0 it takes
    for (int position = 0; position < ROTATION_BEATS; position++) begin
      assert_core_reset();
      #(CORE_RESET_NS);
      release_at_position(position);
      repeat (3 * ROTATION_BEATS + 8) @(posedge clk);
      check_status(8'h00, 1'b1);
    end

    core_reset();
    finish_data_run(512);
  endtask

  // LOADING writes so that the count since the last ring reset ends odd or even
  task automatic write_loading_parity(input int value, input bit odd);
    write_loading(200);
    if ((loading_writes + 1) % 2 != int'(odd))
      write_loading(150);
    write_loading(value);
    if (loading_writes % 2 != int'(odd))
      fail("LOADING write count has the wrong parity");
  endtask

  // an aborted read leaves MEM_RDATA at 0. Each read of the sweep follows a
  // served read of another row, so a word of this row shows a read that was
  // served anyway and a word of the other row a stale register.
  string cut_outcomes = "";

  task automatic check_cut_read(input int partition, input logic [255:0] row, input string context_text);
    logic [15:0] state;
    logic [15:0] words [4];
    int first;
    bit zero = 1'b1;
    bit match = 1'b1;
    ring_read(partition, MEM_CMD, state);
    if (state[0] !== 1'b0)
      fail($sformatf("MEM_CMD of partition %0d still BUSY after a reset (%s)", partition, context_text));
    first = expect_tail;
    for (int i = 0; i < 4; i++)
      void'(ring_enqueue(partition, 1'b0, MEM_RDATA + 10'(5 * i), 16'h0000, '0, '0, 1'b0));
    ring_wait();
    for (int i = 0; i < 4; i++) begin
      words[i] = response[(first + i) % RING_QUEUE];
      zero &= words[i] === 16'h0000;
      match &= words[i] === row[80 * i +: 16];
    end
    if (state[1] === 1'b0 && !match) begin
      fail($sformatf("MEM_RDATA of partition %0d reads %h %h %h %h after a served read (%s)", partition,
                     words[0], words[1], words[2], words[3], context_text));
      cut_outcomes = {cut_outcomes, "?"};
    end else if (state[1] === 1'b1 && !zero) begin
      fail($sformatf("MEM_RDATA of partition %0d reads %h %h %h %h with ABORTED, expected 0 (%s, %s)", partition,
                     words[0], words[1], words[2], words[3], match ? "the row" : "a stale word", context_text));
      cut_outcomes = {cut_outcomes, match ? "P" : "S"};
    end else begin
      cut_outcomes = {cut_outcomes, state[1] ? "A" : "."};
    end
  endtask

  task automatic run_reset_core();
    logic [127:0] captured;
    logic [255:0] row;
    logic [255:0] pattern;
    logic [255:0] other;
    logic [15:0] state;
    logic [15:0] value;
    int number;
    prepare_stream_run(7);
    ring_wait();
    wait_outputs(64);

    // rst_n alone in mid-traffic, with a memory read and a TAP shift across it
    fork
      begin
        tap_instruction(IR_IDCODE);
        tap_shift(1'b0, '0, 32, captured);
        if (captured[31:0] !== idcode_value())
          fail($sformatf("IDCODE read across rst_n gave %h", captured[31:0]));
      end
      begin
        repeat (20) @(posedge clk);
        ring_write(3, MEM_ROW, 16'(PRIOR_ROW + 1));
        ring_write(3, MEM_CMD, 16'h0002);
        #(clk_period_ns / 4.0);
        core_reset();
        ring_check(TOP_NODE, TOP_ID, TOP_ID_VALUE);
      end
    join
    ring_wait();
    repeat (20) @(posedge ring_clk);
    check_cut_read(3, {128'h0, priors[8 * 3 + 1]}, "read across rst_n in mid-traffic");
    cut_outcomes = "";
    check_prior_row(3, 1);

    // a MEM_CMD write while the clk side is in reset is refused
    pattern = {next_random(), next_random(), next_random(), next_random(),
               next_random(), next_random(), next_random(), next_random()};
    memory_write(5, SPARE_ROW, pattern);
    for (int i = 0; i < 16; i++)
      ring_write(5, MEM_WDATA + 10'(i), ~pattern[16 * i +: 16]);
    ring_write(5, MEM_ROW, 16'(SPARE_ROW));
    ring_wait();
    assert_core_reset();
    #(CORE_RESET_NS / 2.0);
    ring_write(5, MEM_CMD, 16'h0001);
    ring_check(5, MEM_CMD, 16'h0002, 16'h0003);
    ring_wait();
    #(CORE_RESET_NS / 2.0);
    release_core_reset();
    memory_read(5, SPARE_ROW, row);
    if (row !== pattern)
      fail("a MEM_CMD write refused in rst_n reached the memory");

    // rst_n in each clk cycle of a ring memory read, counted from its last word
    other = {next_random(), next_random(), next_random(), next_random(),
             next_random(), next_random(), next_random(), next_random()};
    memory_write(5, SPARE_ROW + 1, other);
    for (int offset = 0; offset < 48; offset++) begin
      ring_write(5, MEM_ROW, 16'(SPARE_ROW + 1 - offset % 2));
      ring_write(5, MEM_CMD, 16'h0002);
      ring_wait();
      repeat (10) @(posedge ring_clk);
      ring_write(5, MEM_ROW, 16'(SPARE_ROW + offset % 2));
      number = ring_enqueue(5, 1'b1, MEM_CMD, 16'h0002, '0, '0, 1'b0);
      wait_sent(number);
      repeat (offset) @(posedge clk);
      #(clk_period_ns / 4.0);
      core_reset();
      ring_wait();
      repeat (8) @(posedge ring_clk);
      check_cut_read(5, offset % 2 ? other : pattern, $sformatf("rst_n %0d cycles after the read command left", offset));
    end
    $display("reads cut by rst_n, by offset (. served, A aborted, P aborted with the row, S aborted with a stale word): %s",
             cut_outcomes);

    // and of a ring memory write: an aborted write leaves the old or the new word
    for (int offset = 0; offset < 48; offset += 6) begin
      logic [255:0] previous = pattern;
      pattern = {next_random(), next_random(), next_random(), next_random(),
                 next_random(), next_random(), next_random(), next_random()};
      for (int i = 0; i < 16; i++)
        ring_write(5, MEM_WDATA + 10'(i), pattern[16 * i +: 16]);
      ring_write(5, MEM_ROW, 16'(SPARE_ROW));
      number = ring_enqueue(5, 1'b1, MEM_CMD, 16'h0001, '0, '0, 1'b0);
      wait_sent(number);
      repeat (offset) @(posedge clk);
      #(clk_period_ns / 4.0);
      core_reset();
      ring_wait();
      repeat (8) @(posedge ring_clk);
      ring_read(5, MEM_CMD, state);
      memory_read(5, SPARE_ROW, row);
      if (state[0] !== 1'b0)
        fail("MEM_CMD still BUSY after rst_n");
      if (row !== pattern && !(state[1] === 1'b1 && row === previous))
        fail($sformatf("row after a write cut by rst_n (ABORTED %b) reads %h", state[1], row));
      pattern = row;
    end

    // rst_n in each clk cycle of a LOADING transfer
    for (int offset = 16; offset < 42; offset++) begin
      int written = offset % 2 == 0 ? ALTERNATE_LOADING : DEFAULT_LOADING;
      number = ring_enqueue(TOP_NODE, 1'b1, TOP_LOADING, 16'(written), '0, '0, 1'b0);
      ring_loading = written;
      loading_writes++;
      wait_sent(number);
      repeat (offset) @(posedge clk);
      #(clk_period_ns / 4.0);
      core_reset();
      ring_wait();
      ring_read(TOP_NODE, TOP_LOADING, value);
      if (value !== 16'(written))
        fail($sformatf("LOADING reads %0d after rst_n, written %0d", value, written));
    end

    // rst_n after an even and after an odd number of LOADING writes
    write_loading_parity(ALTERNATE_LOADING, 1'b0);
    core_reset();
    ring_check(TOP_NODE, TOP_LOADING, 16'(ALTERNATE_LOADING));
    check_next_coefficients(3072);

    write_loading_parity(ALTERNATE_LOADING, 1'b1);
    core_reset();
    ring_check(TOP_NODE, TOP_LOADING, 16'(ALTERNATE_LOADING));
    check_next_coefficients(3072);
    finish_data_run(512);
  endtask

  // MEM_WDATA is 0 after ring_rst_n, so one written word tells the row apart
  task automatic check_handshake(input int partition, input int row);
    logic [15:0] word = 16'(next_random());
    ring_write(partition, MEM_WDATA, word);
    ring_write(partition, MEM_ROW, 16'(row));
    memory_command(partition, 1);
    memory_command(partition, 2);
    ring_check(partition, MEM_RDATA, word);
    ring_check(partition, MEM_RDATA + 10'd15, 16'h0000);
    ring_wait();
  endtask

  task automatic check_ring_defaults(input int partition);
    ring_check(partition, MEM_ROW, 16'h0000);
    ring_check(partition, MEM_CMD, 16'h0000);
    for (int i = 0; i < 16; i += 5) begin
      ring_check(partition, MEM_WDATA + 10'(i), 16'h0000);
      ring_check(partition, MEM_RDATA + 10'(i), 16'h0000);
    end
  endtask

  task automatic run_reset_ring();
    logic [15:0] value;
    int number;
    prepare_stream_run(0);
    ring_wait();
    wait_outputs(32);

    // ring_rst_n alone in mid-traffic, during a memory write, with an access in its first cycle
    ring_write(2, MEM_ROW, 16'(SPARE_ROW));
    number = ring_enqueue(2, 1'b1, MEM_CMD, 16'h0001, '0, '0, 1'b0);
    wait_sent(number);
    #1.3;
    assert_ring_reset();
    #(RING_RESET_NS);
    release_ring_reset();
    ring_probe();
    ring_wait();
    settle_ring_reset();
    check_ring_defaults(2);
    check_spare_row(2, SPARE_ROW);

    // ring_rst_n in each ring cycle of a memory access, counted from its last word
    for (int offset = 0; offset < 16; offset++) begin
      ring_write(6, MEM_ROW, 16'(SPARE_ROW + offset % 2));
      number = ring_enqueue(6, 1'b1, MEM_CMD, 16'(1 + offset % 2), '0, '0, 1'b0);
      wait_sent(number);
      repeat (offset) @(posedge ring_clk);
      #1.3;
      assert_ring_reset();
      #(RING_RESET_NS);
      release_ring_reset();
      ring_probe();
      ring_wait();
      settle_ring_reset();
      check_ring_defaults(6);
      check_handshake(6, SPARE_ROW + offset % 2);
    end

    // ring_rst_n in each ring cycle of a LOADING transfer
    for (int offset = 0; offset < 12; offset++) begin
      add_epoch(file_index - 64, LOADING_UNKNOWN);
      number = ring_enqueue(TOP_NODE, 1'b1, TOP_LOADING, 16'(ALTERNATE_LOADING), '0, '0, 1'b0);
      ring_loading = ALTERNATE_LOADING;
      wait_sent(number);
      repeat (offset) @(posedge ring_clk);
      #1.3;
      assert_ring_reset();
      #(RING_RESET_NS);
      release_ring_reset();
      ring_probe();
      ring_wait();
      settle_ring_reset();
      ring_read(TOP_NODE, TOP_LOADING, value);
      if (value !== 16'(DEFAULT_LOADING))
        fail($sformatf("LOADING reads %0d after ring_rst_n", value));
      check_next_coefficients();
    end

    // ring_rst_n after an even and after an odd number of LOADING writes
    write_loading_parity(ALTERNATE_LOADING, 1'b0);
    ring_reset();
    ring_check(TOP_NODE, TOP_LOADING, 16'(DEFAULT_LOADING));
    check_next_coefficients();

    write_loading_parity(ALTERNATE_LOADING, 1'b1);
    ring_reset();
    ring_check(TOP_NODE, TOP_LOADING, 16'(DEFAULT_LOADING));
    check_next_coefficients();

    // the transfer still works after those resets
    write_loading(ALTERNATE_LOADING);
    check_next_coefficients();
    write_loading(DEFAULT_LOADING);
    check_next_coefficients();

    // test_mode changes only while rst_n and ring_rst_n are both asserted
    fork
      core_reset();
      begin
        assert_ring_reset();
        #(RING_RESET_NS / 2.0);
        test_mode = 1'b1;
        #(RING_RESET_NS / 2.0);
        release_ring_reset();
        ring_wait();
        settle_ring_reset();
      end
    join

    // rst_n and ring_rst_n alone with test_mode high, which takes each past its synchronizer
    core_reset();
    ring_check(TOP_NODE, TOP_ID, TOP_ID_VALUE);
    wait_outputs(128);
    assert_ring_reset();
    #(RING_RESET_NS);
    release_ring_reset();
    ring_probe();
    ring_wait();
    settle_ring_reset();
    check_ring_defaults(1);
    check_spare_row(1, SPARE_ROW);
    wait_outputs(64);

    // all three resets together in mid-traffic, and test_mode falls while they are asserted
    fork
      core_reset();
      begin
        assert_ring_reset();
        #(RING_RESET_NS / 2.0);
        test_mode = 1'b0;
        #(RING_RESET_NS / 2.0);
        release_ring_reset();
        ring_wait();
        settle_ring_reset();
      end
      begin
        tap_abort = 1'b1;
        tms = 1'b1;
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        trst_n = 1'b1;
      end
    join
    tap_abort = 1'b0;
    tap_state = TLR;
    ring_probe();
    check_idcode();
    finish_data_run(256);
  endtask

  // done 0 must carry flags 0, since flags read as 0 until done is seen
  task automatic check_status_consistent(input logic [87:0] status);
    if ($isunknown(status))
      fail($sformatf("BIST_STATUS has unknown bits: %h", status));
    for (int partition = 0; partition < PARTITIONS; partition++)
      if (status[partition] === 1'b0 && status[8 + 10 * partition +: 10] !== '0)
        fail($sformatf("partition %0d shows fail flags without done", partition));
    check_bist_passed(status);
  endtask

  task automatic shift_idcode_after_trst();
    logic [31:0] captured;
    bit out_bit;
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== idcode_value())
      fail($sformatf("IDCODE by TMS 0,1,0,0 after trst_n %h, expected %h", captured, idcode_value()));
  endtask

  task automatic run_tap();
    logic [127:0] captured;
    logic [87:0] status;
    load_cases();
    reset_all();

    // Shift-DR straight after trst_n, with IDCODE selected
    shift_idcode_after_trst();
    idcode_manufacturer = 11'h55A;
    check_idcode();
    check_bypass(IR_BYPASS);
    check_bypass(IR_UNLISTED);
    check_paused_shifts();
    tap_reset_by_tms();
    tap_to_idle();
    tap_shift(1'b0, '0, 32, captured);
    if (captured[31:0] !== idcode_value())
      fail($sformatf("IDCODE after Test-Logic-Reset %h", captured[31:0]));

    // BIST on all 80 macros
    check_bist_ctrl(1'b0);
    run_bist();

    // an update with no shift keeps the run bit
    tap_instruction(IR_BIST_CTRL);
    tap_capture_update(1'b0);
    check_bist_ctrl(1'b1);

    // rst_n ending just before a status capture: done must read 0
    tap_instruction(IR_BIST_STATUS);
    core_reset(1'b0);
    read_bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS captured after rst_n reads %h, expected done and flags 0", status));

    // rst_n across the capture, and in the shift
    for (int point = 0; point < 2; point++) begin
      set_bist_run(1'b0);
      run_bist(1'b0);
      tap_instruction(IR_BIST_STATUS);
      fork
        read_bist_status(status);
        begin
          repeat (point * 20) @(posedge tck);
          #1.1;
          core_reset(1'b0);
        end
      join
      check_status_consistent(status);
    end

    set_bist_run(1'b0);
    tap_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS %h after BIST_CTRL cleared", status));
  endtask

  task automatic run_bist_traffic();
    logic [127:0] captured;
    logic [87:0] status;
    prepare_stream_run(0);
    ring_wait();
    wait_outputs(64);

    // trst_n alone in mid-traffic, during a bypass shift
    tap_instruction(IR_BYPASS);
    fork
      tap_shift(1'b0, '1, 64, captured);
      begin
        repeat (20) @(posedge tck);
        #3;
        tap_abort = 1'b1;
        tms = 1'b1;
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        trst_n = 1'b1;
      end
    join
    tap_abort = 1'b0;
    tap_state = TLR;
    shift_idcode_after_trst();
    wait_outputs(128);

    // BIST entered with the stream running
    tap_instruction(IR_BIST_CTRL);
    check_mode = CHECK_OFF;
    tap_shift(1'b0, 128'(1), 1, captured);
    repeat (latency + 16) @(posedge clk);
    check_mode = CHECK_QUIET;
    ring_write(4, MEM_ROW, 16'(PRIOR_ROW));
    ring_write(4, MEM_CMD, 16'h0002);
    ring_wait();
    repeat (20) @(posedge ring_clk);
    ring_check(4, MEM_CMD, 16'h0001, 16'h0003);
    ring_wait();
    tap_instruction(IR_BIST_STATUS);
    repeat (BIST_CYCLES + 100) @(posedge clk);
    read_bist_status(status);
    if (status[7:0] !== 8'hFF)
      fail($sformatf("BIST done %b during traffic", status[7:0]));
    check_bist_passed(status);


    // with TCK stopped, trst_n alone must clear BIST_CTRL, or no LLR comes back below
    tck_running = 1'b0;
    check_mode = CHECK_OFF;
    #(TCK_PERIOD_NS);
    tms = 1'b1;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_state = TLR;
    #(TCK_PERIOD_NS * 8);

    // the read that waited for BIST has now been served, and March C- ends on up(r0)
    ring_check(4, MEM_CMD, 16'h0000, 16'h0003);
    for (int i = 0; i < 16; i++)
      ring_check(4, MEM_RDATA + 10'(i), 16'h0000);
    ring_wait();

    // rst_n and a prior reload, then the stream from its start
    stream_enable = 1'b0;
    check_mode = CHECK_DATA;
    core_reset();
    send_priors();
    ring_wait();
    repeat (200) @(posedge clk);
    stream_enable = 1'b1;
    wait_outputs(256);

    tck_running = 1'b1;
    check_bist_ctrl(1'b0);
    tap_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS %h after trst_n cleared BIST_CTRL", status));
    finish_data_run(64);
  endtask

  // BIST with stuck cells in chosen macros
  // each run must show all eight partitions done and exactly the fail flags of the faulty macros
  task automatic run_bist_with_faults(input string label);
    logic [87:0] status;
    logic [79:0] expected;
    int started;
    expected = '0;
    for (int i = 0; i < fault_count; i++)
      expected[10 * fault_partition[i] + fault_flag[i]] = 1'b1;
    set_bist_run(1'b1);
    started = cycle;
    tap_instruction(IR_BIST_STATUS);
    while (cycle < started + BIST_CYCLES + 100)
      @(posedge clk);
    read_bist_status(status);
    if (status[7:0] !== 8'hFF)
      fail($sformatf("%s: BIST done %b after %0d cycles", label, status[7:0], cycle - started));
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int macro = 0; macro < 10; macro++)
        if (status[8 + 10 * partition + macro] !== expected[10 * partition + macro])
          fail($sformatf("%s: fail flag of partition %0d macro %0d reads %b, expected %b", label, partition, macro,
                         status[8 + 10 * partition + macro], expected[10 * partition + macro]));
    set_bist_run(1'b0);
    fault_count = 0;
  endtask

  // one macro of each kind at the ends of its address range, stuck at 0 and at 1, and two faults in two
  // partitions at once
  task automatic run_bist_fault();
    logic [87:0] status;
    int cycles_before;
    reset_all();
    check_bist_ctrl(1'b0);

    add_fault(3, 6, 200, 37, 1'b1);
    cycles_before = stuck_cycles;
    run_bist_with_faults("window bank 1 of partition 3, address 200, bit 37 stuck at 1");
    if (stuck_cycles == cycles_before)
      fail("no macro model took the stuck cell of partition 3 flag 6");

    add_fault(6, 4, 17, 63, 1'b0);
    cycles_before = stuck_cycles;
    run_bist_with_faults("covariance bank 4 of partition 6, address 17, bit 63 stuck at 0");
    if (stuck_cycles == cycles_before)
      fail("no macro model took the stuck cell of partition 6 flag 4");

    add_fault(0, 9, 63, 200, 1'b1);
    add_fault(5, 8, 0, 0, 1'b0);
    cycles_before = stuck_cycles;
    run_bist_with_faults("coefficient memory of partition 0 and window bank 3 of partition 5");
    if (stuck_cycles == cycles_before)
      fail("no macro model took the stuck cells of partitions 0 and 5");

    tap_instruction(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS %h after BIST_CTRL cleared", status));
    $display("bist_fault: 3 BIST runs over 4 stuck cells in 4 macros, %0d macro cycles with a stuck cell", stuck_cycles);
  endtask

  // low-SNR stream over its whole period at LOADING 12000
  task automatic run_low_snr();
    low_snr = 1'b1;
    case_loading = LOW_SNR_LOADING;
    load_cases();
    reset_all();
    write_loading(LOW_SNR_LOADING);
    send_priors();
    repeat (1500) @(posedge clk);
    start_file(0);
    ring_wait();
    wait_outputs(STREAM_BEATS);
    check_prior_row(6, 5);
    finish_data_run(0);
  endtask

  // control ring after ring_rst_n

  // the top's two-stage synchronizer keeps every node in reset through the first two ring_clk edges after the port
  // rises, and a word that partition 0 takes at edge c leaves the last of the nine nodes at edge c + 8
  localparam int RELEASE_RESET_EDGES = 2;
  localparam int RING_NODES = 9;
  localparam int RELEASE_ACCESSES = 6;
  localparam int RELEASE_EDGES = 40;

  function automatic int ring_hop(input int partition);
    return partition < 4 ? partition : partition + 1;
  endfunction

  // registers as the ring accesses of a run leave them after ring_rst_n
  logic [5:0] model_row [PARTITIONS];
  logic [15:0] model_wdata [PARTITIONS][16];
  logic [15:0] model_loading = 16'(DEFAULT_LOADING);

  function automatic void model_defaults();
    for (int p = 0; p < PARTITIONS; p++) begin
      model_row[p] = '0;
      for (int i = 0; i < 16; i++)
        model_wdata[p][i] = '0;
    end
    model_loading = 16'(DEFAULT_LOADING);
  endfunction

  function automatic void model_write(input int node, input logic [9:0] address, input logic [15:0] data);
    if (node == TOP_NODE && address == TOP_LOADING)
      model_loading = data;
    else if (node < PARTITIONS && address == MEM_ROW)
      model_row[node] = data[5:0];
    else if (node < PARTITIONS && address[9:4] == MEM_WDATA[9:4])
      model_wdata[node][address[3:0]] = data;
  endfunction

  function automatic logic [15:0] model_read(input int node, input logic [9:0] address);
    if (node == TOP_NODE)
      return address == TOP_ID ? TOP_ID_VALUE : address == TOP_LOADING ? model_loading : 16'h0000;
    if (address == STATUS)
      return {9'b0, 3'(node), 4'b0000};
    if (address == MEM_ROW)
      return {10'b0, model_row[node]};
    if (address[9:4] == MEM_WDATA[9:4])
      return model_wdata[node][address[3:0]];
    return 16'h0000;
  endfunction

  // writes go to MEM_ROW, MEM_WDATA and LOADING, which start nothing, and reads to any register but the top's STATUS,
  // whose ALIGNED bit follows the stream
  function automatic void pick_register(output int node, output bit write, output logic [9:0] address);
    node = next_random() % (PARTITIONS + 1);
    write = chance(50);
    if (node == TOP_NODE) begin
      address = write || chance(40) ? TOP_LOADING : chance(70) ? TOP_ID : 10'h003;
    end else if (write) begin
      address = chance(30) ? MEM_ROW : MEM_WDATA + 10'(next_random() % 16);
    end else begin
      case (next_random() % 6)
        0: address = STATUS;
        1: address = MEM_ROW;
        2: address = MEM_CMD;
        3: address = MEM_WDATA + 10'(next_random() % 16);
        4: address = MEM_RDATA + 10'(next_random() % 16);
        default: address = 10'h030;
      endcase
    end
  endfunction

  // a data word that a node would take for an access of its own if it were framed as a command word
  function automatic logic [15:0] command_like();
    int node;
    bit write;
    logic [9:0] address;
    pick_register(node, write, address);
    return command_word(node, write, address);
  endfunction

  int release_trials = 0;
  int release_lost = 0;
  int release_performed = 0;
  int release_word_errors = 0;
  int release_register_errors = 0;

  // accesses back to back with their first command word on edge first_edge, edge 1 being the first ring_clk edge
  // after ring_rst_n rises lead_ns before it; the inputs change on the falling edge and the outputs are read there
  task automatic release_with_accesses(input int first_edge, input real lead_ns, input bit example);
    int count;
    int node [RELEASE_ACCESSES];
    bit write [RELEASE_ACCESSES];
    logic [9:0] address [RELEASE_ACCESSES];
    logic [15:0] data [RELEASE_ACCESSES];
    bit in_valid [RELEASE_EDGES];
    logic [15:0] in_data [RELEASE_EDGES];
    bit out_valid [RELEASE_EDGES];
    logic [15:0] out_data [RELEASE_EDGES];
    bit want_valid [RELEASE_EDGES];
    logic [15:0] want_data [RELEASE_EDGES];
    int edges;
    int wrong = 0;
    int first_wrong = -1;
    int first;
    int reads = 0;
    logic [9:0] register;
    logic [15:0] value;
    real edge_zero;
    real release_at;

    @(negedge ring_clk);
    ring_direct = 1'b1;
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b0;
    ring_flush();
    model_defaults();

    // the accesses and the words that must come back
    if (example) begin
      count = 4;
      node = '{TOP_NODE, 1, 1, 0, 0, 0};
      write = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      address = '{TOP_ID, MEM_WDATA, MEM_WDATA, MEM_ROW, 10'h000, 10'h000};
      data = '{16'h0801, 16'h1234, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    end else begin
      count = RELEASE_ACCESSES;
      for (int i = 0; i < count; i++) begin
        pick_register(node[i], write[i], address[i]);
        data[i] = chance(60) ? command_like() : 16'(next_random());
      end
    end
    for (int k = 0; k < RELEASE_EDGES; k++) begin
      in_valid[k] = 1'b0;
      in_data[k] = 16'(next_random());
      want_valid[k] = 1'b0;
      want_data[k] = 16'h0000;
    end
    for (int i = 0; i < count; i++) begin
      int edge_index = first_edge + 2 * i;
      in_valid[edge_index] = 1'b1;
      in_data[edge_index] = command_word(node[i], write[i], address[i]);
      in_valid[edge_index + 1] = 1'b1;
      in_data[edge_index + 1] = data[i];
      if (edge_index <= RELEASE_RESET_EDGES) begin
        release_lost++;
        continue;
      end
      release_performed++;
      want_valid[edge_index + RING_NODES - 1] = 1'b1;
      want_data[edge_index + RING_NODES - 1] = in_data[edge_index] | 16'h0400;
      want_valid[edge_index + RING_NODES] = 1'b1;
      want_data[edge_index + RING_NODES] = write[i] ? data[i] : model_read(node[i], address[i]);
      if (write[i])
        model_write(node[i], address[i], data[i]);
    end
    edges = first_edge + 2 * count + RING_NODES + 3;

    // ring_rst_n for at least 45 ns, then the words from edge 0, the last edge in which the port is low
    repeat (9) @(negedge ring_clk);
    edge_zero = ring_edge_ns + RING_PERIOD_NS;
    release_at = edge_zero + RING_PERIOD_NS - lead_ns;
    for (int k = 0; k <= edges; k++) begin
      if (k > 0) begin
        @(negedge ring_clk);
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid unknown after ring_rst_n");
        out_valid[k - 1] = ring_out_valid === 1'b1;
        out_data[k - 1] = ring_out_data;
      end
      ring_in_valid = k < edges && in_valid[k];
      ring_in_data = in_data[k % RELEASE_EDGES];
      if (!ring_rst_n && release_at < $realtime + RING_PERIOD_NS) begin
        #(release_at - $realtime);
        ring_rst_n = 1'b1;
      end
    end
    ring_in_valid = 1'b0;
    ring_direct = 1'b0;
    ring_loading = DEFAULT_LOADING;
    release_trials++;

    for (int k = 0; k < edges; k++)
      if (out_valid[k] != want_valid[k] || (want_valid[k] && out_data[k] !== want_data[k])) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = k;
      end
    if (wrong > 0) begin
      release_word_errors++;
      fail($sformatf("ring words after ring_rst_n (first command on edge %0d, rise %0.1f ns before edge 1): %0d of %0d edges wrong, first edge %0d with valid %b word %h, expected valid %b word %h",
                     first_edge, lead_ns, wrong, edges, first_wrong, out_valid[first_wrong], out_data[first_wrong],
                     want_valid[first_wrong], want_data[first_wrong]));
    end

    // every register of every node: what the performed accesses wrote, else its default
    first = expect_tail;
    for (int p = 0; p < PARTITIONS; p++) begin
      void'(ring_enqueue(p, 1'b0, STATUS, 16'(next_random()), '0, '0, 1'b0));
      void'(ring_enqueue(p, 1'b0, MEM_ROW, 16'(next_random()), '0, '0, 1'b0));
      void'(ring_enqueue(p, 1'b0, MEM_CMD, 16'(next_random()), '0, '0, 1'b0));
      void'(ring_enqueue(p, 1'b0, MEM_RDATA, 16'(next_random()), '0, '0, 1'b0));
      for (int i = 0; i < 16; i++)
        void'(ring_enqueue(p, 1'b0, MEM_WDATA + 10'(i), 16'(next_random()), '0, '0, 1'b0));
    end
    void'(ring_enqueue(TOP_NODE, 1'b0, TOP_ID, 16'(next_random()), '0, '0, 1'b0));
    void'(ring_enqueue(TOP_NODE, 1'b0, TOP_LOADING, 16'(next_random()), '0, '0, 1'b0));
    ring_wait();
    for (int p = 0; p <= PARTITIONS; p++)
      for (int i = 0; i < (p == TOP_NODE ? 2 : 20); i++) begin
        if (p == TOP_NODE)
          register = i == 0 ? TOP_ID : TOP_LOADING;
        else if (i < 4)
          register = i == 0 ? STATUS : i == 1 ? MEM_ROW : i == 2 ? MEM_CMD : MEM_RDATA;
        else
          register = MEM_WDATA + 10'(i - 4);
        value = response[(first + reads) % RING_QUEUE];
        reads++;
        if (value !== model_read(p, register)) begin
          release_register_errors++;
          fail($sformatf("node %0d register %h reads %h after the accesses from the release of ring_rst_n (first command on edge %0d), expected %h",
                         p, register, value, first_edge, model_read(p, register)));
        end
      end
  endtask

  task automatic run_ring_reset_release();
    real leads [5] = '{0.2, 1.4, 2.6, 3.8, 4.9};
    reset_all();
    release_with_accesses(2, 1.3, 1'b1);
    for (int round = 0; round < 2; round++)
      for (int first_edge = 0; first_edge <= RELEASE_RESET_EDGES + 1; first_edge++)
        foreach (leads[i])
          release_with_accesses(first_edge, leads[i], 1'b0);
    $display("ring_reset_release: %0d releases, %0d accesses lost whole in reset, %0d performed, %0d releases with wrong ring words, %0d registers wrong after them",
             release_trials, release_lost, release_performed, release_word_errors, release_register_errors);
  endtask

  // ring_rst_n across a MEM_CMD access, with the stream at full rate
  // in each clk cycle from 0 to 32 after the partition takes the data word, five accesses are cut: a write of a W
  // row that vectors of its pair are reading, sent so that a vector holds it, with ring_rst_n at two phases of clk,
  // a read of such a row, and a write and a read of a spare row, which are never held. W row 0 is never accessed,
  // so that its word is the coefficient write's.
  localparam int CUT_OFFSETS = 33;
  localparam int CUT_KINDS = 5;
  // a ring read of a row is served within about 150 cycles of its start
  localparam int W_ROW_READ_BEATS = 250;
  int cut_count = 0;
  int cut_row_errors = 0;
  int cut_row_zero_errors = 0;
  logic [255:0] spare_word [PARTITIONS];
  int touched_window [PARTITIONS][PAIRS];

  function automatic logic [255:0] w_row_word(input int partition, input int pair, input int window, input int code);
    return coefficients[(code * 64 + 8 * partition + pair) * 3 + window % 3];
  endfunction

  // vectors of pair 0 read W row 0 in even windows, and the coefficient write of the next even window comes 63
  // vectors into an odd one; a held write cut early in an odd window thus leaves W row 0 idle until well after the
  // read-back, so that a stray write into it would stay there
  function automatic bit w_row_zero_idle(input int partition);
    int outgoing = file_index / ROTATION_BEATS - BUFFER_VECTORS;
    int window = window_of(outgoing, close_offset(partition, 0));
    int position = outgoing - ((window - 1) * WINDOW_VECTORS + close_offset(partition, 0) + 1);
    return window % 2 == 1 && position >= 0 && position <= 24;
  endfunction

  // a partition, and for a W row access a pair whose vectors are reading its row
  task automatic find_cut_target(input int start, input bit w_row, input bit idle_row_zero, output int partition,
                                 output int pair, output int window);
    bit found = 1'b0;
    partition = start % PARTITIONS;
    pair = 1;
    window = 1;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      int outgoing = file_index / ROTATION_BEATS - BUFFER_VECTORS;
      for (int i = 0; i < PARTITIONS && !found; i++) begin
        int p = (start + i) % PARTITIONS;
        if (idle_row_zero && !w_row_zero_idle(p))
          continue;
        if (!w_row) begin
          found = 1'b1;
          partition = p;
        end
        for (int j = 0; j < PAIRS - 1 && w_row && !found; j++) begin
          int k = 1 + (start + j) % (PAIRS - 1);
          int w = window_of(outgoing, close_offset(p, k));
          int position = outgoing - ((w - 1) * WINDOW_VECTORS + close_offset(p, k) + 1);
          if (w >= 1 && position >= 8 && position <= 50 && touched_window[p][k] != w) begin
            found = 1'b1;
            partition = p;
            pair = k;
            window = w;
          end
        end
      end
      if (!found)
        repeat (ROTATION_BEATS) @(posedge clk);
    end
    if (!found)
      fail("no partition and pair found for a cut access");
    if (w_row)
      touched_window[partition][pair] = window;
  endtask

  // W row 0 holds the coefficients of pair 0's last even window; the read waits while the next one could land in it
  task automatic check_w_row_zero(input int partition, input string label);
    int latest = -1;
    int next = 2;
    bit clear = 1'b0;
    logic [255:0] word;
    logic [255:0] expected;
    while (!clear) begin
      latest = -1;
      next = 2;
      while (close_beat(partition, 0, next) + COEFFICIENT_WRITE_CYCLES + 24 <= file_index) begin
        latest = next;
        next += 2;
      end
      clear = close_beat(partition, 0, next) > file_index + W_ROW_READ_BEATS;
      if (!clear)
        wait_file_beat(close_beat(partition, 0, next) + COEFFICIENT_WRITE_CYCLES + 24);
    end
    if (latest < 2) begin
      fail($sformatf("no coefficient write of W row 0 of partition %0d before a cut access", partition));
      return;
    end
    expected = w_row_word(partition, 0, latest, loading_at(close_beat(partition, 0, latest)));
    memory_read(partition, 0, word);
    if (word !== expected) begin
      cut_row_zero_errors++;
      fail($sformatf("W row 0 of partition %0d reads %h after a %s, expected %h", partition, word, label, expected));
    end
  endtask

  // hop of a partition on the lanes, from the spine head
  function automatic int lane_hop(input int partition);
    return partition < 4 ? 4 - partition : partition - 3;
  endfunction

  // a vector of a pair makes its first W read three cycles after it reaches the lane register, and the second some
  // 25 cycles later; the clk side sees a request two cycles after the ring edge that takes the data word, so a
  // data word taken two to seven cycles after the vector arrives gives a write held for about 20 cycles
  function automatic bit vector_before(input int partition, input int pair, input int take_cycle);
    for (int arrival = take_cycle - 7; arrival <= take_cycle - 2; arrival++) begin
      int beat = file_index - 1 + arrival - 1 - lane_hop(partition) - cycle;
      if (beat % 4 == partition % 4 && (beat / 4) % PAIRS == pair)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic cut_memory_access(input int offset, input int kind, input int start);
    bit write = kind != 2 && kind != 4;
    bit w_row = kind < 3;
    bit aligned = kind < 2;
    real phase = kind == 1 ? 0.75 : 0.25;
    int partition;
    int pair;
    int window;
    int row;
    int delay = 0;
    real take;
    string label;
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] word;
    find_cut_target(start, w_row, aligned, partition, pair, window);
    if (w_row) begin
      row = 2 * pair + window % 2;
      old_word = w_row_word(partition, pair, window, loading_at(close_beat(partition, pair, window)));
      new_word = w_row_word(partition, pair, window, LOADING_ALTERNATE);
      if (write)
        directed[partition][pair][window] = 1'b1;
    end else begin
      row = SPARE_ROW;
      old_word = spare_word[partition];
      for (int i = 0; i < 8; i++)
        new_word[32 * i +: 32] = next_random();
    end

    if (write)
      for (int i = 0; i < 16; i++)
        ring_write(partition, MEM_WDATA + 10'(i), new_word[16 * i +: 16]);
    ring_write(partition, MEM_ROW, 16'(row));
    ring_wait();

    // the MEM_CMD access, sent from a falling edge with the ring idle so that the edge taking its data word is known
    @(negedge ring_clk);
    take = ring_edge_ns + (3 + ring_hop(partition)) * RING_PERIOD_NS;
    if (aligned)
      while (delay < 16 && !vector_before(partition, pair, cycle_at(take))) begin
        delay++;
        take += RING_PERIOD_NS;
      end
    repeat (delay) @(negedge ring_clk);
    if (send_head != send_tail || send_second || send_idle)
      fail("ring not idle when a timed access was due");
    void'(ring_enqueue(partition, 1'b1, MEM_CMD, write ? 16'h0001 : 16'h0002, '0, '0, 1'b0));
    #(take - $realtime);
    repeat (offset) @(posedge clk);
    #(phase * clk_period_ns);
    label = $sformatf("%s of row %0d cut by ring_rst_n %0d clk cycles after partition %0d took its MEM_CMD data word",
                      write ? "write" : "read", row, offset, partition);
    assert_ring_reset();
    #(RING_RESET_NS);
    release_ring_reset();
    ring_probe();
    ring_wait();
    check_ring_defaults(partition);
    ring_wait();

    // W row 0 holds its own word, read first so that the coefficient write of its next window seldom comes between,
    // and the accessed row the old or the written word
    check_w_row_zero(partition, label);
    memory_read(partition, row, word);
    if (write ? word !== old_word && word !== new_word : word !== old_word) begin
      cut_row_errors++;
      fail($sformatf("row %0d of partition %0d reads %h after a %s, expected %h%s", row, partition, word, label, old_word,
                     write ? $sformatf(" or %h", new_word) : ""));
    end
    if (!w_row)
      spare_word[partition] = word;
    settle_ring_reset();
    cut_count++;
  endtask

  task automatic run_ring_reset_memory();
    int trial = 0;
    load_cases();
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = 0; q < PAIRS; q++) begin
        directed[p][q].delete();
        switched[p][q].delete();
        touched_window[p][q] = -1;
      end
    track_rows = 1'b1;
    prepare_stream_run(0);
    ring_wait();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < 8; i++)
        spare_word[p][32 * i +: 32] = next_random();
      memory_write(p, SPARE_ROW, spare_word[p]);
    end
    wait_outputs(64);

    for (int offset = 0; offset < CUT_OFFSETS; offset++)
      for (int kind = 0; kind < CUT_KINDS; kind++) begin
        cut_memory_access(offset, kind, trial);
        trial++;
      end

    // the spare and prior rows of every partition
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [255:0] word;
      memory_read(p, SPARE_ROW, word);
      if (word !== spare_word[p])
        fail($sformatf("row %0d of partition %0d reads %h at the end, expected %h", SPARE_ROW, p, word, spare_word[p]));
      check_prior_row(p, (3 * p + 1) % PAIRS);
    end
    wait_outputs(1024);
    $display("ring_reset_memory: %0d MEM_CMD accesses cut by ring_rst_n, %0d pairs and windows that took the ring's row, %0d LLR lanes from the ring's row, %0d accessed rows and %0d W rows 0 wrong after the cut",
             cut_count, switched_pairs, alternate_vectors, cut_row_errors, cut_row_zero_errors);
    finish_data_run(0);
  endtask

  // MEM_RDATA through writes, aborted reads and resets
  int rdata_errors = 0;
  int rdata_cut_writes = 0;
  int rdata_cut_reads = 0;

  task automatic check_mem_rdata(input int partition, input logic [255:0] expected, input string context_text);
    int first = expect_tail;
    logic [255:0] word;
    for (int i = 0; i < 16; i++)
      void'(ring_enqueue(partition, 1'b0, MEM_RDATA + 10'(i), 16'(next_random()), '0, '0, 1'b0));
    ring_wait();
    for (int i = 0; i < 16; i++)
      word[16 * i +: 16] = response[(first + i) % RING_QUEUE];
    if (word !== expected) begin
      rdata_errors++;
      if (expected === '0)
        fail($sformatf("MEM_RDATA of partition %0d reads %h after %s, expected 0", partition, word, context_text));
      else
        fail($sformatf("MEM_RDATA of partition %0d reads %h after %s, expected the word of the last read %h", partition,
                       word, context_text, expected));
    end
  endtask

  task automatic wait_not_busy(input int partition, output logic [15:0] state);
    int polls = 0;
    do begin
      ring_read(partition, MEM_CMD, state);
      polls++;
    end while (state[0] !== 1'b0 && polls < 20);
    if (state[0] !== 1'b0)
      fail($sformatf("MEM_CMD of partition %0d still BUSY after %0d polls", partition, polls));
  endtask

  // a MEM_CMD write with rst_n asserted offset clk cycles from the edge at which the partition takes its data word,
  // before it where offset is negative
  task automatic command_with_core_reset(input int partition, input int command, input int offset,
                                         output logic [15:0] state);
    int number;
    real take;
    @(negedge ring_clk);
    if (send_head != send_tail || send_second || send_idle)
      fail("ring not idle when a timed access was due");
    number = ring_enqueue(partition, 1'b1, MEM_CMD, 16'(command), '0, '0, 1'b0);
    take = ring_edge_ns + (3 + ring_hop(partition)) * RING_PERIOD_NS;
    #(take + (offset + 0.25) * clk_period_ns - $realtime);
    core_reset(1'b0);
    ring_wait(number);
    repeat (8) @(posedge ring_clk);
    wait_not_busy(partition, state);
  endtask

  localparam int RDATA_FIRST_OFFSET = -12;
  localparam int RDATA_LAST_OFFSET = 6;

  task automatic mem_rdata_partition(input int partition);
    logic [255:0] first_word;
    logic [255:0] third_word;
    logic [255:0] word;
    logic [15:0] state;
    string write_outcomes = "";
    string read_outcomes = "";
    int aborted_writes = 0;
    int aborted_reads = 0;
    for (int i = 0; i < 8; i++) begin
      first_word[32 * i +: 32] = next_random();
      third_word[32 * i +: 32] = next_random();
    end
    memory_write(partition, SPARE_ROW, first_word);
    memory_write(partition, SPARE_ROW + 2, third_word);
    memory_read(partition, SPARE_ROW, word);
    if (word !== first_word)
      fail($sformatf("row %0d of partition %0d reads %h, written %h", SPARE_ROW, partition, word, first_word));

    // a completed write, and a write refused while rst_n is asserted
    ring_write(partition, MEM_WDATA, 16'(next_random()));
    ring_write(partition, MEM_ROW, 16'(SPARE_ROW + 1));
    memory_command(partition, 1);
    check_mem_rdata(partition, first_word, "a completed MEM_CMD write");
    assert_core_reset();
    #(CORE_RESET_NS / 2.0);
    ring_write(partition, MEM_CMD, 16'h0001);
    ring_check(partition, MEM_CMD, 16'h0002, 16'h0003);
    ring_wait();
    check_mem_rdata(partition, first_word, "a MEM_CMD write refused in rst_n");
    ring_write(partition, MEM_CMD, 16'h0003);
    ring_check(partition, MEM_CMD, 16'h0002, 16'h0003);
    ring_wait();
    check_mem_rdata(partition, first_word, "an ignored MEM_CMD write of 3 in rst_n");
    #(CORE_RESET_NS / 2.0);
    release_core_reset(1'b0);
    repeat (8) @(posedge ring_clk);
    check_mem_rdata(partition, first_word, "the end of the rst_n that refused a MEM_CMD write");

    // writes with rst_n in each clk cycle around the data word, cut while busy from offset 0 on
    for (int offset = RDATA_FIRST_OFFSET; offset <= RDATA_LAST_OFFSET; offset++) begin
      ring_write(partition, MEM_WDATA, 16'(next_random()));
      ring_wait();
      command_with_core_reset(partition, 1, offset, state);
      aborted_writes += state[1];
      if (offset >= 0)
        rdata_cut_writes += state[1];
      write_outcomes = {write_outcomes, state[1] ? "A" : "."};
      check_mem_rdata(partition, first_word, $sformatf("a MEM_CMD write with rst_n %0d clk cycles from its data word (ABORTED %b)",
                                                       offset, state[1]));
    end

    // reads likewise, each after a completed read of another row: an aborted one leaves 0
    for (int offset = RDATA_FIRST_OFFSET; offset <= RDATA_LAST_OFFSET; offset++) begin
      memory_read(partition, SPARE_ROW, word);
      ring_write(partition, MEM_ROW, 16'(SPARE_ROW + 2));
      ring_wait();
      command_with_core_reset(partition, 2, offset, state);
      aborted_reads += state[1];
      if (offset >= 0)
        rdata_cut_reads += state[1];
      read_outcomes = {read_outcomes, state[1] ? "A" : "."};
      check_mem_rdata(partition, state[1] ? '0 : third_word,
                      $sformatf("a MEM_CMD read with rst_n %0d clk cycles from its data word (ABORTED %b)", offset, state[1]));
    end
    $display("mem_rdata_kept: partition %0d, rst_n from %0d to %0d clk cycles after the data word (. completed, A aborted), writes %s, reads %s",
             partition, RDATA_FIRST_OFFSET, RDATA_LAST_OFFSET, write_outcomes, read_outcomes);
    if (aborted_writes == 0 || aborted_reads == 0)
      fail($sformatf("partition %0d: no MEM_CMD %s aborted by rst_n", partition, aborted_writes == 0 ? "write" : "read"));

    // a read refused in rst_n, then 0 from the start of a read until BUSY clears
    memory_read(partition, SPARE_ROW, word);
    ring_write(partition, MEM_ROW, 16'(SPARE_ROW + 2));
    ring_wait();
    assert_core_reset();
    #(CORE_RESET_NS / 2.0);
    ring_write(partition, MEM_CMD, 16'h0002);
    ring_check(partition, MEM_CMD, 16'h0002, 16'h0003);
    ring_wait();
    check_mem_rdata(partition, '0, "a MEM_CMD read refused in rst_n");
    #(CORE_RESET_NS / 2.0);
    release_core_reset(1'b0);
    repeat (8) @(posedge ring_clk);
    ring_write(partition, MEM_ROW, 16'(SPARE_ROW + 1));
    memory_command(partition, 1);
    check_mem_rdata(partition, '0, "a completed MEM_CMD write that follows a refused read");
    ring_write(partition, MEM_ROW, 16'(SPARE_ROW + 2));
    ring_write(partition, MEM_CMD, 16'h0002);
    ring_check(partition, MEM_RDATA, 16'h0000);
    ring_wait();
    wait_not_busy(partition, state);
    check_mem_rdata(partition, third_word, "a completed MEM_CMD read");

    // ring_rst_n, and a completed write after it
    ring_reset();
    check_mem_rdata(partition, '0, "ring_rst_n");
    ring_write(partition, MEM_ROW, 16'(SPARE_ROW + 1));
    memory_command(partition, 1);
    check_mem_rdata(partition, '0, "a completed MEM_CMD write that follows ring_rst_n");
  endtask

  task automatic run_mem_rdata_kept();
    int partitions [4] = '{0, 3, 4, 7};
    reset_all();
    foreach (partitions[i])
      mem_rdata_partition(partitions[i]);
    $display("mem_rdata_kept: %0d partitions, %0d writes and %0d reads aborted by rst_n from their data word on, %0d MEM_RDATA reads wrong",
             4, rdata_cut_writes, rdata_cut_reads, rdata_errors);
    if (rdata_cut_writes == 0 || rdata_cut_reads == 0)
      fail("no MEM_CMD access was cut by rst_n while busy");
  endtask

  // watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    for (int i = 0; i < HISTORY; i++)
      present_beat[i] = -1;
    case (test_name)
      "workload", "tags", "noiseless": watchdog_cycles = 20000;
      "bubbles", "align", "bist_traffic", "tap", "low_snr", "w_row_write", "bist_fault", "corner_rows": watchdog_cycles = 60000;
      "w_row_sweep": watchdog_cycles = 400000;
      "ring_reset_release": watchdog_cycles = 200000;
      "ring_reset_memory": watchdog_cycles = 600000;
      "mem_rdata_kept": watchdog_cycles = 300000;
      default: watchdog_cycles = 120000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // Each run is forked as a process of its own. With every run inline, the
    // coverage build put 36,963 lambdas into one C++ function, more than the
    // compiler numbers apart, and the assembler found a symbol defined twice.
    case (test_name)
      "workload": fork run_workload(); join
      "bubbles": fork run_bubbles(); join
      "tags": fork run_tags(); join
      "noiseless": fork run_noiseless(); join
      "align": fork run_align(); join
      "reset_core": fork run_reset_core(); join
      "reset_ring": fork run_reset_ring(); join
      "tap": fork run_tap(); join
      "bist_traffic": fork run_bist_traffic(); join
      "low_snr": fork run_low_snr(); join
      "w_row_write": fork run_w_row_write(); join
      "w_row_sweep": fork run_w_row_sweep(); join
      "bist_fault": fork run_bist_fault(); join
      "corner_rows": fork run_corner_rows(); join
      "ring_reset_release": fork run_ring_reset_release(); join
      "ring_reset_memory": fork run_ring_reset_memory(); join
      "mem_rdata_kept": fork run_mem_rdata_kept(); join
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    $display("%s: %0d LLR beats checked, %0d lanes compared, %0d lanes skipped for loading changes, %0d cycles",
             test_name, outputs_checked, lanes_checked, lanes_skipped, cycle);
    $display("%s: %0d of %0d LLRs compared lie inside -14..14", test_name, llrs_unclamped, 24 * lanes_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule

// stuck cells of the macro models, one module for each model

function automatic int index_after(input string path, input string key);
  for (int i = 0; i + key.len() < path.len(); i++)
    if (path.substr(i, i + key.len() - 1) == key)
      return path.getc(i + key.len()) - "0";
  return -1;
endfunction

module covariance_stuck_cell (input wire clock);
  int partition;
  int flag;
  initial begin
    partition = index_after($sformatf("%m"), "gen_partition[");
    flag = index_after($sformatf("%m"), "u_covariance.u_bank[");
  end
  always @(negedge clock)
    for (int i = 0; i < demapper_cluster_directed_tb.fault_count; i++)
      if (demapper_cluster_directed_tb.fault_partition[i] == partition && demapper_cluster_directed_tb.fault_flag[i] == flag) begin
        fakeregfile_64x64.mem[demapper_cluster_directed_tb.fault_address[i]][demapper_cluster_directed_tb.fault_bit[i]] =
          demapper_cluster_directed_tb.fault_value[i];
        demapper_cluster_directed_tb.stuck_cycles++;
      end
endmodule

module window_stuck_cell (input wire clock);
  int partition;
  int flag;
  initial begin
    partition = index_after($sformatf("%m"), "gen_partition[");
    flag = 5 + index_after($sformatf("%m"), "u_window.u_bank[");
  end
  always @(negedge clock)
    for (int i = 0; i < demapper_cluster_directed_tb.fault_count; i++)
      if (demapper_cluster_directed_tb.fault_partition[i] == partition && demapper_cluster_directed_tb.fault_flag[i] == flag) begin
        fakeram_256x64.mem[demapper_cluster_directed_tb.fault_address[i]][demapper_cluster_directed_tb.fault_bit[i]] =
          demapper_cluster_directed_tb.fault_value[i];
        demapper_cluster_directed_tb.stuck_cycles++;
      end
endmodule

module coefficient_stuck_cell (input wire clock);
  int partition;
  initial partition = index_after($sformatf("%m"), "gen_partition[");
  always @(negedge clock)
    for (int i = 0; i < demapper_cluster_directed_tb.fault_count; i++)
      if (demapper_cluster_directed_tb.fault_partition[i] == partition && demapper_cluster_directed_tb.fault_flag[i] == 9) begin
        fakeram7_64x256.mem[demapper_cluster_directed_tb.fault_address[i]][demapper_cluster_directed_tb.fault_bit[i]] =
          demapper_cluster_directed_tb.fault_value[i];
        demapper_cluster_directed_tb.stuck_cycles++;
      end
endmodule
