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

  // residual components
  logic signed [4:0] residual_i [4];
  logic signed [4:0] residual_q [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      residual_i[s] = signed'(residual[10 * s +: 5]);
      residual_q[s] = signed'(residual[10 * s + 5 +: 5]);
    end
  end

  // products
  logic signed [9:0] square_i [4];
  logic signed [9:0] square_q [4];
  logic signed [9:0] product_ii [6];
  logic signed [9:0] product_qq [6];
  logic signed [9:0] product_qi [6];
  logic signed [9:0] product_iq [6];

  // the residual is held between vectors, so products and terms follow it
  // without an enable and change only once per vector.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      square_i[s] <= residual_i[s] * residual_i[s];
      square_q[s] <= residual_q[s] * residual_q[s];
    end
    for (int s = 1; s < 4; s++) begin
      for (int t = 0; t < s; t++) begin
        product_ii[s * (s - 1) / 2 + t] <= residual_i[s] * residual_i[t];
        product_qq[s * (s - 1) / 2 + t] <= residual_q[s] * residual_q[t];
        product_qi[s * (s - 1) / 2 + t] <= residual_q[s] * residual_i[t];
        product_iq[s * (s - 1) / 2 + t] <= residual_i[s] * residual_q[t];
      end
    end
  end

  // outer product terms
  logic signed [10:0] term [16];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      term[s] <= square_i[s] + square_q[s];
    end
    for (int p = 0; p < 6; p++) begin
      term[4 + 2 * p] <= product_ii[p] + product_qq[p];
      term[5 + 2 * p] <= product_qi[p] - product_iq[p];
    end
  end

  // row read
  logic       read_valid;
  logic [5:0] read_row;

  assign read_valid = window_valid;
  assign read_row = {2'b00, window_parity, window_pair};

  logic       add_valid;
  logic [5:0] add_row;
  logic       add_first;
  logic       add_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      add_row <= read_row;
      add_first <= window_first;
      add_close <= window_close;
    end
  end

  // read data register
  // the macro's clock-to-output and a 20-bit carry chain do not fit one cycle,
  // so the row is registered first. A pair's row is read again only 32 beats
  // later, long after this write.
  logic         hold_valid;
  logic [5:0]   hold_row;
  logic         hold_close;
  logic [319:0] row_data;
  logic [319:0] row_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= add_valid;
    end
  end

  // the first update of a window writes the term itself, so rows need no
  // clearing after reset or between windows.
  always_ff @(posedge clk) begin
    if (add_valid) begin
      hold_row <= add_row;
      hold_close <= add_close;
      row_held <= add_first ? '0 : row_data;
    end
  end

  // accumulate
  logic [319:0] row_sum;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      row_sum[20 * t +: 20] = row_held[20 * t +: 20] + 20'(term[t]);
    end
  end

  logic         write_valid;
  logic [5:0]   write_row;
  logic [319:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      write_row <= hold_row;
      write_data <= row_sum;
    end
  end

  // macros
  sram_covariance u_bank [4:0] (
    .clk         (clk),
    .bist_active (bist_active),
    .ren         (read_valid),
    .raddr       (read_row),
    .rdata       (row_data),
    .wen         (write_valid),
    .waddr       (write_row),
    .wdata       (write_data),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  assign bank_rdata = row_data;

  // window sum launch
  // the written word stays in write_data for four cycles, because vectors
  // of a partition are at least four cycles apart.
  logic [1:0] launch_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (hold_valid && hold_close) begin
      sum_valid <= 1'b1;
    end else if (launch_beat == 2'd3) begin
      sum_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid && hold_close) begin
      launch_beat <= 2'd0;
    end else if (sum_valid) begin
      launch_beat <= launch_beat + 2'd1;
    end
  end

  assign sum_pair = write_row[2:0];
  assign sum_parity = write_row[3];
  assign sum_data = write_data[80 * launch_beat +: 80];

endmodule
