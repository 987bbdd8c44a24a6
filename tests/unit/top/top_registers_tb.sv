module top_registers_tb;

  localparam int CLK_PERIOD_PS = 889;
  localparam int RING_PERIOD_PS = 5000;
  localparam int CORE_RESET_PS = 120000;
  localparam int RING_RESET_PS = 40000;
  localparam logic [3:0] NODE = 4'd8;
  localparam logic [15:0] LOADING_DEFAULT = 16'd96;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        core_reset_n;
  logic        ring_reset_n;
  logic        reset;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        aligned;
  logic        matrix_overrun;
  logic [15:0] loading;

  int passed;
  int failed;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_PS / 2) clk = 1'b1;
      #(CLK_PERIOD_PS - CLK_PERIOD_PS / 2) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1300;
    forever begin
      #(RING_PERIOD_PS / 2) ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2) ring_clk = 1'b0;
    end
  end

  // resets as the cluster builds them
  reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (1'b0),
    .reset_n       (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    reset <= ~core_reset_n;
  end

  top_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .reset          (reset),
    .aligned        (aligned),
    .matrix_overrun (matrix_overrun),
    .loading        (loading)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // one access, words driven after the falling edge and read back one stage later
  task automatic ring_access(input logic [3:0] node, input logic write, input logic acknowledge, input logic [9:0] address, input logic [15:0] write_data, output logic [15:0] command_out, output logic [15:0] data_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {node, write, acknowledge, address};
    @(negedge ring_clk);
    check(ring_out_valid == 1'b1, "command word valid at the output");
    command_out = ring_out_data;
    ring_in_data = write_data;
    @(negedge ring_clk);
    check(ring_out_valid == 1'b1, "data word valid at the output");
    data_out = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic ring_send(input logic [15:0] command, input logic [15:0] write_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = write_data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [15:0] value);
    logic [15:0] command_out;
    logic [15:0] data_out;
    ring_access(NODE, 1'b1, 1'b0, address, value, command_out, data_out);
    check(command_out == {NODE, 2'b11, address}, $sformatf("write to %03h acknowledged as %04h", address, command_out));
    check(data_out == value, "write data passed on");
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] value);
    logic [15:0] command_out;
    ring_access(NODE, 1'b0, 1'b0, address, 16'hDEAD, command_out, value);
    check(command_out == {NODE, 2'b01, address}, $sformatf("read of %03h acknowledged as %04h", address, command_out));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_PS);
    rst_n = 1'b1;
    @(negedge reset);
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #(RING_RESET_PS);
    ring_rst_n = 1'b1;
    @(posedge ring_reset_n);
  endtask

  // both sides settle within two ring cycles and four clk cycles of the last write or reset
  task automatic check_loading(input logic [15:0] expected, input string label);
    logic [15:0] value;
    wait_ring(2);
    wait_clk(4);
    ring_read(10'h001, value);
    check(value == expected, $sformatf("%s: ring side LOADING %0d, expected %0d", label, value, expected));
    check(loading == expected, $sformatf("%s: clk side loading %0d, expected %0d", label, loading, expected));
  endtask

  task automatic pulse_overrun();
    @(negedge clk);
    matrix_overrun = 1'b1;
    @(negedge clk);
    matrix_overrun = 1'b0;
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] command_out;
    logic [15:0] data_out;
    logic [15:0] written;
    int          first_clk_ok;
    int          coincident;

    passed = 0;
    failed = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    aligned = 1'b0;
    matrix_overrun = 1'b0;
    #2000;

    // both resets at their minimum length
    fork
      core_reset();
      ring_reset();
    join
    check_loading(LOADING_DEFAULT, "after both resets");
    ring_read(10'h000, value);
    check(value == 16'h0D31, $sformatf("ID reads %04h", value));
    ring_read(10'h002, value);
    check(value == 16'h0000, $sformatf("STATUS after reset reads %04h", value));
    ring_read(10'h3A5, value);
    check(value == 16'h0000, "unlisted address reads 0");
    ring_access(4'd3, 1'b1, 1'b0, 10'h001, 16'h7777, command_out, data_out);
    check(command_out == {4'd3, 2'b10, 10'h001} && data_out == 16'h7777, "access to another node passes unchanged");
    ring_access(NODE, 1'b1, 1'b1, 10'h001, 16'h5555, command_out, data_out);
    check(command_out == {NODE, 2'b11, 10'h001} && data_out == 16'h5555, "acknowledged command passes unchanged");
    check_loading(LOADING_DEFAULT, "write with acknowledge already set is ignored");

    // every write count parity against each reset alone
    for (int writes = 1; writes <= 4; writes++) begin
      for (int which = 0; which < 2; which++) begin
        string label;
        label = $sformatf("%0d writes, %s reset", writes, which == 0 ? "ring" : "core");
        fork
          core_reset();
          ring_reset();
        join
        for (int i = 0; i < writes; i++) begin
          written = 16'h1000 + 16'(writes * 16 + i);
          ring_write(10'h001, written);
        end
        check_loading(written, {label, ", before"});
        if (which == 0) begin
          ring_reset();
          check_loading(LOADING_DEFAULT, {label, ", after"});
        end else begin
          core_reset();
          check(loading == written, $sformatf("%s: loading %0d in the first cycle after the core reset", label, loading));
          check_loading(written, {label, ", after"});
        end
      end
    end

    // an access in the first ring cycle after the ring reset
    ring_write(10'h001, 16'h0321);
    ring_rst_n = 1'b0;
    #(RING_RESET_PS);
    ring_rst_n = 1'b1;
    @(posedge ring_reset_n);
    ring_write(10'h001, 16'h0444);
    check_loading(16'h0444, "write in the first cycle after the ring reset");

    // a write during the core reset and the value in the first cycle after it
    rst_n = 1'b0;
    #(CORE_RESET_PS / 2);
    ring_write(10'h001, 16'h0555);
    #(CORE_RESET_PS / 2);
    rst_n = 1'b1;
    @(negedge reset);
    @(posedge clk);
    #1;
    check(loading == 16'h0555, "write during the core reset is seen in the first cycle after it");
    check_loading(16'h0555, "write during the core reset");

    // core reset ending in each cycle of a crossing in flight
    first_clk_ok = 0;
    for (int offset = 0; offset < 16; offset++) begin
      written = 16'h0600 + 16'(offset);
      rst_n = 1'b0;
      #(CORE_RESET_PS);
      fork
        ring_write(10'h001, written);
        begin
          @(posedge ring_in_valid);
          #(1800 + offset * 500);
          rst_n = 1'b1;
          @(negedge reset);
          @(posedge clk);
          #1;
          if (loading == written) begin
            first_clk_ok++;
          end
        end
      join
      check_loading(written, $sformatf("core reset released %0d ps after a write command", 1800 + offset * 500));
    end
    $display("core reset sweep: %0d of 16 releases already had the new value in their first cycle", first_clk_ok);

    // ring reset starting in each cycle of a crossing in flight
    for (int offset = 0; offset < 16; offset++) begin
      fork
        ring_send({NODE, 2'b10, 10'h001}, 16'h0700 + 16'(offset));
        begin
          @(posedge ring_in_valid);
          #(5000 + offset * 400);
          ring_reset();
        end
      join
      check_loading(LOADING_DEFAULT, $sformatf("ring reset %0d ps after a write command", 5000 + offset * 400));
    end

    // both resets together from a written state
    ring_write(10'h001, 16'h0800);
    check_loading(16'h0800, "before both resets");
    fork
      core_reset();
      ring_reset();
    join
    check_loading(LOADING_DEFAULT, "after both resets together");

    // the core reset alone restores a disturbed clk side
    ring_write(10'h001, 16'h0900);
    check_loading(16'h0900, "before the disturbance");
    @(negedge clk);
    force u_registers.loading = 16'h0BAD;
    @(negedge clk);
    release u_registers.loading;
    wait_clk(4);
    check(loading == 16'h0BAD, "clk side disturbed");
    core_reset();
    @(posedge clk);
    #1;
    check(loading == 16'h0900, "core reset alone reloads the ring value");
    check_loading(16'h0900, "after the disturbed core reset");

    // aligned status
    aligned = 1'b1;
    wait_ring(3);
    ring_read(10'h002, value);
    check(value == 16'h0001, $sformatf("STATUS with aligned reads %04h", value));
    ring_write(10'h002, 16'h0001);
    ring_read(10'h002, value);
    check(value == 16'h0001, "ALIGNED is read only");
    aligned = 1'b0;
    wait_ring(3);
    ring_read(10'h002, value);
    check(value == 16'h0000, "ALIGNED follows the head");

    // matrix overrun, sticky and write-1-to-clear
    pulse_overrun();
    wait_ring(4);
    ring_read(10'h002, value);
    check(value == 16'h0002, $sformatf("STATUS after an overrun reads %04h", value));
    ring_write(10'h002, 16'h0001);
    ring_read(10'h002, value);
    check(value == 16'h0002, "writing 0 to MATRIX_OVERRUN keeps it");
    ring_write(10'h002, 16'h0002);
    ring_read(10'h002, value);
    check(value == 16'h0000, "writing 1 clears MATRIX_OVERRUN");
    core_reset();
    wait_ring(4);
    ring_read(10'h002, value);
    check(value == 16'h0000, "core reset after an odd number of overruns sets nothing");
    pulse_overrun();
    wait_ring(4);
    ring_read(10'h002, value);
    check(value == 16'h0002, "overrun after the core reset is seen");
    ring_reset();
    wait_ring(4);
    ring_read(10'h002, value);
    check(value == 16'h0000, "ring reset clears MATRIX_OVERRUN and sets nothing");
    pulse_overrun();
    wait_ring(4);
    ring_read(10'h002, value);
    check(value == 16'h0002, "overrun after the ring reset is seen");

    // overrun against a clear in nearby cycles, a new overrun wins
    coincident = 0;
    for (int offset = 0; offset < 40; offset++) begin
      int event_cycle;
      int clear_cycle;
      int cycle;
      ring_write(10'h002, 16'h0002);
      wait_ring(4);
      ring_read(10'h002, value);
      check(value == 16'h0000, "flag clear before a coincidence trial");
      event_cycle = -1;
      clear_cycle = -1;
      cycle = 0;
      fork
        ring_write(10'h002, 16'h0002);
        begin
          #(offset * 350);
          pulse_overrun();
        end
        begin
          repeat (12) begin
            @(posedge ring_clk);
            #1;
            cycle++;
            if (u_registers.overrun_event) begin
              event_cycle = cycle;
            end
            if (u_registers.reg_write) begin
              clear_cycle = cycle;
            end
          end
        end
      join
      wait_ring(4);
      ring_read(10'h002, value);
      if (event_cycle == clear_cycle) begin
        coincident++;
      end
      check(value[1] == (event_cycle >= clear_cycle), $sformatf("overrun %0d ps into a clear: event cycle %0d, clear cycle %0d, flag %0d", offset * 350, event_cycle, clear_cycle, value[1]));
    end
    check(coincident > 0, "an overrun met a clear in the same cycle");
    $display("overrun sweep: %0d of 40 trials met the clear in its cycle", coincident);

    $display("top_registers_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("top_registers_tb failed");
    end
    $finish;
  end

endmodule
