module coefficient_fetch (
  input  logic         clk,
  input  logic         reset,

  input  logic         request_valid,
  input  logic [2:0]   request_pair,
  input  logic         request_parity,

  output logic         read_enable,
  output logic [5:0]   read_row,
  input  logic [255:0] read_data,

  output logic         start,
  output logic [2:0]   pair,
  output logic [255:0] coefficients,
  output logic [127:0] priors
);

  // prior row, then W row on the next cycle
  // the detector takes its inputs in the start cycle, so the W row goes to it
  // straight from the memory and only the prior row is held.
  logic w_read;
  logic parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_read <= 1'b0;
      start <= 1'b0;
    end else begin
      w_read <= request_valid;
      start <= w_read;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pair <= request_pair;
      parity <= request_parity;
    end
  end

  assign read_enable = request_valid | w_read;
  assign read_row = w_read ? {2'b00, pair, parity} : {3'b010, request_pair};

  // capture
  always_ff @(posedge clk) begin
    if (w_read) begin
      priors <= read_data[127:0];
    end
  end

  assign coefficients = read_data;

endmodule
