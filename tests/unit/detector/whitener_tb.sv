module whitener_tb;
  import detector_pkg::*;

  localparam int MAXIMUM = 20000;

  logic clk;
  logic start;
  logic first;
  logic [63:0] vector;
  logic [255:0] coefficients;
  logic [63:0] vector_hold;
  logic [255:0] coefficients_hold;
  logic signed [Z_WIDTH-1:0] z_real [4];
  logic signed [Z_WIDTH-1:0] z_imag [4];

  // the detector's input registers and the first phase after its start
  always_ff @(posedge clk) begin
    if (start) begin
      vector_hold <= vector;
      coefficients_hold <= coefficients;
    end
    first <= start;
  end

  whitener dut (
    .clk,
    .first,
    .vector(vector_hold),
    .coefficients(coefficients_hold),
    .z_real,
    .z_imag
  );

  // cases
  logic [327:0] stimulus [MAXIMUM];
  logic [175:0] expected [MAXIMUM];
  logic [31:0] count [1];
  int total;
  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/unit/detector";
    end
    $readmemh({folder, "/whitener_stimulus.hex"}, stimulus);
    $readmemh({folder, "/whitener_expected.hex"}, expected);
    $readmemh({folder, "/whitener_count.hex"}, count);
    total = int'(count[0]);
    if (total < 1 || total > MAXIMUM) begin
      $fatal(1, "case count %0d out of range", total);
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive: the spacing field gives the cycles from the previous start
  longint start_cycle [MAXIMUM];
  int sent = 0;
  bit done = 1'b0;

  initial begin
    start = 1'b0;
    vector = '0;
    coefficients = '0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < total; i++) begin
      for (int wait_cycle = 1; wait_cycle < int'(stimulus[i][327:320]); wait_cycle++) begin
        start = 1'b0;
        vector = {$urandom, $urandom};
        coefficients = {8{$urandom}};
        @(negedge clk);
      end
      start = 1'b1;
      vector = stimulus[i][63:0];
      coefficients = stimulus[i][319:64];
      start_cycle[i] = cycle;
      sent = i + 1;
      @(negedge clk);
    end
    start = 1'b0;
    repeat (12) @(negedge clk);
    done = 1'b1;
  end

  // each component is checked in the cycles in which the search takes it
  int errors = 0;
  int checked = 0;

  function automatic logic signed [Z_WIDTH-1:0] model_z(int index, int layer);
    return expected[index][Z_WIDTH * layer +: Z_WIDTH];
  endfunction

  task automatic check(int index, string name, logic signed [Z_WIDTH-1:0] value, int layer);
    checked++;
    if (value !== model_z(index, layer)) begin
      errors++;
      if (errors <= 20) begin
        $display("case %0d cycle %0d: %s %0d, expected %0d", index, cycle, name, value, model_z(index, layer));
      end
    end
  endtask

  always @(negedge clk) begin
    for (int i = (sent > 4 ? sent - 4 : 0); i < sent; i++) begin
      automatic longint offset = cycle - start_cycle[i];
      if (offset >= 3 && offset <= 6) begin
        check(i, "Re z0", z_real[0], 0);
      end
      if (offset == 5) begin
        check(i, "Im z0", z_imag[0], 1);
        check(i, "Re z1", z_real[1], 2);
        check(i, "Re z2", z_real[2], 4);
        check(i, "Re z3", z_real[3], 6);
        check(i, "Im z3", z_imag[3], 7);
      end
      if (offset == 9) begin
        check(i, "Im z1", z_imag[1], 3);
        check(i, "Im z2", z_imag[2], 5);
      end
    end
  end

  initial begin
    wait (done);
    $display("whitener: %0d vectors, %0d components checked, %0d errors", total, checked, errors);
    if (errors == 0 && checked == 11 * total) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
