`timescale 1ns/100fs

module bist_tap_tb;

  localparam real CLK_NS = 0.8889;
  localparam real RING_NS = 5.0;
  localparam real TCK_NS = 20.0;
  localparam real RST_NS = 120.0;
  localparam real RING_RST_NS = 40.0;
  localparam real TRST_NS = 20.0;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] UNLISTED = 4'b0110;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] VERSION = 4'h1;
  localparam logic [15:0] PART_NUMBER = 16'h5D31;
  localparam int STATUS_BITS = 88;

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
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_clock(bit_index == 3, code[bit_index], 1'b1, captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle through Shift-DR and back, or from Capture-DR with from_idle off
  task automatic scan_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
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

  // the bypass length is the shift between the bits sent and the bits seen, with the captured 0 first
  task automatic check_bypass(input logic [3:0] code, output int length);
    logic [3:0] captured;
    logic [127:0] sent;
    logic [127:0] seen;
    load_instruction(code, captured);
    sent = 128'h0;
    sent[31:0] = 32'hB5E3_0D27;
    scan_data(40, sent, seen);
    length = -1;
    for (int shift = 0; shift < 8 && length < 0; shift++) begin
      if (seen[shift +: 32] === sent[31:0]) begin
        length = shift;
      end
    end
    $display("bypass length %0d for instruction %04b, first bit %b", length, code, seen[0]);
    if (length != 1 || seen[0] !== 1'b0) begin
      $display("FAIL bypass: length %0d and first bit %b for instruction %04b", length, seen[0], code);
      failures++;
    end
  endtask

  // the register captures on the third rising TCK edge of the read
  task automatic read_status(output logic [7:0] done, output logic [79:0] flags, output real captured_at);
    logic [127:0] seen;
    captured_at = $realtime + 2.5 * TCK_NS;
    scan_data(STATUS_BITS, 128'h0, seen);
    done = seen[7:0];
    flags = seen[87:8];
  endtask

  initial begin
    logic [3:0] captured;
    logic [127:0] seen;
    logic [7:0] done;
    logic [79:0] flags;
    int bypass_length;
    logic [31:0] first_idcode;
    logic [31:0] second_idcode;
    int unlisted_length;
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

    // IDCODE straight after reset, then by its code with a second strap value
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    scan_data(32, 128'h0, seen, 1'b0);
    check_idcode(seen[31:0], "after reset");
    first_idcode = seen[31:0];

    strap = 11'h2CE;
    load_instruction(IDCODE, captured);
    $display("instruction capture %04b", captured);
    if (captured !== IR_CAPTURE) begin
      $display("FAIL instruction capture: %04b", captured);
      failures++;
    end
    scan_data(32, 128'h0, seen);
    check_idcode(seen[31:0], "instruction 0001");
    second_idcode = seen[31:0];

    check_bypass(BYPASS, bypass_length);
    check_bypass(UNLISTED, unlisted_length);

    // March C- on all 80 macros, with one read of the status near the middle of the run
    load_instruction(BIST_CTRL, captured);
    scan_data(1, 128'h1, seen);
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
    $display("RESULT %s IDCODE 0x%08h and 0x%08h, bypass length %0d (1111) and %0d (0110), BIST done 0x%02h, %0d of 80 %s",
             failures ? "FAIL" : "PASS", first_idcode, second_idcode, bypass_length, unlisted_length, done, failed_count,
             "macros failed");
    $finish;
  end

endmodule
