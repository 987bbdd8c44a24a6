`timescale 1ns/100fs

module bist_tap_tb;

  import tap_description_pkg::*;

  localparam real CLK_NS = 0.8889;
  localparam real RING_NS = 5.0;
  localparam real TCK_NS = 20.0;
  localparam real RST_NS = 120.0;
  localparam real RING_RST_NS = 40.0;
  localparam real TRST_NS = 20.0;

  localparam int SHIFT_BITS = 256;
  localparam int MARK_BITS = 32;
  localparam logic [MARK_BITS-1:0] MARK = 32'hB5E3_0D27;

  // the run ends 2,566 clk cycles after bist_run, and done takes three TCK edges to be seen
  localparam real BIST_WAIT_NS = 2566 * CLK_NS + 6 * TCK_NS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [10:0] strap = 11'h5A3;
  logic tdo;
  logic tdo_en;
  int failures = 0;
  int enable_errors = 0;

  demapper_cluster dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .eq_valid            (1'b0),
    .eq_data             (140'd0),
    .llr_valid           (),
    .llr_data            (),
    .llr_tag             (),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (1'b0),
    .ring_in_data        (16'd0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .tck                 (tck),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .trst_n              (trst_n),
    .idcode_manufacturer (strap),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            ()
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // one TCK period as a tester drives it: TMS and TDI well after the falling edge, TDO read just before the rising edge
  task automatic tap_clock(input logic mode, input logic data, input logic shifting, output logic out);
    #(TCK_NS / 4);
    tms = mode;
    tdi = data;
    #(TCK_NS / 4 - 0.1);
    out = tdo;
    if (tdo_en !== shifting) begin
      enable_errors++;
    end
    #0.1;
    tck = 1'b1;
    #(TCK_NS / 2);
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_clock(mode, 1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle through Shift-IR and back, returning the captured instruction bits
  task automatic load_instruction(input logic [IR_LENGTH-1:0] code, output logic [IR_LENGTH-1:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < IR_LENGTH; bit_index++) begin
      tap_clock(bit_index == IR_LENGTH - 1, code[bit_index], 1'b1, captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle through Shift-DR and back, or from Capture-DR with from_idle off
  task automatic scan_data(input int length, input logic [SHIFT_BITS-1:0] data_in, output logic [SHIFT_BITS-1:0] data_out,
                           input bit from_idle = 1'b1);
    data_out = 'x;
    if (from_idle) begin
      tap_move(1'b1);
      tap_move(1'b0);
    end
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_clock(bit_index == length - 1, data_in[bit_index], 1'b1, data_out[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  function automatic logic [31:0] expected_idcode(input logic [10:0] manufacturer);
    return {VERSION, PART_NUMBER, manufacturer, 1'b1};
  endfunction

  task automatic check_idcode(input logic [31:0] seen, input string how);
    $display("idcode 0x%08h expected 0x%08h (%s, strap 0x%03h)", seen, expected_idcode(strap), how, strap);
    if (seen !== expected_idcode(strap)) begin
      $display("FAIL idcode: 0x%08h read, 0x%08h expected", seen, expected_idcode(strap));
      failures++;
    end
  endtask

  // a register's length is the shift between a mark sent and the mark seen; the bits after the mark are 0, so that
  // BIST_CTRL keeps bist_run low on Update-DR
  task automatic measure_length(input logic [IR_LENGTH-1:0] code, output int length, output logic first_bit);
    logic [IR_LENGTH-1:0] captured;
    logic [SHIFT_BITS-1:0] sent;
    logic [SHIFT_BITS-1:0] seen;
    load_instruction(code, captured);
    sent = '0;
    sent[MARK_BITS-1:0] = MARK;
    scan_data(SHIFT_BITS, sent, seen);
    length = -1;
    for (int shift = 0; shift <= SHIFT_BITS - MARK_BITS && length < 0; shift++) begin
      if (seen[shift +: MARK_BITS] === MARK) begin
        length = shift;
      end
    end
    first_bit = seen[0];
  endtask

  // every code that the description lists, and every other code, which must select BYPASS
  task automatic check_lengths(output string listed, output int unlisted, output int unlisted_bypass);
    int length;
    logic first_bit;
    bit is_listed;
    listed = "";
    for (int index = 0; index < REGISTERS; index++) begin
      measure_length(REGISTER_CODE[index], length, first_bit);
      $display("length %0d for %s (%b), %0d described", length, REGISTER_NAME[index], REGISTER_CODE[index],
               REGISTER_LENGTH[index]);
      listed = {listed, $sformatf("%s%s %0d", index ? ", " : "", REGISTER_NAME[index], length)};
      if (length != REGISTER_LENGTH[index]) begin
        $display("FAIL length of %s: %0d measured, %0d described", REGISTER_NAME[index], length,
                 REGISTER_LENGTH[index]);
        failures++;
      end
      if (REGISTER_CODE[index] == BYPASS && first_bit !== 1'b0) begin
        $display("FAIL bypass: first bit %b for %b, where BYPASS captures 0", first_bit, BYPASS);
        failures++;
      end
    end
    unlisted = 0;
    unlisted_bypass = 0;
    for (int code = 0; code < 2 ** IR_LENGTH; code++) begin
      is_listed = 1'b0;
      for (int index = 0; index < REGISTERS; index++) begin
        is_listed |= REGISTER_CODE[index] == IR_LENGTH'(code);
      end
      if (is_listed) begin
        continue;
      end
      measure_length(IR_LENGTH'(code), length, first_bit);
      unlisted++;
      if (length == BYPASS_LENGTH && first_bit === 1'b0) begin
        unlisted_bypass++;
      end else begin
        $display("FAIL unlisted code %b: length %0d and first bit %b, where BYPASS has %0d and 0", IR_LENGTH'(code),
                 length, first_bit, BYPASS_LENGTH);
        failures++;
      end
    end
  endtask

  // the register captures on the third rising TCK edge of the read
  task automatic read_status(output logic [7:0] done, output logic [79:0] flags, output real captured_at);
    logic [SHIFT_BITS-1:0] seen;
    captured_at = $realtime + 2.5 * TCK_NS;
    scan_data(BIST_STATUS_LENGTH, '0, seen);
    done = seen[7:0];
    flags = seen[87:8];
  endtask

  initial begin
    logic [IR_LENGTH-1:0] captured;
    logic [SHIFT_BITS-1:0] seen;
    logic [SHIFT_BITS-1:0] run;
    logic [7:0] done;
    logic [79:0] flags;
    logic [31:0] first_idcode;
    logic [31:0] second_idcode;
    string lengths;
    int unlisted;
    int unlisted_bypass;
    real run_start;
    real captured_at;
    string failed_flags;
    int failed_count;

    // the three resets together from the start, each released after its minimum length, TMS high as trst_n rises
    // asserted here rather than where they are declared, so that the asynchronous resets see a falling edge
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      #(TRST_NS) trst_n = 1'b1;
      #(RING_RST_NS) ring_rst_n = 1'b1;
      #(RST_NS) rst_n = 1'b1;
    join
    #(TCK_NS);

    // the description's reset instruction straight after reset, then IDCODE by its code with a second strap value
    if (RESET_INSTRUCTION !== IDCODE) begin
      $display("FAIL reset instruction: %b described, where the bench reads IDCODE (%b) after reset",
               RESET_INSTRUCTION, IDCODE);
      failures++;
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    scan_data(IDCODE_LENGTH, '0, seen, 1'b0);
    check_idcode(seen[31:0], "after reset");
    first_idcode = seen[31:0];

    strap = 11'h2CE;
    load_instruction(IDCODE, captured);
    $display("instruction capture %b, %b described", captured, IR_CAPTURE);
    if (captured !== IR_CAPTURE) begin
      $display("FAIL instruction capture: %b read, %b described", captured, IR_CAPTURE);
      failures++;
    end
    scan_data(IDCODE_LENGTH, '0, seen);
    check_idcode(seen[31:0], $sformatf("instruction %b", IDCODE));
    second_idcode = seen[31:0];

    check_lengths(lengths, unlisted, unlisted_bypass);

    // March C- on all 80 macros, with one read of the status near the middle of the run
    load_instruction(BIST_CTRL, captured);
    run = '0;
    run[0] = 1'b1;
    scan_data(BIST_CTRL_LENGTH, run, seen);
    run_start = $realtime;
    load_instruction(BIST_STATUS, captured);
    while ($realtime - run_start < BIST_WAIT_NS / 2) begin
      tap_move(1'b0);
    end
    read_status(done, flags, captured_at);
    $display("status captured %0.0f ns into the run: done 0x%02h, flags 0x%020h", captured_at - run_start, done, flags);
    if (done !== 8'h00 || flags !== '0) begin
      $display("FAIL status in the run: done 0x%02h, flags 0x%020h", done, flags);
      failures++;
    end

    while ($realtime - run_start < BIST_WAIT_NS) begin
      tap_move(1'b0);
    end
    read_status(done, flags, captured_at);
    $display("status captured %0.0f ns into the run: done 0x%02h, flags 0x%020h", captured_at - run_start, done, flags);
    failed_flags = "";
    failed_count = 0;
    for (int flag = 0; flag < 80; flag++) begin
      if (flags[flag] !== 1'b0) begin
        failed_count++;
        failed_flags = {failed_flags, $sformatf(" %0d", flag + 8)};
        $display("macro %0d of partition %0d failed (status bit %0d reads %b)", flag % 10, flag / 10, flag + 8,
                 flags[flag]);
      end
    end
    $display("failed status bits:%s", failed_flags == "" ? " none" : failed_flags);
    if (done !== 8'hFF || flags !== '0) begin
      $display("FAIL bist: done 0x%02h, status bits%s failed", done, failed_flags == "" ? " none" : failed_flags);
      failures++;
    end

    if (enable_errors) begin
      $display("FAIL tdo_en: wrong in %0d TCK cycles", enable_errors);
      failures++;
    end
    $display("RESULT %s IDCODE 0x%08h and 0x%08h, lengths %s measured against the description, %0d of %0d unlisted codes select BYPASS, %s",
             failures ? "FAIL" : "PASS", first_idcode, second_idcode, lengths, unlisted_bypass, unlisted,
             $sformatf("BIST done 0x%02h, %0d of 80 macros failed", done, failed_count));
    $finish;
  end

endmodule
