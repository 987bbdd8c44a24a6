module detector_1_1_tb;
  import detector_pkg::*;

  parameter int CANDIDATES = 4;

  localparam int MAXIMUM = 20000;
  localparam int LATE_READ = 24;

  logic clk;
  logic reset;
  logic start;
  logic [63:0] vector;
  logic [255:0] coefficients;
  logic [127:0] priors;
  logic [5:0] tag_in;
  logic late_request;
  logic [5:0] late_tag;
  logic late_valid;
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
    .late_request,
    .late_tag,
    .late_valid,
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

  int checked;
  int errors;
  int index;

  // schedule: the spacing field gives the cycles from the previous start, and one reset in
  // mid-traffic takes a cycle of its own and drops the vectors still in flight
  int reset_index;
  int start_step [MAXIMUM];
  int reset_step;
  bit first_read [int];

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_index)) begin
      reset_index = -1;
    end
    reset_step = -1;
    wait (total > 0);
    for (int i = 0; i < total; i++) begin
      start_step[i] = (i == 0 ? -1 : start_step[i - 1]) + int'(stimulus[i][461:454]);
      if (i == reset_index) begin
        reset_step = start_step[i];
        start_step[i]++;
      end
      first_read[start_step[i] - 2] = 1'b1;
      first_read[start_step[i] - 1] = 1'b1;
    end
  end

  // drive, one step a cycle after the first reset
  // the W row is on the bus in the start cycle of its vector and in the cycle after its second
  // read, which takes the first cycle from phase 24 that no first read of a later vector uses, as
  // the coefficient fetch does. Every other cycle carries a random row.
  int step;
  int next_start;
  int sent;
  int dropped;
  int queue_index [$];
  longint queue_cycle [$];
  int late_queue [$];
  int late_waiting;
  int late_index;
  int late_waits [3];
  logic late_issue;

  initial begin
    reset = 1'b1;
    start = 1'b0;
    late_valid = 1'b0;
    vector = '0;
    coefficients = '0;
    priors = '0;
    tag_in = '0;
    sent = 0;
    dropped = 0;
    step = 0;
    next_start = 0;
    late_waiting = -1;
    late_issue = 1'b0;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    while (next_start < total) begin
      start = 1'b0;
      vector = {$urandom, $urandom};
      coefficients = {8{$urandom}};
      priors = {4{$urandom}};
      tag_in = 6'($urandom);

      // second read data from the last cycle's read
      late_valid = late_issue;
      if (late_issue) begin
        coefficients = stimulus[late_index][319:64];
      end
      late_issue = 1'b0;

      if (step == reset_step) begin
        reset = 1'b1;
        dropped = queue_index.size();
        queue_index.delete();
        queue_cycle.delete();
        late_queue.delete();
        late_waiting = -1;
        late_valid = 1'b0;
      end else begin
        reset = 1'b0;
        if (step == start_step[next_start]) begin
          start = 1'b1;
          vector = stimulus[next_start][63:0];
          coefficients = stimulus[next_start][319:64];
          priors = stimulus[next_start][447:320];
          tag_in = stimulus[next_start][453:448];
          queue_index.push_back(next_start);
          queue_cycle.push_back(cycle);
          late_queue.push_back(next_start);
          next_start++;
          sent = next_start;
        end

        if (start && late_valid) begin
          $display("vector %0d: start in the data cycle of a second read", next_start - 1);
          errors++;
        end

        // second read: asked for in phase 24, served in the first cycle without a first read
        if (late_request) begin
          if (late_waiting >= 0 || late_queue.size() == 0) begin
            $display("second read asked for at step %0d with none due", step);
            errors++;
          end else begin
            late_waiting = 0;
            late_index = late_queue.pop_front();
          end
        end
        if (late_waiting >= 0 && !first_read.exists(step)) begin
          if (late_tag !== stimulus[late_index][453:448]) begin
            $display("vector %0d: tag %0d at its second read, expected %0d", late_index, late_tag, stimulus[late_index][453:448]);
            errors++;
          end
          late_issue = 1'b1;
          late_waits[late_waiting]++;
          late_waiting = -1;
        end else if (late_waiting >= 0) begin
          late_waiting++;
          if (late_waiting > 2) begin
            $display("vector %0d: no free cycle for its second read", late_index);
            errors++;
            late_waiting = -1;
          end
        end
      end
      step++;
      @(negedge clk);
    end

    // drain, still serving the second reads
    repeat (LATE_READ + 4) begin
      start = 1'b0;
      late_valid = late_issue;
      coefficients = late_issue ? stimulus[late_index][319:64] : {8{$urandom}};
      late_issue = 1'b0;
      if (late_request) begin
        late_waiting = 0;
        late_index = late_queue.pop_front();
      end
      if (late_waiting >= 0) begin
        late_issue = 1'b1;
        late_waits[late_waiting]++;
        late_waiting = -1;
      end
      @(negedge clk);
    end
    late_valid = late_issue;
    coefficients = late_issue ? stimulus[late_index][319:64] : {8{$urandom}};
    @(negedge clk);
    late_valid = 1'b0;
  end

  // check every output against the model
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
    $display("second reads after 0, 1 and 2 cycles of wait: %0d, %0d, %0d", late_waits[0], late_waits[1], late_waits[2]);
    if (errors != 0 || queue_index.size() != 0 || checked + dropped != total || late_waits[1] == 0 || late_waits[2] == 0) begin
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
