module partition_registers_tb;

  localparam int CLK_PERIOD = 889;
  localparam int RING_PERIOD = 5000;
  localparam int CLK_RESET_CYCLES = 135;
  localparam int RING_RESET_CYCLES = 8;
  localparam logic [2:0] PARTITION = 3'd6;

  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] MEM_ROW = 10'h001;
  localparam logic [9:0] MEM_CMD = 10'h002;
  localparam logic [9:0] MEM_WDATA = 10'h010;
  localparam logic [9:0] MEM_RDATA = 10'h020;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // clk starts at a random phase of ring_clk
  initial begin
    #($urandom_range(CLK_PERIOD - 1));
    forever begin
      #(CLK_PERIOD / 2) clk = !clk;
    end
  end

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  logic         reset = 1'b1;
  logic         ring_reset_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         tag_error_set = 1'b0;
  logic         late_error_set = 1'b0;
  logic         mem_request;
  logic         mem_write;
  logic [5:0]   mem_row;
  logic [255:0] mem_wdata;
  logic         mem_done;
  logic [255:0] mem_rdata;
  logic [255:0] read_data;
  logic         coef_written;
  logic [5:0]   coef_written_row;
  logic         memory_under_test = 1'b0;

  partition_registers u_dut (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .clk            (clk),
    .reset          (reset),
    .partition_id   (PARTITION),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tag_error_set  (tag_error_set),
    .late_error_set (late_error_set),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_row        (mem_row),
    .mem_wdata      (mem_wdata),
    .mem_done       (mem_done),
    .mem_rdata      (mem_rdata)
  );

  coefficient_memory u_memory (
    .clk              (clk),
    .reset            (reset),
    .partition_id     (PARTITION),
    .coef_valid       (1'b0),
    .coef_tag         (7'd0),
    .coef_data        (64'd0),
    .read_en          (1'b0),
    .read_row         (6'd0),
    .read_data        (read_data),
    .coef_written     (coef_written),
    .coef_written_row (coef_written_row),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_row          (mem_row),
    .mem_wdata        (mem_wdata),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata),
    .bist_active      (memory_under_test),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (6'd0),
    .bist_wdata       ('0)
  );

  // accesses that reach the macro
  int macro_accesses = 0;
  int macro_writes = 0;

  always @(posedge clk) begin
    if (u_memory.u_sram.u_macro.ce_in === 1'b1) begin
      macro_accesses++;
      if (u_memory.u_sram.u_macro.we_in === 1'b1) begin
        macro_writes++;
      end
    end
  end

  // longest BUSY of an access that no reset or test cuts
  int busy_cycles = 0;
  int busy_longest = 0;
  bit busy_disturbed = 1'b0;

  always @(posedge ring_clk) begin
    if (u_dut.waiting === 1'b1) begin
      busy_cycles++;
      if (!ring_reset_n || reset || memory_under_test) begin
        busy_disturbed = 1'b1;
      end
    end else begin
      if (busy_cycles > busy_longest && !busy_disturbed) begin
        busy_longest = busy_cycles;
      end
      busy_cycles = 0;
      busy_disturbed = 1'b0;
    end
  end

  // ring words are driven and sampled on the falling edge
  logic [15:0] echo_command;
  logic [15:0] echo_data;
  logic        echo_valid;

  task automatic ring_access(input logic [3:0] node, input logic write, input logic acknowledged, input logic [9:0] address, input logic [15:0] wdata);
    ring_in_valid = 1'b1;
    ring_in_data = {node, write, acknowledged, address};
    @(negedge ring_clk);
    echo_command = ring_out_data;
    echo_valid = ring_out_valid;
    ring_in_data = wdata;
    @(negedge ring_clk);
    echo_data = ring_out_data;
    echo_valid = echo_valid && ring_out_valid;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [15:0] value);
    ring_access({1'b0, PARTITION}, 1'b1, 1'b0, address, value);
    check(echo_valid && echo_command == {1'b0, PARTITION, 2'b11, address}, $sformatf("write %h acknowledged", address));
    check(echo_data == value, "write data passes");
  endtask

  task automatic read_register(input logic [9:0] address, output logic [15:0] value);
    ring_access({1'b0, PARTITION}, 1'b0, 1'b0, address, 16'hdead);
    check(echo_valid && echo_command == {1'b0, PARTITION, 2'b01, address}, $sformatf("read %h acknowledged", address));
    value = echo_data;
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // memory contents as the ring has written them, and the word of the last read, which MEM_RDATA shows until the next
  // read starts, a read is aborted or the ring is reset
  logic [255:0] rows [64];
  logic [255:0] word;
  logic [15:0]  value;
  logic [255:0] last_read = '0;

  task automatic wait_idle(output logic aborted);
    int polls;
    polls = 0;
    value = 16'h0001;
    while (value[0] && polls < 50) begin
      read_register(MEM_CMD, value);
      polls++;
    end
    check(!value[0], "access finishes");
    aborted = value[1];
  endtask

  task automatic load_word(input logic [255:0] data);
    for (int i = 0; i < 16; i++) begin
      write_register(MEM_WDATA + 10'(i), data[16*i +: 16]);
    end
  endtask

  task automatic read_word(output logic [255:0] data);
    for (int i = 0; i < 16; i++) begin
      read_register(MEM_RDATA + 10'(i), value);
      data[16*i +: 16] = value;
    end
  endtask

  task automatic memory_write(input logic [5:0] row, input logic [255:0] data);
    logic aborted;
    int accesses_before;
    write_register(MEM_ROW, {10'd0, row});
    load_word(data);
    accesses_before = macro_writes;
    write_register(MEM_CMD, 16'd1);
    wait_idle(aborted);
    check(!aborted, "write not aborted");
    check(macro_writes == accesses_before + 1, "one macro write");
    rows[row] = data;
  endtask

  task automatic memory_read(input logic [5:0] row, output logic [255:0] data);
    logic aborted;
    int accesses_before;
    write_register(MEM_ROW, {10'd0, row});
    accesses_before = macro_accesses;
    write_register(MEM_CMD, 16'd2);
    wait_idle(aborted);
    check(!aborted, "read not aborted");
    check(macro_accesses == accesses_before + 1, "one macro read");
    read_word(data);
    last_read = data;
  endtask

  task automatic check_row(input logic [5:0] row);
    memory_read(row, word);
    check(word == rows[row], $sformatf("row %0d holds what was written", row));
  endtask

  // the row, data and direction words of an access stay still while the clk side may take them
  logic [5:0]   held_row;
  logic [255:0] held_wdata;
  logic         held_write;
  bit           hold_check = 1'b0;

  always @(posedge clk) begin
    if (hold_check && mem_request === 1'b1) begin
      check(mem_row === held_row && mem_wdata === held_wdata && mem_write === held_write,
            "access words held while the request stands");
    end
  end

  // resets at their specified minimum length
  task automatic clk_reset_pulse();
    @(negedge clk);
    reset = 1'b1;
    repeat (CLK_RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic ring_reset_pulse();
    held_row = mem_row;
    held_wdata = mem_wdata;
    held_write = mem_write;
    hold_check = 1'b1;
    ring_reset_n = 1'b0;
    @(negedge ring_clk);
    repeat (RING_RESET_CYCLES - 1) begin
      check(!ring_out_valid, "no valid word from a node in reset");
      @(negedge ring_clk);
    end
    ring_reset_n = 1'b1;
    hold_check = 1'b0;
    last_read = '0;
  endtask

  // a synchronizer may resolve a metastable capture a cycle late; with late_ring_reset set, the clk side's copy of
  // the ring reset takes the reset one clk cycle after the edge that first samples it
  bit late_ring_reset = 1'b0;
  bit late_taken = 1'b0;
  int late_captures = 0;

  always @(posedge clk) begin
    if (u_dut.ring_reset !== 1'b1) begin
      late_taken = 1'b0;
    end else if (late_ring_reset && !late_taken && u_dut.u_ring_reset_sync.stage === 2'b00) begin
      late_taken = 1'b1;
      late_captures++;
      #1;
      force u_dut.u_ring_reset_sync.stage = 2'b00;
      @(negedge clk);
      release u_dut.u_ring_reset_sync.stage;
    end
  end

  // a command cut by a reset, and the outcome that the registers show
  int cut_aborted = 0;
  int cut_completed = 0;
  int first_cycle_ignored = 0;
  int first_cycle_done = 0;

  task automatic cut_by_clk_reset(input logic write, input int offset);
    logic [5:0]   row;
    logic [255:0] data;
    logic [255:0] old;
    logic         aborted;
    int           accesses_before;
    row = 6'($urandom_range(63));
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    old = rows[row];
    write_register(MEM_ROW, {10'd0, row});
    if (write) begin
      load_word(data);
    end
    accesses_before = macro_accesses;
    #($urandom_range(RING_PERIOD - 1));
    @(negedge ring_clk);
    fork
      write_register(MEM_CMD, write ? 16'd1 : 16'd2);
      begin
        @(negedge ring_clk);
        repeat (offset) @(negedge clk);
        clk_reset_pulse();
      end
    join
    idle_ring(4);
    wait_idle(aborted);
    check(macro_accesses <= accesses_before + 1, "at most one access for a command");
    if (aborted) begin
      cut_aborted++;
      if (!write) begin
        read_word(word);
        check(word == '0, "an aborted read leaves MEM_RDATA at zero");
        last_read = '0;
      end
    end else begin
      cut_completed++;
      check(macro_accesses == accesses_before + 1, "a completed command made one access");
      if (!write) begin
        read_word(word);
        check(word == rows[row], "a completed read returns the row");
        last_read = word;
      end
    end
    if (write) begin
      read_word(word);
      check(word == last_read, $sformatf("MEM_RDATA keeps the last read after a write %s by clk reset",
                                         aborted ? "cut" : "not cut"));
    end
    if (write) begin
      memory_read(row, word);
      check(word == old || word == data, "a cut write leaves the old or the new word");
      rows[row] = word;
    end
  endtask

  task automatic cut_by_ring_reset(input logic write, input int offset);
    logic [5:0]   row;
    logic [255:0] data;
    logic [255:0] old;
    int           accesses_before;
    row = 6'($urandom_range(63));
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    old = rows[row];
    write_register(MEM_ROW, {10'd0, row});
    if (write) begin
      load_word(data);
    end
    accesses_before = macro_accesses;
    #($urandom_range(RING_PERIOD - 1));
    @(negedge ring_clk);
    fork
      ring_access({1'b0, PARTITION}, 1'b1, 1'b0, MEM_CMD, write ? 16'd1 : 16'd2);
      begin
        repeat (offset + 2) @(negedge ring_clk);
        ring_reset_pulse();
      end
    join
    check(macro_accesses <= accesses_before + 1, "at most one access for a command");

    // first cycle after the reset
    write_register(MEM_ROW, {10'd0, row});
    read_register(MEM_CMD, value);
    check(value == 16'h0000, "MEM_CMD idle after ring reset");
    read_register(STATUS, value);
    check(value == {9'd0, PARTITION, 4'b0000}, "STATUS at default after ring reset");
    read_register(MEM_WDATA + 10'd3, value);
    check(value == 16'h0000, "MEM_WDATA at default after ring reset");
    read_register(MEM_RDATA, value);
    check(value == 16'h0000, "MEM_RDATA reads zero after ring reset");
    check(macro_accesses <= accesses_before + 1, "no access after ring reset");
    if (write) begin
      memory_read(row, word);
      check(word == old || word == data, "a cut write leaves the old or the new word");
      rows[row] = word;
    end
  endtask

  // access in the first cycle after the clk reset ends
  task automatic access_after_clk_reset();
    logic [5:0] row;
    logic       aborted;
    int         accesses_before;
    row = 6'($urandom_range(63));
    write_register(MEM_ROW, {10'd0, row});
    #($urandom_range(RING_PERIOD - 1));
    clk_reset_pulse();
    accesses_before = macro_accesses;
    @(negedge ring_clk);
    write_register(MEM_CMD, 16'd2);
    idle_ring(4);
    wait_idle(aborted);
    if (aborted) begin
      first_cycle_ignored++;
      check(macro_accesses == accesses_before, "an ignored command makes no access");
    end else begin
      first_cycle_done++;
      check(macro_accesses == accesses_before + 1, "an accepted command makes one access");
      read_word(word);
      check(word == rows[row], "read right after clk reset");
    end
    last_read = aborted ? '0 : rows[row];
    check_row(row);
  endtask

  task automatic access_after_ring_reset();
    logic [5:0]   row;
    logic [255:0] data;
    #($urandom_range(RING_PERIOD - 1));
    @(negedge ring_clk);
    ring_reset_pulse();
    row = 6'($urandom_range(63));
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    memory_write(row, data);
    check_row(row);
  endtask

  // sticky status
  task automatic pulse_error(input logic late);
    @(negedge clk);
    if (late) begin
      late_error_set = 1'b1;
    end else begin
      tag_error_set = 1'b1;
    end
    @(negedge clk);
    late_error_set = 1'b0;
    tag_error_set = 1'b0;
  endtask

  logic [15:0] status;
  logic [15:0] saved_row;
  int          accesses_before;

  initial begin
    // both resets from a random start state
    repeat (3) @(negedge ring_clk);
    ring_reset_n = 1'b1;
    repeat (CLK_RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    idle_ring(4);
    macro_accesses = 0;
    macro_writes = 0;

    // registers
    read_register(STATUS, status);
    check(status == {9'd0, PARTITION, 4'b0000}, "STATUS after reset");
    read_register(10'h3ff, value);
    check(value == 16'h0000, "unlisted address reads zero");
    read_register(MEM_CMD, value);
    check(value == 16'h0000, "MEM_CMD idle");
    write_register(MEM_ROW, 16'hffff);
    read_register(MEM_ROW, value);
    check(value == 16'h003f, "MEM_ROW keeps six bits");
    write_register(STATUS, 16'hffff);
    read_register(STATUS, status);
    check(status == {9'd0, PARTITION, 4'b0000}, "STATUS number is read only");

    // words for other nodes, or already acknowledged, pass unchanged
    ring_access(4'd8, 1'b1, 1'b0, MEM_ROW, 16'h0005);
    check(echo_command == {4'd8, 2'b10, MEM_ROW} && echo_data == 16'h0005, "other node passes");
    ring_access({1'b0, PARTITION}, 1'b1, 1'b1, MEM_ROW, 16'h0005);
    check(echo_command == {1'b0, PARTITION, 2'b11, MEM_ROW} && echo_data == 16'h0005, "acknowledged command passes");
    read_register(MEM_ROW, value);
    check(value == 16'h003f, "passed commands change nothing");
    ring_access({1'b0, PARTITION}, 1'b0, 1'b1, MEM_ROW, 16'h1234);
    check(echo_data == 16'h1234, "acknowledged read passes its data word");

    // sticky bits
    pulse_error(1'b0);
    idle_ring(2);
    read_register(STATUS, status);
    check(status[1:0] == 2'b01, "TAG_ERROR set");
    pulse_error(1'b1);
    idle_ring(2);
    read_register(STATUS, status);
    check(status[1:0] == 2'b11, "LATE_COEFFICIENT set");
    write_register(STATUS, 16'h0001);
    idle_ring(3);
    read_register(STATUS, status);
    check(status[1:0] == 2'b10, "TAG_ERROR cleared alone");
    write_register(STATUS, 16'h0002);
    idle_ring(3);
    read_register(STATUS, status);
    check(status[1:0] == 2'b00, "LATE_COEFFICIENT cleared");
    pulse_error(1'b0);
    clk_reset_pulse();
    idle_ring(3);
    read_register(STATUS, status);
    check(status[1:0] == 2'b00, "clk reset clears the sticky bits");
    pulse_error(1'b1);
    idle_ring(3);
    ring_reset_pulse();
    idle_ring(3);
    read_register(STATUS, status);
    check(status[1:0] == 2'b00, "ring reset clears the sticky bits");

    // known contents in every row
    for (int r = 0; r < 64; r++) begin
      memory_write(6'(r), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
    for (int r = 0; r < 64; r += 9) begin
      check_row(6'(r));
    end

    // registers are held while an access is busy
    write_register(MEM_ROW, 16'd12);
    load_word(rows[12]);
    memory_under_test = 1'b1;
    write_register(MEM_CMD, 16'd2);
    idle_ring(3);
    write_register(MEM_ROW, 16'd13);
    write_register(MEM_WDATA, 16'h5555);
    accesses_before = macro_accesses;
    write_register(MEM_CMD, 16'd1);
    read_register(MEM_CMD, value);
    check(value == 16'h0001, "busy while the memory is under test");
    read_register(MEM_ROW, saved_row);
    check(saved_row == 16'd12, "MEM_ROW write ignored while busy");
    read_register(MEM_WDATA, value);
    check(value == rows[12][15:0], "MEM_WDATA write ignored while busy");
    memory_under_test = 1'b0;
    idle_ring(2);
    wait_idle(value[1]);
    check(macro_accesses == accesses_before + 1 && macro_writes == 64, "MEM_CMD write ignored while busy");
    read_word(word);
    check(word == rows[12], "the held read completes");

    // MEM_RDATA keeps the last read through a completed write and through a write refused in clk reset
    check_row(6'd20);
    memory_write(6'd21, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    read_word(word);
    check(word == rows[20], "MEM_RDATA keeps the last read after a completed write");
    load_word(~rows[22]);
    write_register(MEM_ROW, 16'd22);
    accesses_before = macro_accesses;
    fork
      clk_reset_pulse();
      begin
        idle_ring(4);
        write_register(MEM_CMD, 16'd1);
        read_register(MEM_CMD, value);
        check(value == 16'h0002, "a write in clk reset is refused with ABORTED");
        read_word(word);
        check(word == rows[20], "MEM_RDATA keeps the last read after a refused write");
      end
    join
    idle_ring(4);
    check(macro_accesses == accesses_before, "a refused write makes no access");
    read_word(word);
    check(word == rows[20], "MEM_RDATA keeps the last read after the clk reset");

    // ring reset while an access waits for the memory, asserted at a random point of a ring_clk cycle as the top's
    // synchronizer does: the clk side still requests until it sees the reset, so the words must stay
    for (int n = 0; n < 16; n++) begin
      logic [5:0] row;
      row = 6'(1 + $urandom_range(62));
      write_register(MEM_ROW, {10'd0, row});
      load_word({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      memory_under_test = 1'b1;
      accesses_before = macro_accesses;
      write_register(MEM_CMD, n % 2 ? 16'd2 : 16'd1);
      idle_ring(3);
      check(mem_request === 1'b1, "the access waits while the memory is under test");
      #($urandom_range(RING_PERIOD - 1));
      ring_reset_pulse();
      memory_under_test = 1'b0;
      idle_ring(4);
      check(macro_accesses == accesses_before, "an access cut by ring reset while it waited makes none");
      check(mem_row == 6'd0 && mem_wdata == '0 && mem_write, "access words at their defaults after ring reset");
    end

    // the data word of a command taken in ring reset is dropped with it, even where it reads as a command
    write_register(MEM_ROW, 16'd5);
    ring_reset_n = 1'b0;
    idle_ring(RING_RESET_CYCLES - 1);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, PARTITION, 2'b10, MEM_ROW};
    @(negedge ring_clk);
    ring_reset_n = 1'b1;
    ring_in_data = {1'b0, PARTITION, 2'b10, MEM_ROW};
    @(negedge ring_clk);
    check(!ring_out_valid, "the data word of a command taken in reset is dropped");
    ring_in_data = 16'd17;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    idle_ring(2);
    read_register(MEM_ROW, value);
    check(value == 16'd0, "the data word of a command taken in reset writes nothing");

    // clk reset alone in every clk cycle of a transfer
    for (int offset = 0; offset < 36; offset++) begin
      cut_by_clk_reset(1'b1, offset);
      cut_by_clk_reset(1'b0, offset);
    end
    $display("clk reset during a transfer: %0d aborted, %0d completed", cut_aborted, cut_completed);

    // ring reset alone in every ring cycle of a transfer, at several phases of clk
    for (int offset = -2; offset < 8; offset++) begin
      for (int phase = 0; phase < 6; phase++) begin
        cut_by_ring_reset(1'b1, offset);
        cut_by_ring_reset(1'b0, offset);
      end
    end

    // ring reset asserted shortly ahead of a ring_clk edge after a completed access, at lead times across one clk
    // period, with the clk side's copy of the reset resolving a cycle late: the access is never issued again
    late_ring_reset = 1'b1;
    for (int n = 0; n < 40; n++) begin
      logic [5:0] row;
      row = 6'(1 + $urandom_range(62));
      if (n % 2) begin
        memory_read(row, word);
        check(word == rows[row], "read ahead of a late-seen ring reset");
      end else begin
        memory_write(row, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
      accesses_before = macro_accesses;
      @(posedge ring_clk);
      #(RING_PERIOD - 20 - n * (CLK_PERIOD + 40) / 40);
      ring_reset_pulse();
      idle_ring(4);
      check(macro_accesses == accesses_before, "no access repeated by a ring reset that the clk side sees late");
      check(mem_row == 6'd0 && mem_wdata == '0 && mem_write, "access words at their defaults after a ring reset seen late");
    end
    late_ring_reset = 1'b0;
    memory_read(6'd0, word);
    check(word == rows[0], "row 0 unchanged by ring resets that the clk side sees late");
    $display("ring reset seen late by the clk side: %0d captures", late_captures);

    // an access in the first cycle after each reset
    for (int n = 0; n < 40; n++) begin
      access_after_clk_reset();
      access_after_ring_reset();
    end
    $display("command in the first ring cycle after clk reset: %0d ignored, %0d performed", first_cycle_ignored, first_cycle_done);

    // both resets together
    for (int n = 0; n < 10; n++) begin
      write_register(MEM_ROW, 16'd3);
      write_register(MEM_CMD, 16'd2);
      fork
        clk_reset_pulse();
        ring_reset_pulse();
      join
      idle_ring(4);
      read_register(MEM_CMD, value);
      check(value == 16'h0000, "idle after both resets");
      check_row(6'd3);
    end

    $display("longest BUSY %0d ring_clk cycles", busy_longest);
    check(busy_longest <= 8, "BUSY within eight ring_clk cycles");
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("partition_registers_tb failed");
    end
    $finish;
  end

endmodule
