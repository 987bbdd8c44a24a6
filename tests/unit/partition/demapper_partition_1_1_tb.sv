module demapper_partition_1_1_tb;

  logic clk;
  logic ring_clk;
  logic finished [2];
  int   errors [2];

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2550 ring_clk = ~ring_clk;
  end

  partition_bench_1_1 #(.ID(0), .SEED(11)) u_partition_0 (
    .clk      (clk),
    .ring_clk (ring_clk),
    .finished (finished[0]),
    .errors   (errors[0])
  );

  partition_bench_1_1 #(.ID(5), .SEED(23)) u_partition_5 (
    .clk      (clk),
    .ring_clk (ring_clk),
    .finished (finished[1]),
    .errors   (errors[1])
  );

  initial begin
    wait (finished[0] === 1'b1 && finished[1] === 1'b1);
    if (errors[0] + errors[1] == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors[0] + errors[1]);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $error("FAIL: timeout");
    $finish;
  end

endmodule
