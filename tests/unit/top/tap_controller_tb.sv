module tap_controller_tb #(
  parameter int RESET_LENGTH_PS = 120000
);

  localparam int TCK_HALF_PS = 10000;
  localparam int CLK_PERIOD_PS = 889;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam int ENGINE_FAIL_CYCLE = 50;
  localparam int ENGINE_DONE_CYCLE = 200;
  localparam int CAPTURE_DELAY_PS = 350000;

  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic [10:0] manufacturer;
  logic        bist_run;
  logic [7:0]  bist_done;
  logic [79:0] bist_fail;

  int passed;
  int failed;

  tap_controller u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .idcode_manufacturer (manufacturer),
    .bist_run            (bist_run),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // partition bist engines
  logic        clk;
  logic        rst_n;
  logic        engine_model;
  logic [79:0] fail_direct;
  logic [7:0]  done_direct;
  logic [79:0] fail_engine;
  logic [7:0]  done_engine;
  logic [79:0] fail_truth;

  assign bist_done = engine_model ? done_engine : done_direct;
  assign bist_fail = engine_model ? fail_engine : fail_direct;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_PS / 2) clk = 1'b1;
      #(CLK_PERIOD_PS - CLK_PERIOD_PS / 2) clk = 1'b0;
    end
  end

  // reset release through two stages, then the head register and the partition's hops
  logic [1:0] release_stages;
  logic [5:0] reset_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[4:0], ~release_stages[1]};
  end

  // after a reset the engine keeps its flags and waits for bist_run to fall and rise again
  for (genvar p = 0; p < 8; p++) begin : gen_engine
    localparam int HOPS = (p < 4) ? 4 - p : p - 3;
    logic       reset;
    logic [1:0] run_stages;
    logic       run;
    logic       mode;
    logic       start;
    logic       active;
    int         cycle;

    assign reset = reset_delay[HOPS];
    assign run = run_stages[1];
    assign start = run & ~mode & ~reset;

    always_ff @(posedge clk) begin
      run_stages <= {run_stages[0], bist_run};
      mode <= run;
    end

    always_ff @(posedge clk) begin
      if (start) begin
        fail_engine[10*p +: 10] <= 10'd0;
      end else if (active && cycle == ENGINE_FAIL_CYCLE) begin
        fail_engine[10*p +: 10] <= fail_truth[10*p +: 10];
      end
    end

    always_ff @(posedge clk) begin
      if (reset || !run) begin
        active <= 1'b0;
        done_engine[p] <= 1'b0;
        cycle <= 0;
      end else if (start) begin
        active <= 1'b1;
        cycle <= 0;
      end else if (active) begin
        cycle <= cycle + 1;
        if (cycle == ENGINE_DONE_CYCLE) begin
          done_engine[p] <= 1'b1;
          active <= 1'b0;
        end
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // one TCK cycle from a falling edge, tdo sampled before the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_PS - 1);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_PS);
    tck = 1'b0;
    #1;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    tick(tms_value, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++) begin
      step(1'b1);
    end
    step(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, code[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic scan_data(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], data_out[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  // BIST_CTRL to 0 and back to 1, then BIST_STATUS selected once the run is over
  task automatic rerun_bist();
    logic [3:0]   captured;
    logic [255:0] data_out;
    load_instruction(BIST_CTRL, captured);
    scan_data(1, 256'h0, data_out);
    scan_data(1, 256'h1, data_out);
    load_instruction(BIST_STATUS, captured);
    read_status_checked("status during a run");
    #((ENGINE_DONE_CYCLE + 20) * CLK_PERIOD_PS);
  endtask

  function automatic logic [31:0] idcode_value(input logic [10:0] strap);
    return {4'h1, 16'h5D31, strap, 1'b1};
  endfunction

  // the single one shifted in after a flush appears at tdo after exactly the register's length
  task automatic measure_length(output int length);
    logic [255:0] data_in;
    logic [255:0] data_out;
    data_in = '0;
    data_in[100] = 1'b1;
    scan_data(256, data_in, data_out);
    length = -1;
    for (int i = 255; i > 100; i--) begin
      if (data_out[i]) begin
        length = i - 100;
      end
    end
  endtask

  task automatic read_status(output logic [87:0] status);
    logic [255:0] data_out;
    scan_data(88, '0, data_out);
    status = data_out[87:0];
  endtask

  task automatic read_status_checked(input string label);
    logic [87:0] status;
    read_status(status);
    check_status(status, label);
  endtask

  task automatic check_status(input logic [87:0] status, input string label);
    for (int p = 0; p < 8; p++) begin
      if (status[p]) begin
        check(status[8 + 10*p +: 10] == fail_truth[10*p +: 10], $sformatf("%s: partition %0d done with flags %03h, expected %03h", label, p, status[8 + 10*p +: 10], fail_truth[10*p +: 10]));
      end else begin
        check(status[8 + 10*p +: 10] == 10'd0, $sformatf("%s: partition %0d not done but flags %03h", label, p, status[8 + 10*p +: 10]));
      end
    end
  endtask

  initial begin
    logic [3:0]   captured;
    logic [255:0] data_out;
    logic [87:0]  status;
    logic         bit_out;
    int           length;
    int           captures_done_low;
    int           captures_done_high;

    passed = 0;
    failed = 0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    rst_n = 1'b1;
    manufacturer = 11'h2A5;
    engine_model = 1'b0;
    done_direct = 8'd0;
    fail_direct = '0;
    fail_truth = '0;
    #1000;
    trst_n = 1'b0;
    rst_n = 1'b0;
    #(3 * TCK_HALF_PS);

    // trst_n release, then Run-Test/Idle, Select-DR, Capture-DR and Shift-DR on the next four edges
    trst_n = 1'b1;
    #(TCK_HALF_PS / 2);
    tick(1'b0, 1'b0, bit_out);
    check(u_tap.state == RUN_TEST_IDLE, "first edge after trst_n reaches Run-Test/Idle");
    tick(1'b1, 1'b0, bit_out);
    check(u_tap.state == SELECT_DR, "second edge reaches Select-DR");
    tick(1'b0, 1'b0, bit_out);
    check(u_tap.state == CAPTURE_DR, "third edge reaches Capture-DR");
    check(tdo_en == 1'b0, "tdo_en low in Capture-DR");
    check(tdo == 1'b0, "tdo low outside the shift states");
    tms = 1'b0;
    #(TCK_HALF_PS);
    tck = 1'b1;
    #1;
    check(u_tap.state == SHIFT_DR, "fourth edge reaches Shift-DR");
    check(tdo_en == 1'b0, "tdo_en waits for the falling edge");
    #(TCK_HALF_PS - 1);
    tck = 1'b0;
    #1;
    check(tdo_en == 1'b1, "tdo_en high after the falling edge in Shift-DR");
    check(tdo == 1'b1, "IDCODE bit 0 on tdo");
    for (int i = 0; i < 32; i++) begin
      tick(i == 31, 1'b0, data_out[i]);
    end
    check(data_out[31:0] == idcode_value(11'h2A5), $sformatf("IDCODE after trst_n is %08h", data_out[31:0]));
    check(tdo == 1'b0 && tdo_en == 1'b0, "tdo and tdo_en low in Exit1-DR");
    step(1'b1);
    step(1'b0);

    // release 2 ns before a rising edge
    trst_n = 1'b0;
    #(2 * TCK_HALF_PS - 2000);
    trst_n = 1'b1;
    #1000;
    tms = 1'b0;
    #1000;
    tck = 1'b1;
    #(TCK_HALF_PS);
    tck = 1'b0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    check(u_tap.state == SHIFT_DR && tdo_en, "Shift-DR reached with release 2 ns before the first edge");
    reset_by_tms();

    // IDCODE with another strap value, selected by instruction
    manufacturer = 11'h55A;
    load_instruction(IDCODE, captured);
    check(captured == 4'b0101, $sformatf("instruction capture %04b", captured));
    scan_data(32, '0, data_out);
    check(data_out[31:0] == idcode_value(11'h55A), $sformatf("IDCODE with strap 55a is %08h", data_out[31:0]));

    // IDCODE after Test-Logic-Reset by TMS
    load_instruction(BYPASS, captured);
    reset_by_tms();
    check(u_tap.instruction == IDCODE, "Test-Logic-Reset selects IDCODE");
    scan_data(32, '0, data_out);
    check(data_out[31:0] == idcode_value(11'h55A), "IDCODE read after Test-Logic-Reset by TMS");

    // register length of every code
    for (int code = 0; code < 16; code++) begin
      int expected;
      expected = (code == 1) ? 32 : (code == 9) ? 88 : 1;
      load_instruction(4'(code), captured);
      check(captured == 4'b0101, $sformatf("instruction capture %04b before code %04b", captured, code[3:0]));
      measure_length(length);
      check(length == expected, $sformatf("code %04b has length %0d, expected %0d", code[3:0], length, expected));
    end
    reset_by_tms();

    // bypass captures 0 and delays by one bit
    load_instruction(BYPASS, captured);
    scan_data(16, 256'hB5C3, data_out);
    check(data_out[15:0] == 16'h6B86, $sformatf("bypass output %04h", data_out[15:0]));
    load_instruction(4'b0110, captured);
    scan_data(16, 256'h8001, data_out);
    check(data_out[15:0] == 16'h0002, $sformatf("unused code 0110 output %04h", data_out[15:0]));

    // BIST_CTRL
    check(bist_run == 1'b0, "bist_run low after reset");
    load_instruction(BIST_CTRL, captured);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    tick(1'b1, 1'b1, bit_out);
    check(bit_out == 1'b0, "BIST_CTRL captures 0");
    check(bist_run == 1'b0, "bist_run unchanged before Update-DR");
    step(1'b1);
    check(bist_run == 1'b1, "bist_run set on Update-DR");
    step(1'b0);
    scan_data(1, '0, data_out);
    check(data_out[0] == 1'b1, "BIST_CTRL captures 1");
    check(bist_run == 1'b0, "bist_run cleared by a scan of 0");
    scan_data(1, 256'h1, data_out);
    check(bist_run == 1'b1, "bist_run set again");
    load_instruction(IDCODE, captured);
    check(bist_run == 1'b1, "bist_run kept across instruction loads");
    reset_by_tms();
    check(bist_run == 1'b0, "Test-Logic-Reset by TMS clears bist_run");

    // BIST_STATUS, flags read only behind the synchronized done
    fail_truth = {10'h001, 10'h000, 10'h200, 10'h3FF, 10'h0A5, 10'h020, 10'h000, 10'h111};
    fail_direct = fail_truth;
    done_direct = 8'h00;
    load_instruction(BIST_STATUS, captured);
    read_status(status);
    check(status == 88'd0, $sformatf("status with no done is %022h", status));
    done_direct = 8'b1010_0101;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    read_status(status);
    check(status[7:0] == 8'b1010_0101, $sformatf("done bits %02h", status[7:0]));
    check_status(status, "partial done");
    done_direct = 8'hFF;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    read_status(status);
    check(status == {fail_truth, 8'hFF}, $sformatf("status with every done is %022h", status));

    // trst_n with TCK stopped low in Shift-DR of BIST_CTRL
    load_instruction(BIST_CTRL, captured);
    scan_data(1, 256'h1, data_out);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    check(bist_run == 1'b1 && u_tap.state == SHIFT_DR && tdo_en, "stopped in Shift-DR with bist_run set");
    #(5 * TCK_HALF_PS);
    trst_n = 1'b0;
    #1000;
    check(u_tap.state == TEST_LOGIC_RESET, "trst_n alone reaches Test-Logic-Reset");
    check(u_tap.instruction == IDCODE, "trst_n alone selects IDCODE");
    check(bist_run == 1'b0, "trst_n alone clears BIST_CTRL");
    check(tdo_en == 1'b0, "trst_n alone drops tdo_en");
    tms = 1'b1;
    #1000;
    trst_n = 1'b1;
    #(TCK_HALF_PS);
    step(1'b0);
    scan_data(32, '0, data_out);
    check(data_out[31:0] == idcode_value(11'h55A), "IDCODE read after trst_n with TCK stopped");

    // trst_n with TCK stopped high in Pause-DR of BIST_CTRL
    load_instruction(BIST_CTRL, captured);
    scan_data(1, 256'h1, data_out);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    tms = 1'b0;
    #(TCK_HALF_PS);
    tck = 1'b1;
    #(5 * TCK_HALF_PS);
    check(bist_run == 1'b1 && u_tap.state == PAUSE_DR, "stopped high in Pause-DR with bist_run set");
    trst_n = 1'b0;
    #1000;
    check(u_tap.state == TEST_LOGIC_RESET && u_tap.instruction == IDCODE && !bist_run, "trst_n with TCK high clears the TAP");
    tms = 1'b1;
    trst_n = 1'b1;
    #(TCK_HALF_PS);
    tck = 1'b0;
    step(1'b0);

    // core reset during status reads
    engine_model = 1'b1;
    fail_truth = '0;
    fail_truth[10*2 + 5] = 1'b1;
    fail_truth[10*6 + 0] = 1'b1;
    fail_truth[10*6 + 9] = 1'b1;
    rst_n = 1'b1;
    #(20 * CLK_PERIOD_PS);
    load_instruction(BIST_STATUS, captured);
    read_status(status);
    check(status == 88'd0, $sformatf("status before any run is %022h", status));
    rerun_bist();
    read_status(status);
    check(status == {fail_truth, 8'hFF}, $sformatf("status after the run is %022h", status));

    // a reset early in a run leaves done low and no flag
    load_instruction(BIST_CTRL, captured);
    scan_data(1, 256'h0, data_out);
    scan_data(1, 256'h1, data_out);
    #(20 * CLK_PERIOD_PS);
    rst_n = 1'b0;
    #(RESET_LENGTH_PS);
    rst_n = 1'b1;
    #(400 * CLK_PERIOD_PS);
    load_instruction(BIST_STATUS, captured);
    read_status(status);
    check(status == 88'd0, $sformatf("status after a reset during a run is %022h", status));
    check(bist_run == 1'b1, "BIST_CTRL kept through the core reset");

    captures_done_low = 0;
    captures_done_high = 0;
    for (int lead = -20000; lead <= 100000; lead += 5000) begin
      rerun_bist();
      fork
        begin
          #(CAPTURE_DELAY_PS - 5 * TCK_HALF_PS);
          read_status(status);
        end
        begin
          #(CAPTURE_DELAY_PS - lead);
          rst_n = 1'b0;
          #(RESET_LENGTH_PS);
          rst_n = 1'b1;
        end
      join
      check_status(status, $sformatf("reset %0d ps before capture", lead));
      if (status[2] && status[6]) begin
        captures_done_high++;
      end else begin
        captures_done_low++;
      end
    end
    check(captures_done_low > 0 && captures_done_high > 0, "sweep saw done both low and high");
    $display("reset sweep: %0d captures with done low, %0d with done high", captures_done_low, captures_done_high);

    $display("tap_controller_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tap_controller_tb failed");
    end
    $finish;
  end

endmodule
