module matrix_pipeline_1_2_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int LATENCY = 49;
  parameter int SPACING = 31;

  localparam int CLK_PERIOD = 889;
  localparam int RING_PERIOD = 5000;
  localparam int MAX_SUMS = 32768;
  localparam longint MAX_CYCLES = 4000000;
  localparam int MAX_MESSAGES = 40;
  localparam logic [3:0] TOP_NODE = 4'd8;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;

  // cases and kinds in the order of the case file
  localparam int SWEEP = 0;
  localparam int MIXED = 1;
  localparam int LOADING_CASE = 2;
  localparam int RESET_CASE = 3;
  localparam int OVERRUN_CASE = 4;
  localparam int RECOVERY = 5;
  localparam int BENCH = 6;
  localparam int CATEGORIES = 7;

  localparam logic [7:0] FLAG_UNDEFINED = 8'h01;
  localparam logic [7:0] FLAG_OVERRUN = 8'h02;
  localparam logic [7:0] FLAG_KEEP_BEATS = 8'h04;
  localparam logic [7:0] FLAG_FROM_PACKET = 8'h08;
  localparam logic [7:0] FLAG_DROPPED = 8'h10;

  typedef struct packed {
    logic [3:0]   test_case;
    logic [3:0]   kind;
    logic [7:0]   flags;
    logic [11:0]  spacing;
    logic [7:0]   reset_at;
    logic [7:0]   reset_length;
    logic [3:0]   bus;
    logic [7:0]   tag;
    logic [15:0]  loading;
    logic [15:0]  loading_during;
    logic [15:0]  loading_between;
    logic [319:0] sum;
    logic [255:0] w;
  } sum_line_t;

  function automatic string case_name(input int index);
    case (index)
      SWEEP: return "sweep";
      MIXED: return "mixed";
      LOADING_CASE: return "loading";
      RESET_CASE: return "reset";
      OVERRUN_CASE: return "overrun";
      RECOVERY: return "recovery";
      default: return "bench";
    endcase
  endfunction

  function automatic string kind_name(input int index);
    case (index)
      0: return "random";
      1: return "zero";
      2: return "singular";
      3: return "saturating";
      4: return "out of range";
      5: return "zero loading";
      default: return "unknown";
    endcase
  endfunction

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    #1300;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // pipeline and the top's register node, connected as in the top
  logic         reset = 1'b1;
  logic [15:0]  loading = 16'd96;
  logic         sum_west_valid = 1'b0;
  logic [6:0]   sum_west_tag = '0;
  logic [79:0]  sum_west_data = '0;
  logic         sum_east_valid = 1'b0;
  logic [6:0]   sum_east_tag = '0;
  logic [79:0]  sum_east_data = '0;
  logic         coef_west_valid;
  logic [6:0]   coef_west_tag;
  logic [63:0]  coef_west_data;
  logic         coef_east_valid;
  logic [6:0]   coef_east_tag;
  logic [63:0]  coef_east_data;
  logic         matrix_overrun;

  logic         ring_reset_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  matrix_pipeline dut (
    .clk            (clk),
    .reset          (reset),
    .loading        (loading),
    .sum_west_valid (sum_west_valid),
    .sum_west_tag   (sum_west_tag),
    .sum_west_data  (sum_west_data),
    .sum_east_valid (sum_east_valid),
    .sum_east_tag   (sum_east_tag),
    .sum_east_data  (sum_east_data),
    .coef_west_valid(coef_west_valid),
    .coef_west_tag  (coef_west_tag),
    .coef_west_data (coef_west_data),
    .coef_east_valid(coef_east_valid),
    .coef_east_tag  (coef_east_tag),
    .coef_east_data (coef_east_data),
    .overrun        (matrix_overrun)
  );

  // the pipeline's loading comes from the testbench, so that it can change in any cycle
  top_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .reset          (reset),
    .aligned        (1'b1),
    .matrix_overrun (matrix_overrun),
    .loading        ()
  );

  // case file
  logic [$bits(sum_line_t)-1:0] lines [MAX_SUMS];
  logic [31:0] count_word [1];
  int sum_count;

  // results
  longint cycle = 0;
  int errors [CATEGORIES];
  int checked [CATEGORIES];
  int messages = 0;
  int dropped = 0;
  int undefined_beats = 0;
  int overrun_pulses = 0;
  int overrun_cases = 0;
  int starts_after_reset = 0;
  int loading_changes = 0;
  int current_case = SWEEP;
  int marked_dropped = 0;
  bit running = 0;
  bit sweep_spacing [int];

  task automatic fail(input int category, input string message);
    errors[category]++;
    if (messages < MAX_MESSAGES) begin
      $display("%s", message);
    end else if (messages == MAX_MESSAGES) begin
      $display("further messages suppressed");
    end
    messages++;
  endtask

  function automatic string describe(input int index);
    sum_line_t line;
    line = sum_line_t'(lines[index]);
    return $sformatf("sum %0d (%s, %s, spacing %0d)", index, case_name(int'(line.test_case)),
                     kind_name(int'(line.kind)), line.spacing);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("FAIL: time-out after %0d cycles", cycle);
      $fatal(1, "matrix pipeline bench timed out");
    end
  end

  // expected packets, each with the cycle of its first beat
  int     pending_index [$];
  longint pending_due [$];
  longint overrun_due = -1;
  int     overrun_index = -1;

  // coefficient packets and overrun, sampled at the end of each cycle
  bit collecting = 0;
  int packet_index;
  int packet_beat;
  bit packet_bad;

  task automatic check_beat();
    sum_line_t line;
    logic east;
    logic [63:0] expected;
    string where;
    line = sum_line_t'(lines[packet_index]);
    if (line.flags & FLAG_UNDEFINED) begin
      if (coef_west_valid || coef_east_valid) begin
        undefined_beats++;
      end
      return;
    end
    if (packet_bad) begin
      return;
    end
    east = line.tag[6];
    expected = line.w[64*packet_beat +: 64];
    where = $sformatf("%s, beat %0d at cycle %0d", describe(packet_index), packet_beat, cycle);
    if (packet_beat == 0 && !coef_west_valid && !coef_east_valid) begin
      packet_bad = 1;
      fail(int'(line.test_case), $sformatf("%s: no coefficient packet %0d cycles after the sum's first beat", where, LATENCY));
    end else if (coef_west_valid !== !east || coef_east_valid !== east) begin
      packet_bad = 1;
      fail(int'(line.test_case), $sformatf("%s: valid west %b east %b, expected west %b east %b", where, coef_west_valid,
                                           coef_east_valid, !east, east));
    end else if (coef_west_tag !== line.tag[6:0] || coef_east_tag !== line.tag[6:0]) begin
      packet_bad = 1;
      fail(int'(line.test_case), $sformatf("%s: tag west %h east %h, expected %h", where, coef_west_tag, coef_east_tag,
                                           line.tag[6:0]));
    end else if (coef_west_data !== expected || coef_east_data !== expected) begin
      packet_bad = 1;
      fail(int'(line.test_case), $sformatf("%s: W west %h east %h, expected %h", where, coef_west_data, coef_east_data,
                                           expected));
    end
  endtask

  always @(posedge clk) begin
    sum_line_t line;

    // a reset drops every sum in flight
    if (reset) begin
      if (collecting) begin
        fail(BENCH, $sformatf("reset during the packet of %s", describe(packet_index)));
        collecting = 0;
      end
      while (pending_index.size() > 0) begin
        line = sum_line_t'(lines[pending_index[0]]);
        if (line.flags & FLAG_DROPPED) begin
          dropped++;
        end else begin
          fail(BENCH, $sformatf("%s is in flight at a reset that the case file does not give it", describe(pending_index[0])));
        end
        void'(pending_index.pop_front());
        void'(pending_due.pop_front());
      end
    end

    while (pending_due.size() > 0 && pending_due[0] < cycle) begin
      fail(BENCH, $sformatf("%s is due while another packet is received", describe(pending_index[0])));
      void'(pending_index.pop_front());
      void'(pending_due.pop_front());
    end
    if (!collecting && pending_due.size() > 0 && pending_due[0] == cycle) begin
      collecting = 1;
      packet_index = pending_index.pop_front();
      void'(pending_due.pop_front());
      packet_beat = 0;
      packet_bad = 0;
      line = sum_line_t'(lines[packet_index]);
      if (line.flags & FLAG_DROPPED) begin
        fail(BENCH, $sformatf("%s reaches its packet although the case file drops it", describe(packet_index)));
      end
    end

    if (collecting) begin
      check_beat();
      packet_beat++;
      if (packet_beat == 4) begin
        collecting = 0;
        line = sum_line_t'(lines[packet_index]);
        if (!(line.flags & FLAG_UNDEFINED) && !packet_bad) begin
          checked[line.test_case]++;
        end
      end
    end else if (coef_west_valid || coef_east_valid) begin
      fail(current_case, $sformatf("coefficient beat at cycle %0d (valid west %b east %b, tag %h) outside every expected packet",
                                   cycle, coef_west_valid, coef_east_valid, coef_west_valid ? coef_west_tag : coef_east_tag));
    end

    if (cycle == overrun_due) begin
      if (matrix_overrun === 1'b1) begin
        overrun_pulses++;
      end else begin
        line = sum_line_t'(lines[overrun_index]);
        fail(OVERRUN_CASE, $sformatf("overrun case: sum %0d at spacing %0d gave no overrun pulse one cycle after its start (cycle %0d)",
                                     overrun_index, line.spacing, cycle));
      end
    end else if (matrix_overrun !== 1'b0 && running) begin
      fail(current_case, $sformatf("overrun %b at cycle %0d, outside the overrun case's cycle", matrix_overrun, cycle));
    end
  end

  // register access through the ring node
  task automatic ring_access(input logic write, input logic [9:0] address, input logic [15:0] write_data,
                             output logic [15:0] command_out, output logic [15:0] data_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {TOP_NODE, write, 1'b0, address};
    @(negedge ring_clk);
    command_out = ring_out_valid ? ring_out_data : 16'hxxxx;
    ring_in_data = write_data;
    @(negedge ring_clk);
    data_out = ring_out_valid ? ring_out_data : 16'hxxxx;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic check_status(input int category, input logic [15:0] expected, input string label);
    logic [15:0] command_out;
    logic [15:0] value;
    repeat (6) @(negedge ring_clk);
    ring_access(1'b0, ADDRESS_STATUS, 16'hDEAD, command_out, value);
    if (command_out !== {TOP_NODE, 2'b01, ADDRESS_STATUS}) begin
      fail(category, $sformatf("%s: read of STATUS acknowledged as %h", label, command_out));
    end else if (value !== expected) begin
      fail(category, $sformatf("%s: STATUS reads %h, expected %h (MATRIX_OVERRUN %0d, ALIGNED 1)", label, value, expected,
                               expected[1]));
    end
  endtask

  task automatic clear_overrun();
    logic [15:0] command_out;
    logic [15:0] value;
    ring_access(1'b1, ADDRESS_STATUS, 16'h0002, command_out, value);
    if (command_out !== {TOP_NODE, 2'b11, ADDRESS_STATUS}) begin
      fail(OVERRUN_CASE, $sformatf("overrun case: write of STATUS acknowledged as %h", command_out));
    end
  endtask

  task automatic drain();
    while (pending_index.size() > 0 || collecting) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // sum driver, at the falling edge, so that `cycle` here is the cycle that the next rising edge samples
  longint base = 0;
  longint last_start = -1;

  function automatic logic [79:0] filler();
    return {$urandom(), $urandom(), 16'($urandom())};
  endfunction

  task automatic send(input int index);
    sum_line_t line;
    longint start;
    int reset_first;
    int reset_last;
    bit has_reset;
    bit in_reset;
    bit after_reset;
    bit valid;
    int last_offset;
    line = sum_line_t'(lines[index]);
    start = base + line.spacing;
    if (cycle > start) begin
      fail(BENCH, $sformatf("%s starts %0d cycles late", describe(index), cycle - start));
      start = cycle;
    end
    while (cycle < start) begin
      @(negedge clk);
    end

    if (last_start >= 0 && start - last_start < SPACING && !(line.flags & FLAG_OVERRUN)) begin
      fail(BENCH, $sformatf("%s starts %0d cycles after the previous sum", describe(index), start - last_start));
    end
    if ((line.flags & FLAG_OVERRUN) && (last_start < 0 || start - last_start != SPACING - 1)) begin
      fail(BENCH, $sformatf("%s is not %0d cycles after the previous sum", describe(index), SPACING - 1));
    end
    if (line.test_case == SWEEP && last_start >= 0) begin
      sweep_spacing[int'(start - last_start)] = 1;
    end
    if (last_start < 0 && line.spacing == 0) begin
      starts_after_reset++;
    end
    if (line.loading_during != line.loading || line.loading_between != line.loading) begin
      loading_changes++;
    end
    current_case = int'(line.test_case);
    if (line.flags & FLAG_OVERRUN) begin
      overrun_due = start + 1;
      overrun_index = index;
      overrun_cases++;
    end
    if (line.flags & FLAG_DROPPED) begin
      marked_dropped++;
    end
    pending_index.push_back(index);
    pending_due.push_back(start + LATENCY);
    last_start = start;

    has_reset = line.reset_length != 0;
    reset_first = (line.flags & FLAG_FROM_PACKET) ? LATENCY - int'(line.reset_at) : int'(line.reset_at);
    reset_last = reset_first + int'(line.reset_length) - 1;
    last_offset = has_reset ? reset_last : 3;
    if (has_reset && (reset_first < 0 || (reset_first == 0 && !(line.flags & FLAG_KEEP_BEATS)))) begin
      fail(BENCH, $sformatf("%s has its reset before its first beat", describe(index)));
    end

    // beats after a reset are never sent, and those during it only with FLAG_KEEP_BEATS
    for (int offset = 0; offset <= last_offset; offset++) begin
      if (offset > 0) begin
        @(negedge clk);
      end
      in_reset = has_reset && offset >= reset_first && offset <= reset_last;
      after_reset = has_reset && offset > reset_last;
      valid = offset <= 3 && !after_reset && (!in_reset || (line.flags & FLAG_KEEP_BEATS));
      reset = in_reset;
      loading = offset == 0 ? line.loading : offset <= 3 ? line.loading_during : line.loading_between;
      sum_west_valid = valid && !line.bus[0];
      sum_east_valid = valid && line.bus[0];
      sum_west_tag = sum_west_valid ? line.tag[6:0] : 7'($urandom());
      sum_east_tag = sum_east_valid ? line.tag[6:0] : 7'($urandom());
      sum_west_data = sum_west_valid ? line.sum[80*offset +: 80] : filler();
      sum_east_data = sum_east_valid ? line.sum[80*offset +: 80] : filler();
    end
    @(negedge clk);
    reset = 1'b0;
    sum_west_valid = 1'b0;
    sum_east_valid = 1'b0;
    sum_west_tag = 7'($urandom());
    sum_east_tag = 7'($urandom());
    sum_west_data = filler();
    sum_east_data = filler();
    loading = line.loading_between;

    if (has_reset) begin
      base = start + reset_last + 1;
      last_start = -1;
    end else begin
      base = start;
    end
  endtask

  initial begin
    sum_line_t line;
    string folder;
    int total;
    int previous_case;

    for (int i = 0; i < CATEGORIES; i++) begin
      errors[i] = 0;
      checked[i] = 0;
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    count_word[0] = 'x;
    $readmemh({folder, "/count.hex"}, count_word);
    if ($isunknown(count_word[0]) || count_word[0] == 0 || count_word[0] > MAX_SUMS) begin
      $display("FAIL: no cases in %s", folder);
      $fatal(1, "matrix pipeline bench without cases");
    end
    sum_count = int'(count_word[0]);
    lines[sum_count-1] = 'x;
    $readmemh({folder, "/sums.hex"}, lines, 0, sum_count - 1);
    if ($isunknown(lines[sum_count-1])) begin
      $display("FAIL: %s/sums.hex holds fewer than %0d sums", folder, sum_count);
      $fatal(1, "matrix pipeline bench with a short case file");
    end

    // both resets, the ring's first so that the clk side has seen it
    repeat (8) @(negedge ring_clk);
    ring_reset_n = 1'b1;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    running = 1;
    base = cycle;

    previous_case = SWEEP;
    for (int i = 0; i < sum_count; i++) begin
      line = sum_line_t'(lines[i]);
      if (line.test_case == OVERRUN_CASE && previous_case != OVERRUN_CASE) begin
        drain();
        check_status(previous_case, 16'h0001, "before the overrun case");
        base = cycle;
        last_start = -1;
      end
      if (line.test_case != OVERRUN_CASE && previous_case == OVERRUN_CASE) begin
        drain();
        check_status(OVERRUN_CASE, 16'h0003, $sformatf("overrun case: after the sum at spacing %0d", SPACING - 1));
        clear_overrun();
        check_status(OVERRUN_CASE, 16'h0001, "overrun case: after the clear");
        base = cycle;
        last_start = -1;
      end
      previous_case = int'(line.test_case);
      send(i);
    end
    drain();
    check_status(current_case, 16'h0001, "after the last sum");
    repeat (LATENCY + 20) @(negedge clk);

    // the case file must have held every case
    for (int spacing = SPACING; spacing <= LATENCY + 4; spacing++) begin
      if (!sweep_spacing.exists(spacing)) begin
        fail(BENCH, $sformatf("the sweep has no sums at spacing %0d", spacing));
      end
    end
    for (int i = 0; i < BENCH; i++) begin
      if (i != OVERRUN_CASE && checked[i] + errors[i] == 0) begin
        fail(BENCH, $sformatf("no packet of the %s case", case_name(i)));
      end
    end
    if (overrun_cases != 1 || dropped == 0 || dropped != marked_dropped || starts_after_reset < 2 || loading_changes == 0) begin
      fail(BENCH, $sformatf("case file with %0d overrun cases, %0d of %0d sums dropped by reset, %0d starts in the first cycle after a reset, %0d loading changes",
                            overrun_cases, dropped, marked_dropped, starts_after_reset, loading_changes));
    end

    total = 0;
    for (int i = 0; i < CATEGORIES; i++) begin
      total += errors[i];
    end
    $display("matrix pipeline, LATENCY %0d, SPACING %0d: %0d sums, %0d checked (sweep %0d, mixed %0d, loading %0d, reset %0d, recovery %0d), %0d dropped by reset, %0d overrun pulses, %0d beats of undefined packets",
             LATENCY, SPACING, sum_count, checked[SWEEP] + checked[MIXED] + checked[LOADING_CASE] + checked[RESET_CASE] + checked[RECOVERY],
             checked[SWEEP], checked[MIXED], checked[LOADING_CASE], checked[RESET_CASE], checked[RECOVERY], dropped, overrun_pulses,
             undefined_beats);
    if (total != 0) begin
      $display("FAIL: %0d errors (sweep %0d, mixed %0d, loading %0d, reset %0d, overrun %0d, recovery %0d, bench %0d)", total,
               errors[SWEEP], errors[MIXED], errors[LOADING_CASE], errors[RESET_CASE], errors[OVERRUN_CASE], errors[RECOVERY],
               errors[BENCH]);
      $fatal(1, "matrix pipeline bench failed");
    end
    $display("PASS: %0d packets", checked[SWEEP] + checked[MIXED] + checked[LOADING_CASE] + checked[RESET_CASE] + checked[RECOVERY]);
    $finish;
  end

endmodule
