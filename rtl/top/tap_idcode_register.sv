module tap_idcode_register (
  input  logic        tck,
  input  logic        capture,
  input  logic        shift,
  input  logic        tdi,
  input  logic [10:0] manufacturer,
  output logic        serial_out
);

  localparam logic [3:0] VERSION = 4'h1;
  localparam logic [15:0] PART_NUMBER = 16'h5D31;

  logic [31:0] shift_value;

  always_ff @(posedge tck) begin
    if (capture) begin
      shift_value <= {VERSION, PART_NUMBER, manufacturer, 1'b1};
    end else if (shift) begin
      shift_value <= {tdi, shift_value[31:1]};
    end
  end

  assign serial_out = shift_value[0];

endmodule
