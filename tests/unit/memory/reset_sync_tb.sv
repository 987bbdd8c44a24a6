module reset_sync_tb;

  logic clk = 1'b0;
  logic clock_enable = 1'b1;
  logic async_reset_n = 1'b1;
  logic test_mode = 1'b0;
  logic reset_n;

  always #500 clk = !clk && clock_enable;

  reset_sync u_dut (
    .clk           (clk),
    .async_reset_n (async_reset_n),
    .test_mode     (test_mode),
    .reset_n       (reset_n)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  int edges;

  initial begin
    // assertion without a clock
    #1200;
    clock_enable = 1'b0;
    #2000;
    async_reset_n = 1'b0;
    #10;
    check(!reset_n, "reset asserts with the clock stopped");
    #300;
    async_reset_n = 1'b1;
    #2000;
    check(!reset_n, "release waits for the clock");
    clock_enable = 1'b1;
    clk = 1'b0;

    // release after two edges
    edges = 0;
    while (!reset_n && edges < 10) begin
      @(posedge clk);
      #1;
      edges++;
    end
    check(edges == 2, $sformatf("release after %0d edges", edges));

    // assertion away from an edge
    #230;
    async_reset_n = 1'b0;
    #1;
    check(!reset_n, "reset asserts at once");
    @(negedge clk);
    async_reset_n = 1'b1;
    @(posedge clk);
    #1;
    check(!reset_n, "first stage only after one edge");
    @(posedge clk);
    #1;
    check(reset_n, "released after the second edge");

    // scan controls the reset from the port
    test_mode = 1'b1;
    #130;
    async_reset_n = 1'b0;
    #1;
    check(!reset_n, "test mode asserts from the port");
    #130;
    async_reset_n = 1'b1;
    #1;
    check(reset_n, "test mode releases from the port");
    repeat (3) @(posedge clk);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("reset_sync_tb failed");
    end
    $finish;
  end

endmodule
