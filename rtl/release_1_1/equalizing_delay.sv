module equalizing_delay #(
  parameter int WIDTH = 126,
  parameter int STEADY_LOW = 60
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

  // bits from STEADY_LOW up are the last two samples of the LLR former and
  // the tag, which stay on in_data for at least two cycles after in_valid.
  // They are taken into one entry two cycles late, after the word before
  // has left, and only the first two samples need an entry per word.

  // two entries for the early bits
  // words arrive at least four cycles apart and wait at most six, so an
  // entry is read before the word after next overwrites it.
  logic [STEADY_LOW-1:0] even_entry;
  logic [STEADY_LOW-1:0] odd_entry;
  logic                  write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
    end else if (in_valid) begin
      write_pointer <= ~write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !write_pointer) begin
      even_entry <= in_data[STEADY_LOW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && write_pointer) begin
      odd_entry <= in_data[STEADY_LOW-1:0];
    end
  end

  // valid and entry of each word in flight
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_pointer <= {stage_pointer[STAGES-1:1], write_pointer};
  end

  // one entry for the steady bits
  logic [WIDTH-1:STEADY_LOW] steady_entry;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      steady_entry <= in_data[WIDTH-1:STEADY_LOW];
    end
  end

  // tap
  logic tap_valid;
  logic tap_pointer;

  always_comb begin
    case (steps)
      2'd1: begin
        tap_valid = stage_valid[2];
        tap_pointer = stage_pointer[2];
      end
      2'd2: begin
        tap_valid = stage_valid[4];
        tap_pointer = stage_pointer[4];
      end
      2'd3: begin
        tap_valid = stage_valid[6];
        tap_pointer = stage_pointer[6];
      end
      default: begin
        tap_valid = in_valid;
        tap_pointer = write_pointer;
      end
    endcase
  end

  assign out_valid = tap_valid;
  assign out_data[STEADY_LOW-1:0] = (steps == 2'd0) ? in_data[STEADY_LOW-1:0] : (tap_pointer ? odd_entry : even_entry);
  assign out_data[WIDTH-1:STEADY_LOW] = steps[1] ? steady_entry : in_data[WIDTH-1:STEADY_LOW];

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  input_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) in_valid |-> !(stage_valid[1] || stage_valid[2] || stage_valid[3]));

  // the steady bits are taken two cycles after in_valid
  steady_input: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) stage_valid[2] |-> in_data[WIDTH-1:STEADY_LOW] == $past(in_data[WIDTH-1:STEADY_LOW], 2));
`endif

endmodule
