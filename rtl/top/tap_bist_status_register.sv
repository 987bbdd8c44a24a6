module tap_bist_status_register (
  input  logic        tck,
  input  logic        capture,
  input  logic        shift,
  input  logic        tdi,
  input  logic [7:0]  bist_done,
  input  logic [79:0] bist_fail,
  output logic        serial_out
);

  logic [7:0]  done_seen;
  logic [79:0] fail_seen;
  logic [87:0] shift_value;

  sync_cell #(
    .WIDTH (8)
  ) u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_seen)
  );

  // a partition's flags are taken only behind its synchronized done, while the engine holds them
  for (genvar p = 0; p < 8; p++) begin : gen_fail
    assign fail_seen[10*p +: 10] = bist_fail[10*p +: 10] & {10{done_seen[p]}};
  end

  always_ff @(posedge tck) begin
    if (capture) begin
      shift_value <= {fail_seen, done_seen};
    end else if (shift) begin
      shift_value <= {tdi, shift_value[87:1]};
    end
  end

  assign serial_out = shift_value[0];

endmodule
