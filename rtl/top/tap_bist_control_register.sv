module tap_bist_control_register (
  input  logic tck,
  input  logic trst_n,
  input  logic test_logic_reset,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic tdi,
  output logic serial_out,
  output logic bist_run
);

  logic shift_value;

  always_ff @(posedge tck) begin
    if (capture) begin
      shift_value <= bist_run;
    end else if (shift) begin
      shift_value <= tdi;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (test_logic_reset) begin
      bist_run <= 1'b0;
    end else if (update) begin
      bist_run <= shift_value;
    end
  end

  assign serial_out = shift_value;

endmodule
