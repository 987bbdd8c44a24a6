module detector_tb;
  import detector_pkg::*;

  parameter int CANDIDATES = 4;

  localparam int MAXIMUM = 20000;

  logic clk;
  logic reset;
  logic start;
  logic [63:0] vector;
  logic [255:0] coefficients;
  logic [127:0] priors;
  logic [5:0] tag_in;
  logic out_valid;
  logic [119:0] llr;
  logic [5:0] tag_out;

  soft_detector #(
    .CANDIDATES(CANDIDATES)
  ) dut (
    .clk,
    .reset,
    .start,
    .vector,
    .coefficients,
    .priors,
    .tag_in,
    .out_valid,
    .llr,
    .tag_out
  );

  // cases
  logic [463:0] stimulus [MAXIMUM];
  logic [119:0] expected [MAXIMUM];
  logic [31:0] count [1];
  int total;
  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/unit/detector";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh($sformatf("%s/expected_%0d.hex", folder, CANDIDATES), expected);
    $readmemh({folder, "/count.hex"}, count);
    total = int'(count[0]);
    if (total < 1 || total > MAXIMUM) begin
      $fatal(1, "case count %0d out of range", total);
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // cycle counter
  longint cycle;

  always @(posedge clk) begin
    if (reset) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // drive: the spacing field gives the cycles from the previous start, and one reset
  // in mid-traffic drops the vectors still in flight
  int reset_index;
  int queue_index [$];
  longint queue_cycle [$];
  int sent;
  int dropped;

  initial begin
    reset = 1'b1;
    start = 1'b0;
    vector = '0;
    coefficients = '0;
    priors = '0;
    tag_in = '0;
    sent = 0;
    dropped = 0;
    if (!$value$plusargs("reset_at=%d", reset_index)) begin
      reset_index = -1;
    end
    repeat (5) @(negedge clk);
    reset = 1'b0;
    for (int i = 0; i < total; i++) begin
      for (int wait_cycle = 1; wait_cycle < int'(stimulus[i][461:454]); wait_cycle++) begin
        start = 1'b0;
        vector = {$urandom, $urandom};
        coefficients = {8{$urandom}};
        priors = {4{$urandom}};
        tag_in = 6'($urandom);
        @(negedge clk);
      end
      if (i == reset_index) begin
        start = 1'b0;
        reset = 1'b1;
        dropped = queue_index.size();
        queue_index.delete();
        queue_cycle.delete();
        @(negedge clk);
        reset = 1'b0;
      end
      start = 1'b1;
      vector = stimulus[i][63:0];
      coefficients = stimulus[i][319:64];
      priors = stimulus[i][447:320];
      tag_in = stimulus[i][453:448];
      queue_index.push_back(i);
      queue_cycle.push_back(cycle);
      sent = i + 1;
      @(negedge clk);
    end
    start = 1'b0;
  end

  // check every output against the model
  int checked;
  int errors;
  int index;

  initial begin
    checked = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    if (!reset && out_valid) begin
      if (queue_index.size() == 0) begin
        $display("unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        index = queue_index.pop_front();
        if (cycle != queue_cycle.pop_front() + longint'(DETECTOR_LATENCY)) begin
          $display("vector %0d: output at cycle %0d, not %0d cycles after its start", index, cycle, DETECTOR_LATENCY);
          errors++;
        end
        if (llr !== expected[index] || tag_out !== stimulus[index][453:448]) begin
          $display("vector %0d: llr %030x tag %0d, expected %030x tag %0d", index, llr, tag_out, expected[index], stimulus[index][453:448]);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    wait (total > 0 && sent == total);
    repeat (DETECTOR_LATENCY + 8) @(posedge clk);
    if (errors != 0 || queue_index.size() != 0 || checked + dropped != total) begin
      $fatal(1, "FAIL: %0d errors, %0d checked, %0d dropped by reset, %0d vectors, CANDIDATES %0d", errors, checked, dropped, total, CANDIDATES);
    end
    $display("PASS: %0d vectors checked, %0d dropped by reset, CANDIDATES %0d, latency %0d", checked, dropped, CANDIDATES, DETECTOR_LATENCY);
    $finish;
  end

  initial begin
    #(64'd10 * 64'd3000000);
    $fatal(1, "watchdog: %0d of %0d vectors checked", checked, total);
  end

endmodule
