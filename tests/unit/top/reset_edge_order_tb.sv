`timescale 1ns/1ps

// the standard leaves open whether a task resumed on a clk edge runs before or after the always blocks of that
// edge, so this bench prints the order taken, with the task called in line and from a fork, and passes on either
module reset_edge_order_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reset;
  int cycle = 0;
  bit sending = 1'b1;
  int recorded_label = -1;
  int history_start = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // stream driver
  always @(posedge clk)
    if (sending)
      recorded_label = cycle + 1;

  // spine reset register
  always_ff @(posedge clk)
    reset <= ~rst_n;

  task automatic assert_reset();
    rst_n = 1'b0;
    sending = 1'b0;
    history_start = cycle + 1;
  endtask

  task automatic report(input string call);
    string first;
    string register;
    #1;
    first = recorded_label >= history_start ? "driver first" : "reset task first";
    register = reset === 1'b1 ? "saw rst_n low" : "saw rst_n high";
    $display("reset task called %s: %s (label recorded %0d, history start %0d), spine reset register %s",
             call, first, recorded_label, history_start, register);
    rst_n = 1'b1;
    sending = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    assert_reset();
    report("in line");

    repeat (3) @(posedge clk);
    fork
      assert_reset();
    join
    report("from a fork");

    $display("PASS: order reported");
    $finish;
  end

endmodule
