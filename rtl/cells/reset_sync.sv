module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan controls the reset from the port
  // the port's path has a gate of its own, so that test_mode held low cuts it for timing and crossing analysis;
  // written as one mux, synthesis builds a hazard-free form whose consensus term the case analysis leaves open
  (* keep *) logic bypass_reset_n;

  assign bypass_reset_n = test_mode & async_reset_n;
  assign reset_n = bypass_reset_n | (!test_mode & stage[1]);

endmodule
