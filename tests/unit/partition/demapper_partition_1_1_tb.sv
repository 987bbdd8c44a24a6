module demapper_partition_1_1_tb;

  logic clk;
  logic ring_clk;
  logic finished [4];
  int   errors [4];

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2550 ring_clk = ~ring_clk;
  end

  // one partition at each hop, so that every equalizing delay is run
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

  partition_bench_1_1 #(.ID(3), .SEED(37)) u_partition_3 (
    .clk      (clk),
    .ring_clk (ring_clk),
    .finished (finished[2]),
    .errors   (errors[2])
  );

  partition_bench_1_1 #(.ID(6), .SEED(41)) u_partition_6 (
    .clk      (clk),
    .ring_clk (ring_clk),
    .finished (finished[3]),
    .errors   (errors[3])
  );

  initial begin
    wait (finished[0] === 1'b1 && finished[1] === 1'b1 && finished[2] === 1'b1 && finished[3] === 1'b1);
    if (errors[0] + errors[1] + errors[2] + errors[3] == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors[0] + errors[1] + errors[2] + errors[3]);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $error("FAIL: timeout");
    $finish;
  end

endmodule
