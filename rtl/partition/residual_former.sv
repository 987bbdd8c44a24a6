module residual_former (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] vector,
  output logic [39:0] residual
);

  // slicing to the nearest level 32 * (u >>> 5) + 16 leaves u[4:0] - 16,
  // which is u[4:0] with its top bit inverted, read as a signed 5-bit value.
  logic [39:0] residual_next;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      residual_next[5 * c +: 5] = {~vector[8 * c + 4], vector[8 * c +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      residual <= residual_next;
    end
  end

endmodule
