module covariance_accumulator (
  input  logic         clk,
  input  logic         reset,

  input  logic [39:0]  residual,

  input  logic         window_valid,
  input  logic [2:0]   window_pair,
  input  logic         window_first,
  input  logic         window_parity,
  input  logic         window_close,

  output logic         sum_valid,
  output logic [2:0]   sum_pair,
  output logic         sum_parity,
  output logic [79:0]  sum_data,

  input  logic         bist_active,
  input  logic [4:0]   bist_ren,
  input  logic [29:0]  bist_raddr,
  input  logic [4:0]   bist_wen,
  input  logic [29:0]  bist_waddr,
  input  logic [319:0] bist_wdata,
  output logic [319:0] bank_rdata
);

  // row read
  // the first update of a window ignores the row, so it reads nothing. That
  // also keeps the read of a pair that comes back after a new alignment off
  // the row that is still being written.
  logic       read_valid;
  logic [5:0] read_row;
  logic       slice_busy;
  logic       accept;

  assign read_valid = accept & ~window_first;
  assign read_row = {2'b00, window_parity, window_pair};

  // residual and window position, held for the four slices
  // a new marker can bring a vector less than four cycles after the one
  // before it. Such a vector is always the first update of window 0, whose
  // sum is never sent and whose row is rewritten by the first update of
  // window 2, so it is dropped rather than let into the slices of the one
  // still being summed.
  logic        add_valid;
  logic [5:0]  add_row;
  logic        add_close;
  logic [39:0] residual_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      add_row <= read_row;
      add_close <= window_close;
      residual_held <= residual;
    end
  end

  // slice schedule
  // slice s adds terms 4s to 4s + 3 in T + 3 + s. The row stays on the macro
  // outputs from T + 3 to T + 6, because the next read comes four cycles
  // after this one at the earliest.
  logic [3:0] slice_valid;
  logic       write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid[3:1] <= '0;
      write_last <= 1'b0;
    end else begin
      slice_valid[3:1] <= slice_valid[2:0];
      write_last <= slice_valid[3];
    end
  end

  assign slice_valid[0] = add_valid;
  assign slice_busy = slice_valid[0] | slice_valid[1] | slice_valid[2];
  assign accept = window_valid & ~slice_busy;

  // the row slice has a select register of its own, and the lane operands
  // are selected by slice_valid, because each select drives 80 bits
  logic [3:0] row_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_select <= '0;
    end else begin
      row_select <= {row_select[2:0], accept & ~window_first};
    end
  end

  // residual components
  logic signed [4:0] residual_i [4];
  logic signed [4:0] residual_q [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      residual_i[s] = signed'(residual_held[10 * s +: 5]);
      residual_q[s] = signed'(residual_held[10 * s + 5 +: 5]);
    end
  end

  // lane operands
  // lanes 0 and 2 form Re R_st = I_s I_t + Q_s Q_t, lanes 1 and 3 form
  // Im R_st = Q_s I_t - I_s Q_t, and in slice 0 every lane forms a diagonal
  // term I_s I_s + Q_s Q_s.
  logic signed [4:0] factor_a [4];
  logic signed [4:0] factor_b [4];
  logic signed [4:0] factor_c [4];
  logic signed [4:0] factor_d [4];
  logic              subtract [4];

  function automatic int term_row(input int term);
    return (term < 4) ? term : (term < 6) ? 1 : (term < 10) ? 2 : 3;
  endfunction

  function automatic int term_column(input int term);
    return (term < 4) ? term : (term < 8) ? 0 : (term < 10) ? 1 : (term < 12) ? 0 : (term < 14) ? 1 : 2;
  endfunction

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      factor_a[u] = '0;
      factor_b[u] = '0;
      factor_c[u] = '0;
      factor_d[u] = '0;
      subtract[u] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (slice_valid[t]) begin
          if (t == 0 || u % 2 == 0) begin
            factor_a[u] = factor_a[u] | residual_i[term_row(4 * t + u)];
            factor_b[u] = factor_b[u] | residual_i[term_column(4 * t + u)];
            factor_c[u] = factor_c[u] | residual_q[term_row(4 * t + u)];
            factor_d[u] = factor_d[u] | residual_q[term_column(4 * t + u)];
          end else begin
            factor_a[u] = factor_a[u] | residual_q[term_row(4 * t + u)];
            factor_b[u] = factor_b[u] | residual_i[term_column(4 * t + u)];
            factor_c[u] = factor_c[u] | residual_i[term_row(4 * t + u)];
            factor_d[u] = factor_d[u] | residual_q[term_column(4 * t + u)];
            subtract[u] = 1'b1;
          end
        end
      end
    end
  end

  // row slice
  // the select leaves the row out on a window's first update, which writes
  // the update itself, so rows need no clearing after reset or between windows.
  logic [319:0] row_data;
  logic [79:0]  row_slice;

  always_comb begin
    row_slice = '0;
    for (int t = 0; t < 4; t++) begin
      if (row_select[t]) begin
        row_slice = row_slice | row_data[80 * t +: 80];
      end
    end
  end

  // accumulate
  // a subtracted product enters inverted with a carry in, so each lane is one
  // sum of four operands.
  logic signed [9:0] product_first [4];
  logic signed [9:0] product_second [4];
  logic [79:0]       slice_sum;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      product_first[u] = factor_a[u] * factor_b[u];
      product_second[u] = factor_c[u] * factor_d[u];
      slice_sum[20 * u +: 20] = row_slice[20 * u +: 20] + 20'(product_first[u])
                                + (20'(product_second[u]) ^ {20{subtract[u]}}) + 20'(subtract[u]);
    end
  end

  logic [79:0] slice_data;
  logic [47:0] slice_carry;

  always_ff @(posedge clk) begin
    if (|slice_valid) begin
      slice_data <= slice_sum;
    end
  end

  // the upper 48 bits of a slice complete the next macro word
  always_ff @(posedge clk) begin
    slice_carry <= slice_data[79:32];
  end

  // macro writes
  // macro m is written once its 64 bits are summed: macros 0 to 2 in T + 4
  // to T + 6, macros 3 and 4 in T + 7.
  logic [4:0]   write_valid;
  logic [5:0]   write_row;
  logic [319:0] write_word;

  assign write_valid = {write_last, write_last, slice_valid[3:1]};

  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_row <= add_row;
    end
  end

  assign write_word = {slice_data[79:16],
                       slice_data[15:0], slice_carry[47:0],
                       slice_data[31:0], slice_carry[47:16],
                       slice_data[47:0], slice_carry[47:32],
                       slice_data[63:0]};

  // macros
  sram_covariance u_bank [4:0] (
    .clk         (clk),
    .bist_active (bist_active),
    .ren         (read_valid),
    .raddr       (read_row),
    .rdata       (row_data),
    .wen         (write_valid),
    .waddr       (write_row),
    .wdata       (write_word),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  assign bank_rdata = row_data;

  // window sum launch
  // beat s is the slice summed in T + 3 + s, so the packet leaves from the
  // slice register in T + 4 to T + 7.
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (add_valid && add_close) begin
      sum_valid <= 1'b1;
    end else if (write_last) begin
      sum_valid <= 1'b0;
    end
  end

  assign sum_pair = write_row[2:0];
  assign sum_parity = write_row[3];
  assign sum_data = slice_data;

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // only a first update that no sum carries is dropped
  dropped_update: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) window_valid && slice_busy |-> window_first && !window_close);
`endif

endmodule
