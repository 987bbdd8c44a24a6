module vector_delay #(
  parameter int WIDTH = 1,
  parameter int COUNT = 1
) (
  input  logic             clk,
  input  logic             load [COUNT],
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] taps [COUNT]
);

  // each register holds one vector for at least four cycles, the shortest start spacing
  always_ff @(posedge clk) begin
    if (load[0]) begin
      taps[0] <= source;
    end
  end

  for (genvar j = 1; j < COUNT; j++) begin : gen_hop
    always_ff @(posedge clk) begin
      if (load[j]) begin
        taps[j] <= taps[j - 1];
      end
    end
  end

endmodule
