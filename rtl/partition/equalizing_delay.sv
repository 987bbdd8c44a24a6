module equalizing_delay #(
  parameter int WIDTH = 126
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       steps,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int STAGES = 6;

  // two entries
  // words arrive at least four cycles apart and wait at most six, so an
  // entry is read before the word after next overwrites it.
  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
    end else if (in_valid) begin
      write_pointer <= ~write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
    end
  end

  // valid and entry of each word in flight
  logic stage_valid [STAGES + 1];
  logic stage_pointer [STAGES + 1];

  assign stage_valid[0] = in_valid;
  assign stage_pointer[0] = write_pointer;

  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end

    always_ff @(posedge clk) begin
      stage_pointer[s] <= stage_pointer[s - 1];
    end
  end

  // tap
  assign out_valid = stage_valid[2 * steps];
  assign out_data = (steps == 2'd0) ? in_data : entry[stage_pointer[2 * steps]];

  input_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0) in_valid |-> !(stage_valid[1] || stage_valid[2] || stage_valid[3]));

endmodule
