`timescale 1ns/1ps

// the last line is BENCH PASS or BENCH FAIL, which the sign-off's bench check reads
module demapper_cluster_revision_tb;

  localparam int PARTITIONS = 8;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 120.0;
  localparam real RING_RESET_NS = 40.0;
  localparam real TAP_RESET_NS = 20.0;

  // ring registers
  localparam int TOP_NODE = 8;
  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_STATUS = 10'h002;
  localparam logic [15:0] TOP_ID_VALUE = 16'h0D31;

  // the revision
  localparam logic [3:0] REVISION = 4'h2;
  localparam logic [15:0] REVISION_ONES = 16'h0F00;

  // TAP
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IDCODE_VERSION = REVISION;
  localparam logic [15:0] IDCODE_PART = 16'h5D31;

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

  // TAP model state, as in the cluster benches
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;
  tap_state_t tap_state = TLR;
  bit tap_known = 1'b0;

  // run control
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  int reported_errors = 0;
  int checks = 0;
  real clk_period_ns = 0.8889;
  int watchdog_cycles = 20000;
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

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3.7;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ring: one access at a time, a command word and its data word on consecutive ring_clk cycles, and the pair back
  // with the acknowledge bit set. The inputs change on the falling edge of ring_clk alone, from one process, and the
  // outputs are read there, so that no edge of the nodes' registers races the bench; between accesses ring_in_data
  // carries random words with ring_in_valid low
  bit ring_ready = 1'b0;
  bit send_request = 1'b0;
  int send_stage = 0;
  logic [15:0] send_command = '0;
  logic [15:0] send_data = '0;

  always @(negedge ring_clk) begin
    if (send_stage == 0 && send_request) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_command;
      send_stage = 1;
    end else if (send_stage == 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_data;
      send_stage = 2;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(next_random());
      if (send_stage == 2) begin
        send_stage = 0;
        send_request = 1'b0;
      end
    end
  end

  function automatic logic [15:0] command_word(input int node, input bit write, input logic [9:0] address);
    return {4'(node), write, 1'b0, address};
  endfunction

  task automatic ring_access(input int node, input bit write, input logic [9:0] address, input logic [15:0] data,
                             output logic [15:0] data_out);
    logic [15:0] command;
    bit got_command = 1'b0;
    int limit = 200;
    command = command_word(node, write, address);
    data_out = 'x;
    if (!ring_ready)
      fail("ring access before the ring is out of reset");
    send_command = command;
    send_data = data;
    send_request = 1'b1;
    while (limit > 0) begin
      @(negedge ring_clk);
      limit--;
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && got_command) begin
        data_out = ring_out_data;
        break;
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_out_data !== (command | 16'h0400))
          fail($sformatf("ring returned command %h, expected %h", ring_out_data, command | 16'h0400));
        got_command = 1'b1;
      end
    end
    if (limit == 0)
      fail($sformatf("ring access %h never came back", command));
    while (send_request)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(input int node, input logic [9:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    ring_access(node, 1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input int node, input logic [9:0] address, output logic [15:0] data);
    ring_access(node, 1'b0, address, 16'h0000, data);
  endtask

  // STATUS of a partition node: [0] TAG_ERROR, [1] LATE_COEFFICIENT, [6:4] its number, [11:8] R; of the top node:
  // [0] ALIGNED, [1] MATRIX_OVERRUN, [11:8] R. The revision field is checked on its own, so that a layout without it
  // fails on that field alone.
  function automatic logic [15:0] partition_status(input int partition, input logic [1:0] sticky);
    return {4'b0, REVISION, 1'b0, 3'(partition), 2'b00, sticky};
  endfunction

  function automatic logic [15:0] top_status(input bit overrun, input bit aligned);
    return {4'b0, REVISION, 6'b0, overrun, aligned};
  endfunction

  task automatic check_node_status(input int node, input logic [15:0] expected, input string context_text);
    logic [15:0] value;
    ring_read(node, node == TOP_NODE ? TOP_STATUS : STATUS, value);
    checks++;
    if ($isunknown(value))
      fail($sformatf("%s: STATUS of node %0d reads %h", context_text, node, value));
    else begin
      if (value[11:8] !== REVISION)
        fail($sformatf("%s: STATUS of node %0d revision [11:8] reads %0d, expected %0d", context_text, node,
                       value[11:8], REVISION));
      if ({value[15:12], value[7:0]} !== {expected[15:12], expected[7:0]})
        fail($sformatf("%s: STATUS of node %0d reads %h, expected %h", context_text, node, value, expected));
    end
  endtask

  // every partition with the same sticky bits, and the top node
  task automatic check_all_status(input logic [1:0] sticky, input bit aligned, input string context_text);
    for (int partition = 0; partition < PARTITIONS; partition++)
      check_node_status(partition, partition_status(partition, sticky), context_text);
    check_node_status(TOP_NODE, top_status(1'b0, aligned), context_text);
  endtask

  task automatic check_top_id(input string context_text);
    logic [15:0] value;
    ring_read(TOP_NODE, TOP_ID, value);
    checks++;
    if (value !== TOP_ID_VALUE)
      fail($sformatf("%s: top ID reads %h, expected %h", context_text, value, TOP_ID_VALUE));
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask

  // the ring nodes leave reset two ring_clk edges after the synchronizer sees ring_rst_n high
  task automatic ring_reset();
    ring_ready = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_ready = 1'b1;
  endtask

  // every run starts from whatever state the simulator gives, with all three resets at their minimum lengths
  task automatic reset_all();
    tms = 1'b1;
    fork
      #(CORE_RESET_NS) release_core_reset();
      begin
        #(RING_RESET_NS) ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_ready = 1'b1;
      end
      #(TAP_RESET_NS) trst_n = 1'b1;
    join
    tap_state = TLR;
    tap_known = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // stream: an aligning beat, then beats whose tags name no slot, so that every partition sets TAG_ERROR; the
  // tags of beat p name partition p % 4 of each lane and pair p / 4
  localparam logic [5:0] WEST_ORIGIN_TAG = 6'o00;
  localparam logic [5:0] EAST_ORIGIN_TAG = 6'o40;

  task automatic send_beats_with_wrong_tags(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      eq_valid = 1'b1;
      eq_data = {2{70'(next_random())}};
      if (beat == 0) begin
        eq_data[69:64] = WEST_ORIGIN_TAG;
        eq_data[139:134] = EAST_ORIGIN_TAG;
      end else begin
        eq_data[69:64] = {3'(beat % 4), 3'(beat / 4)} ^ 6'o77;
        eq_data[139:134] = {3'(4 + beat % 4), 3'(beat / 4)} ^ 6'o77;
      end
    end
    @(negedge clk);
    eq_valid = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  // TAP model, as in the cluster benches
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
    @(negedge tck);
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

  // as tap_shift, with a stop of pause_cycles in Pause after the first split bits, and ending through Pause and
  // Exit2 when through_pause is set
  task automatic tap_shift_paused(input bit instruction, input logic [127:0] data_in, input int length,
                                  input int split, input int pause_cycles, input bit through_pause,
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
      tap_step(i == split - 1 || i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == split - 1 && i != length - 1) begin
        // Exit1-DR to Pause-DR, held there, then Exit2-DR back to Shift-DR
        for (int pause = 0; pause < pause_cycles; pause++)
          tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
        if (tap_state != SHIFT_DR)
          fail($sformatf("TAP model in %s after the pause, expected Shift-DR", tap_state.name()));
      end
    end
    if (through_pause) begin
      tap_move(1'b0);
      tap_move(1'b1);
    end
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

  // the version field on its own, and the other 28 bits against part number, manufacturer and bit 0
  task automatic check_idcode_value(input logic [31:0] captured, input string context_text);
    logic [31:0] expected = idcode_value();
    checks++;
    if ($isunknown(captured)) begin
      fail($sformatf("%s: IDCODE reads %h", context_text, captured));
      return;
    end
    if (captured[31:28] !== IDCODE_VERSION)
      fail($sformatf("%s: IDCODE version [31:28] reads %0d, expected %0d", context_text, captured[31:28], IDCODE_VERSION));
    if (captured[27:0] !== expected[27:0])
      fail($sformatf("%s: IDCODE [27:0] reads %h (part %h, manufacturer %h, bit 0 %b), expected %h", context_text,
                     captured[27:0], captured[27:12], captured[11:1], captured[0], expected[27:0]));
  endtask

  // a BYPASS shift, so that the runs see the instruction change and back
  task automatic check_bypass_selected();
    logic [127:0] captured;
    tap_shift(1'b0, 128'h5, 3, captured);
    if (captured[2:0] !== 3'b010)
      fail($sformatf("BYPASS shifted %b for 101 in, expected 010", captured[2:0]));
  endtask

  // runs

  // nodes' STATUS after a ring_rst_n pulse, with the core aligned and every partition's TAG_ERROR set before it: the
  // ring reset clears the sticky bits and keeps ALIGNED, which follows the core; R reads 2 throughout
  task automatic run_status_after_ring_reset();
    reset_all();
    check_all_status(2'b00, 1'b0, "after the first resets");
    send_beats_with_wrong_tags(8);
    check_all_status(2'b01, 1'b1, "with TAG_ERROR set");
    ring_reset();
    check_top_id("after ring_rst_n");
    check_all_status(2'b00, 1'b1, "after ring_rst_n");
    // and straight after a second pulse, with no access in between
    ring_reset();
    check_all_status(2'b00, 1'b1, "after a second ring_rst_n");
  endtask

  // the same reads while rst_n is held asserted: the core reset clears the sticky bits and ALIGNED and leaves R
  task automatic run_status_during_reset();
    reset_all();
    send_beats_with_wrong_tags(8);
    check_all_status(2'b01, 1'b1, "before rst_n");
    assert_core_reset();
    repeat (40) @(posedge clk);
    check_all_status(2'b00, 1'b0, "while rst_n is held");
    check_top_id("while rst_n is held");
    // a ring reset inside the core reset, then the reads again with rst_n still held
    ring_reset();
    check_all_status(2'b00, 1'b0, "after ring_rst_n while rst_n is held");
    if (rst_n !== 1'b0)
      fail("rst_n released before the reads ended");
    release_core_reset();
    repeat (40) @(posedge clk);
    check_all_status(2'b00, 1'b0, "after rst_n");
  endtask

  // a write of ones to [11:8] of every node's STATUS leaves R, and its zeros in [1:0] clear no sticky bit; a write of
  // 0x0F03 then clears the sticky bits as before and still leaves R and the partition's number
  task automatic run_status_write_ones();
    reset_all();
    send_beats_with_wrong_tags(8);
    check_all_status(2'b01, 1'b1, "before the write of ones");
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_write(partition, STATUS, REVISION_ONES);
    ring_write(TOP_NODE, TOP_STATUS, REVISION_ONES);
    repeat (40) @(posedge clk);
    check_all_status(2'b01, 1'b1, "after a write of 0F00");
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_write(partition, STATUS, 16'hFFFF);
    ring_write(TOP_NODE, TOP_STATUS, 16'hFFFF);
    repeat (40) @(posedge clk);
    check_all_status(2'b00, 1'b1, "after a write of FFFF");
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_write(partition, STATUS, 16'h0000);
    ring_write(TOP_NODE, TOP_STATUS, 16'h0000);
    check_all_status(2'b00, 1'b1, "after a write of 0000");
  endtask

  // IDCODE shifted by TMS 0, 1, 0, 0 straight after a trst_n pulse, with BYPASS loaded before the pulse, so that the
  // pulse alone selects IDCODE; TMS is high while trst_n rises
  task automatic shift_idcode_from_reset(output logic [31:0] captured);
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
  endtask

  task automatic trst_pulse();
    @(negedge tck);
    tms = 1'b1;
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_state = TLR;
    tap_known = 1'b1;
  endtask

  task automatic run_idcode_after_trst();
    logic [31:0] captured;
    reset_all();
    shift_idcode_from_reset(captured);
    check_idcode_value(captured, "after the first trst_n");
    tap_instruction(IR_BYPASS);
    check_bypass_selected();
    trst_pulse();
    shift_idcode_from_reset(captured);
    check_idcode_value(captured, "after a trst_n pulse");
    // another strap value, and a pulse while rst_n is held
    idcode_manufacturer = 11'h55A;
    tap_instruction(IR_BYPASS);
    assert_core_reset();
    trst_pulse();
    shift_idcode_from_reset(captured);
    check_idcode_value(captured, "after trst_n while rst_n is held");
    release_core_reset();
  endtask

  task automatic run_idcode_after_tms_reset();
    logic [127:0] captured;
    reset_all();
    tap_to_idle();
    tap_instruction(IR_BYPASS);
    check_bypass_selected();
    tap_reset_by_tms();
    tap_to_idle();
    tap_shift(1'b0, '0, 32, captured);
    check_idcode_value(captured[31:0], "after Test-Logic-Reset by TMS");
    // again with another strap, from Shift-DR of BYPASS
    idcode_manufacturer = 11'h55A;
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_reset_by_tms();
    tap_to_idle();
    tap_shift(1'b0, '0, 32, captured);
    check_idcode_value(captured[31:0], "after Test-Logic-Reset by TMS from Shift-DR");
  endtask

  // IDCODE shifts paused after 13 bits, inside the version field after 30, and before the last bit, each against an
  // unpaused shift of the same capture
  task automatic run_idcode_paused_shift();
    logic [127:0] straight;
    logic [127:0] captured;
    int splits [3] = '{13, 30, 31};
    reset_all();
    tap_to_idle();
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, '0, 32, straight);
    check_idcode_value(straight[31:0], "in an unpaused shift");
    for (int index = 0; index < 3; index++) begin
      tap_shift_paused(1'b0, 128'(next_random()), 32, splits[index], 3 + index, index == 2, captured);
      check_idcode_value(captured[31:0], $sformatf("in a shift paused after %0d bits", splits[index]));
      if (captured[31:0] !== straight[31:0])
        fail($sformatf("IDCODE %h in a shift paused after %0d bits, %h unpaused", captured[31:0], splits[index],
                       straight[31:0]));
    end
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
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    case (test_name)
      "status_after_ring_reset": fork run_status_after_ring_reset(); join
      "status_during_reset": fork run_status_during_reset(); join
      "status_write_ones": fork run_status_write_ones(); join
      "idcode_after_trst": fork run_idcode_after_trst(); join
      "idcode_after_tms_reset": fork run_idcode_after_tms_reset(); join
      "idcode_paused_shift": fork run_idcode_paused_shift(); join
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    if (checks == 0)
      fail($sformatf("%s checked nothing", test_name));
    $display("%s: %0d reads checked, %0d errors, %0d cycles", test_name, checks, error_count, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
