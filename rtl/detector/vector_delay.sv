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
  // even stages hold the complement, so that the inverted output of the library's flip-flop feeds
  // the next stage with no inverter between them.
  logic [WIDTH-1:0] stored [COUNT];

  always_ff @(posedge clk) begin
    if (load[0]) begin
      stored[0] <= ~source;
    end
  end

  for (genvar j = 1; j < COUNT; j++) begin : gen_hop
    always_ff @(posedge clk) begin
      if (load[j]) begin
        stored[j] <= ~stored[j - 1];
      end
    end
  end

  for (genvar j = 0; j < COUNT; j++) begin : gen_tap
    if (j % 2 == 0) begin : gen_inverted
      assign taps[j] = ~stored[j];
    end else begin : gen_true
      assign taps[j] = stored[j];
    end
  end

endmodule
