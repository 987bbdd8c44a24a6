module bist_engine_tb;

  localparam int CLK_PERIOD = 889;
  localparam int MACROS = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic bist_run = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // engine on model copies with fault injection
  logic         mode;
  logic         done;
  logic [9:0]   fail;
  logic [4:0]   covariance_ren;
  logic [29:0]  covariance_raddr;
  logic [4:0]   covariance_wen;
  logic [29:0]  covariance_waddr;
  logic [319:0] covariance_wdata;
  logic [319:0] covariance_rdata;
  logic [3:0]   window_ce;
  logic [3:0]   window_we;
  logic [31:0]  window_addr;
  logic [255:0] window_wdata;
  logic [255:0] window_rdata;
  logic         coefficient_ce;
  logic         coefficient_we;
  logic [5:0]   coefficient_addr;
  logic [255:0] coefficient_wdata;
  logic [255:0] coefficient_rdata;

  logic [MACROS-1:0] fault_enable = '0;
  logic [7:0]        fault_address = '0;
  int                fault_bit = 0;
  logic              fault_value = 1'b0;

  bist_engine u_engine (
    .clk               (clk),
    .reset             (reset),
    .bist_run          (bist_run),
    .bist_mode         (mode),
    .bist_done         (done),
    .bist_fail         (fail),
    .covariance_ren    (covariance_ren),
    .covariance_raddr  (covariance_raddr),
    .covariance_wen    (covariance_wen),
    .covariance_waddr  (covariance_waddr),
    .covariance_wdata  (covariance_wdata),
    .covariance_rdata  (covariance_rdata),
    .window_ce         (window_ce),
    .window_we         (window_we),
    .window_addr       (window_addr),
    .window_wdata      (window_wdata),
    .window_rdata      (window_rdata),
    .coefficient_ce    (coefficient_ce),
    .coefficient_we    (coefficient_we),
    .coefficient_addr  (coefficient_addr),
    .coefficient_wdata (coefficient_wdata),
    .coefficient_rdata (coefficient_rdata)
  );

  for (genvar m = 0; m < 5; m++) begin : gen_covariance
    faulty_regfile u_macro (
      .rclk          (clk),
      .ren_in        (covariance_ren[m]),
      .raddr_in      (covariance_raddr[6*m +: 6]),
      .rdata_out     (covariance_rdata[64*m +: 64]),
      .wclk          (clk),
      .wen_in        (covariance_wen[m]),
      .waddr_in      (covariance_waddr[6*m +: 6]),
      .wdata_in      (covariance_wdata[64*m +: 64]),
      .wmask_in      ({64{1'b1}}),
      .fault_enable  (fault_enable[m]),
      .fault_address (fault_address[5:0]),
      .fault_bit     (fault_bit),
      .fault_value   (fault_value)
    );
  end

  for (genvar b = 0; b < 4; b++) begin : gen_window
    faulty_ram #(.WORDS(256), .WIDTH(64), .ADDRESS_BITS(8)) u_macro (
      .clk           (clk),
      .ce_in         (window_ce[b]),
      .we_in         (window_we[b]),
      .addr_in       (window_addr[8*b +: 8]),
      .wd_in         (window_wdata[64*b +: 64]),
      .rd_out        (window_rdata[64*b +: 64]),
      .fault_enable  (fault_enable[5+b]),
      .fault_address (fault_address),
      .fault_bit     (fault_bit),
      .fault_value   (fault_value)
    );
  end

  faulty_ram #(.WORDS(64), .WIDTH(256), .ADDRESS_BITS(6)) u_coefficient (
    .clk           (clk),
    .ce_in         (coefficient_ce),
    .we_in         (coefficient_we),
    .addr_in       (coefficient_addr),
    .wd_in         (coefficient_wdata),
    .rd_out        (coefficient_rdata),
    .fault_enable  (fault_enable[9]),
    .fault_address (fault_address[5:0]),
    .fault_bit     (fault_bit),
    .fault_value   (fault_value)
  );

  // second engine on the wrappers and the macro models
  logic         wrapped_mode;
  logic         wrapped_done;
  logic [9:0]   wrapped_fail;
  logic [4:0]   wrapped_covariance_ren;
  logic [29:0]  wrapped_covariance_raddr;
  logic [4:0]   wrapped_covariance_wen;
  logic [29:0]  wrapped_covariance_waddr;
  logic [319:0] wrapped_covariance_wdata;
  logic [319:0] wrapped_covariance_rdata;
  logic [3:0]   wrapped_window_ce;
  logic [3:0]   wrapped_window_we;
  logic [31:0]  wrapped_window_addr;
  logic [255:0] wrapped_window_wdata;
  logic [255:0] wrapped_window_rdata;
  logic         wrapped_coefficient_ce;
  logic         wrapped_coefficient_we;
  logic [5:0]   wrapped_coefficient_addr;
  logic [255:0] wrapped_coefficient_wdata;
  logic [255:0] wrapped_coefficient_rdata;

  bist_engine u_wrapped_engine (
    .clk               (clk),
    .reset             (reset),
    .bist_run          (bist_run),
    .bist_mode         (wrapped_mode),
    .bist_done         (wrapped_done),
    .bist_fail         (wrapped_fail),
    .covariance_ren    (wrapped_covariance_ren),
    .covariance_raddr  (wrapped_covariance_raddr),
    .covariance_wen    (wrapped_covariance_wen),
    .covariance_waddr  (wrapped_covariance_waddr),
    .covariance_wdata  (wrapped_covariance_wdata),
    .covariance_rdata  (wrapped_covariance_rdata),
    .window_ce         (wrapped_window_ce),
    .window_we         (wrapped_window_we),
    .window_addr       (wrapped_window_addr),
    .window_wdata      (wrapped_window_wdata),
    .window_rdata      (wrapped_window_rdata),
    .coefficient_ce    (wrapped_coefficient_ce),
    .coefficient_we    (wrapped_coefficient_we),
    .coefficient_addr  (wrapped_coefficient_addr),
    .coefficient_wdata (wrapped_coefficient_wdata),
    .coefficient_rdata (wrapped_coefficient_rdata)
  );

  // functional side of the wrappers
  logic         functional_ren = 1'b0;
  logic         functional_wen = 1'b0;
  logic         functional_ce = 1'b0;
  logic         functional_we = 1'b0;
  logic [7:0]   functional_addr = '0;
  logic [255:0] functional_wdata = '0;

  for (genvar m = 0; m < 5; m++) begin : gen_covariance_wrapper
    sram_covariance u_bank (
      .clk         (clk),
      .bist_active (wrapped_mode),
      .ren         (functional_ren),
      .raddr       (functional_addr[5:0]),
      .rdata       (wrapped_covariance_rdata[64*m +: 64]),
      .wen         (functional_wen),
      .waddr       (functional_addr[5:0]),
      .wdata       (functional_wdata[63:0]),
      .bist_ren    (wrapped_covariance_ren[m]),
      .bist_raddr  (wrapped_covariance_raddr[6*m +: 6]),
      .bist_wen    (wrapped_covariance_wen[m]),
      .bist_waddr  (wrapped_covariance_waddr[6*m +: 6]),
      .bist_wdata  (wrapped_covariance_wdata[64*m +: 64])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : gen_window_wrapper
    sram_window u_bank (
      .clk         (clk),
      .bist_active (wrapped_mode),
      .ce          (functional_ce),
      .we          (functional_we),
      .addr        (functional_addr),
      .wdata       (functional_wdata[63:0]),
      .rdata       (wrapped_window_rdata[64*b +: 64]),
      .bist_ce     (wrapped_window_ce[b]),
      .bist_we     (wrapped_window_we[b]),
      .bist_addr   (wrapped_window_addr[8*b +: 8]),
      .bist_wdata  (wrapped_window_wdata[64*b +: 64])
    );
  end

  sram_coefficient u_coefficient_wrapper (
    .clk         (clk),
    .bist_active (wrapped_mode),
    .ce          (functional_ce),
    .we          (functional_we),
    .addr        (functional_addr[5:0]),
    .wdata       (functional_wdata),
    .rdata       (wrapped_coefficient_rdata),
    .bist_ce     (wrapped_coefficient_ce),
    .bist_we     (wrapped_coefficient_we),
    .bist_addr   (wrapped_coefficient_addr),
    .bist_wdata  (wrapped_coefficient_wdata)
  );

  // run control, with bist_run changing away from clk edges as it does from tck
  int run_length;

  task automatic raise_run();
    #(CLK_PERIOD / 3);
    bist_run = 1'b1;
  endtask

  task automatic drop_run();
    #(CLK_PERIOD / 3);
    bist_run = 1'b0;
    repeat (4) @(posedge clk);
    check(!done && !mode, "done and mode fall after run falls");
  endtask

  task automatic full_run(input logic [9:0] expected);
    int cycles;
    raise_run();
    cycles = 0;
    while (!done && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    run_length = cycles;
    check(done, "done rises");
    check(fail == expected, $sformatf("fail flags %b, expected %b", fail, expected));
    repeat (20) @(posedge clk);
    check(done, "done stays while run is high");
    check(fail == expected, "fail flags stay while done");
  endtask

  task automatic wait_flag(input int index, output int cycles);
    cycles = 0;
    while (!fail[index] && !done && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  int fault_count = 0;
  int wait_cycles;
  logic [9:0] kept;

  initial begin
    repeat (10) @(posedge clk);
    reset = 1'b0;
    repeat (5) @(posedge clk);

    // good macros
    full_run(10'b0);
    check(wrapped_done && wrapped_fail == 10'b0, "wrapped macros pass");
    $display("run length %0d cycles from bist_run to done", run_length);
    drop_run();

    // one stuck cell at a time in every macro
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < 6; k++) begin
        int depth;
        int width;
        depth = (m >= 5 && m < 9) ? 256 : 64;
        width = (m == 9) ? 256 : 64;
        case (k)
          0: fault_address = 8'd0;
          1: fault_address = 8'(depth - 1);
          default: fault_address = 8'($urandom_range(depth - 1));
        endcase
        fault_bit = (k == 1) ? width - 1 : ((k == 0) ? 0 : $urandom_range(width - 1));
        fault_value = k[0];
        fault_enable = '0;
        fault_enable[m] = 1'b1;
        full_run(10'(1) << m);
        check(wrapped_fail == 10'b0, "wrapped macros pass with the fault elsewhere");
        fault_count++;
        drop_run();
      end
    end
    fault_enable = '0;
    $display("faults injected %0d", fault_count);

    // reset after done keeps the flags
    fault_enable[3] = 1'b1;
    fault_address = 8'd17;
    fault_bit = 9;
    fault_value = 1'b1;
    full_run(10'b0000001000);
    @(posedge clk);
    reset = 1'b1;
    repeat (3) @(posedge clk);
    check(!done, "reset clears done");
    check(fail == 10'b0000001000, "reset keeps the flags after done");
    repeat (130) @(posedge clk);
    reset = 1'b0;
    repeat (50) @(posedge clk);
    check(!done && fail == 10'b0000001000, "no new run while run stays high");
    check(mode, "mode stays with run after reset");
    drop_run();

    // reset during a run, after the flag has fired
    raise_run();
    while (!mode) begin
      @(posedge clk);
    end
    @(posedge clk);
    check(fail == 10'b0, "a new run clears the flags");
    wait_flag(3, wait_cycles);
    check(fail == 10'b0000001000 && !done, "flag fires before done");
    repeat (7) @(posedge clk);
    reset = 1'b1;
    repeat (130) @(posedge clk);
    check(fail == 10'b0000001000, "reset during a run keeps the flags");
    reset = 1'b0;
    repeat (3000) @(posedge clk);
    check(!done, "no done after an interrupted run");
    drop_run();

    // a new run clears the flags
    fault_enable = '0;
    full_run(10'b0);
    drop_run();

    // run falls in mid-run
    for (int cut = 1; cut < 2600; cut += 397) begin
      raise_run();
      repeat (cut) @(posedge clk);
      bist_run = 1'b0;
      repeat (4) @(posedge clk);
      check(!mode && !done, "mode falls when run falls in mid-run");
      repeat (10) @(posedge clk);
    end
    full_run(10'b0);
    drop_run();

    // functional path through the wrappers after a run
    @(negedge clk);
    functional_ce = 1'b1;
    functional_we = 1'b1;
    functional_wen = 1'b1;
    functional_addr = 8'd5;
    functional_wdata = {4{64'h0123_4567_89ab_cdef}};
    @(negedge clk);
    functional_we = 1'b0;
    functional_wen = 1'b0;
    functional_ren = 1'b1;
    @(negedge clk);
    functional_ce = 1'b0;
    functional_ren = 1'b0;
    check(wrapped_covariance_rdata == {5{64'h0123_4567_89ab_cdef}}, "covariance functional read");
    check(wrapped_window_rdata == {4{64'h0123_4567_89ab_cdef}}, "window functional read");
    check(wrapped_coefficient_rdata == {4{64'h0123_4567_89ab_cdef}}, "coefficient functional read");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("bist_engine_tb failed");
    end
    $finish;
  end

endmodule
