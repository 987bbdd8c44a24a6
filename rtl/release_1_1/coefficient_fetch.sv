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
  output logic [127:0] priors,

  input  logic         late_request,
  input  logic [2:0]   late_pair,
  output logic         late_valid,
  output logic [15:0]  row_busy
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

  // second read of the W row
  // it yields to the first reads, which come in pairs at least four cycles apart, so it waits at
  // most two cycles.
  logic late_waiting;
  logic late_issue;
  logic first_read;

  assign first_read = request_valid | w_read;
  assign late_issue = (late_request | late_waiting) & ~first_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_waiting <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      late_waiting <= (late_request | late_waiting) & first_read;
      late_valid <= late_issue;
    end
  end

  // rows between their two reads
  // vectors of one pair come at least 32 cycles apart and the second read ends 28 cycles after
  // the first, so one flag and one parity a pair cover every vector in flight.
  logic [7:0] pair_busy;
  logic [7:0] pair_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_busy <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (w_read && pair == 3'(k)) begin
          pair_busy[k] <= 1'b1;
        end else if (late_issue && late_pair == 3'(k)) begin
          pair_busy[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_read) begin
      pair_parity[pair] <= parity;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : gen_row_busy
    assign row_busy[r] = pair_busy[r / 2] & (pair_parity[r / 2] == 1'(r % 2));
  end

  assign read_enable = first_read | late_issue;

  always_comb begin
    if (w_read) begin
      read_row = {2'b00, pair, parity};
    end else if (request_valid) begin
      read_row = {3'b010, request_pair};
    end else begin
      read_row = {2'b00, late_pair, pair_parity[late_pair]};
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (w_read) begin
      priors <= read_data[127:0];
    end
  end

  assign coefficients = read_data;

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  first_read_pairs: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) request_valid |-> !w_read);
  late_for_busy_pair: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) late_issue |-> pair_busy[late_pair]);
  one_vector_per_pair: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) w_read |-> !pair_busy[pair]);
  late_wait_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) late_waiting && $past(late_waiting) |-> late_issue);
`endif

endmodule
