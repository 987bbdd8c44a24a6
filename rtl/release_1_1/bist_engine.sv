module bist_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         bist_run,
  output logic         bist_mode,
  output logic         bist_done,
  output logic [9:0]   bist_fail,
  output logic [4:0]   covariance_ren,
  output logic [29:0]  covariance_raddr,
  output logic [4:0]   covariance_wen,
  output logic [29:0]  covariance_waddr,
  output logic [319:0] covariance_wdata,
  input  logic [319:0] covariance_rdata,
  output logic [3:0]   window_ce,
  output logic [3:0]   window_we,
  output logic [31:0]  window_addr,
  output logic [255:0] window_wdata,
  input  logic [255:0] window_rdata,
  output logic         coefficient_ce,
  output logic         coefficient_we,
  output logic [5:0]   coefficient_addr,
  output logic [255:0] coefficient_wdata,
  input  logic [255:0] coefficient_rdata
);

  localparam int COVARIANCE_MACROS = 5;
  localparam int WINDOW_MACROS = 4;
  localparam int MACROS = 10;
  localparam int COEFFICIENT_MACRO = 9;

  // run request
  logic run;
  logic mode;
  logic start;

  sync_cell #(.WIDTH(1)) u_run_sync (
    .clk (clk),
    .d   (bist_run),
    .q   (run)
  );

  // the memories stay with the engine until run falls, reset or not
  always_ff @(posedge clk) begin
    mode <= run;
  end

  assign bist_mode = mode;
  assign start = run && !mode && !reset;

  // march sequence
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       step_done;
  logic       last_operation;
  logic       operation_write;
  logic       operation_data;
  logic       small_active;

  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign step_done = !two_operations || second;
  assign last_operation = step_done && last_address && element == 3'd5;

  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign operation_write = element == 3'd0 || second;
  assign operation_data = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  // the 64-word macros take part in the lowest quarter of the address range
  assign small_active = address[7:6] == 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (!run) begin
      running <= 1'b0;
    end else if (running) begin
      if (!step_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_operation) begin
          running <= 1'b0;
        end else if (last_address) begin
          element <= element + 3'd1;
          address <= next_descending ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // issue stage, one register set per macro
  // the address copies hold the complement, so that the inverted output of
  // the library's flip-flop drives the macro port with no inverter
  logic [MACROS-1:0]  issue_enable;
  logic [MACROS-1:0]  issue_write;
  logic [MACROS-1:0]  issue_data;
  logic [MACROS-1:0]  issue_check;
  logic [MACROS-1:0][7:0] issue_address_inverted;
  logic               issue_last;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset || !run) begin
        issue_enable[m] <= 1'b0;
        issue_check[m] <= 1'b0;
      end else if (m >= COVARIANCE_MACROS && m < COVARIANCE_MACROS + WINDOW_MACROS) begin
        issue_enable[m] <= running;
        issue_check[m] <= running && !operation_write;
      end else begin
        issue_enable[m] <= running && small_active;
        issue_check[m] <= running && small_active && !operation_write;
      end
      issue_write[m] <= operation_write;
      issue_data[m] <= operation_data;
      issue_address_inverted[m] <= ~address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      issue_last <= 1'b0;
    end else begin
      issue_last <= running && last_operation;
    end
  end

  // macro ports
  for (genvar m = 0; m < COVARIANCE_MACROS; m++) begin : gen_covariance
    assign covariance_ren[m] = issue_enable[m] && !issue_write[m];
    assign covariance_wen[m] = issue_enable[m] && issue_write[m];
    assign covariance_raddr[6*m +: 6] = ~issue_address_inverted[m][5:0];
    assign covariance_waddr[6*m +: 6] = ~issue_address_inverted[m][5:0];
    assign covariance_wdata[64*m +: 64] = {64{issue_data[m]}};
  end

  for (genvar b = 0; b < WINDOW_MACROS; b++) begin : gen_window
    assign window_ce[b] = issue_enable[COVARIANCE_MACROS + b];
    assign window_we[b] = issue_write[COVARIANCE_MACROS + b];
    assign window_addr[8*b +: 8] = ~issue_address_inverted[COVARIANCE_MACROS + b];
    assign window_wdata[64*b +: 64] = {64{issue_data[COVARIANCE_MACROS + b]}};
  end

  assign coefficient_ce = issue_enable[COEFFICIENT_MACRO];
  assign coefficient_we = issue_write[COEFFICIENT_MACRO];
  assign coefficient_addr = ~issue_address_inverted[COEFFICIENT_MACRO][5:0];
  assign coefficient_wdata = {256{issue_data[COEFFICIENT_MACRO]}};

  // macro cycle
  logic [MACROS-1:0] compare_enable;
  logic [MACROS-1:0] compare_expect;
  logic              compare_last;

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      compare_enable <= '0;
      compare_last <= 1'b0;
    end else begin
      compare_enable <= issue_check;
      compare_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= issue_data;
  end

  // compare on the read data cycle
  // every word of the march is all zeros or all ones, so a word matches when
  // its AND (ones expected) or its inverted OR (zeros expected) is set
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] all_ones;
  logic [MACROS-1:0] any_one;

  for (genvar m = 0; m < COVARIANCE_MACROS; m++) begin : gen_covariance_compare
    assign all_ones[m] = &covariance_rdata[64*m +: 64];
    assign any_one[m] = |covariance_rdata[64*m +: 64];
  end

  for (genvar b = 0; b < WINDOW_MACROS; b++) begin : gen_window_compare
    assign all_ones[COVARIANCE_MACROS + b] = &window_rdata[64*b +: 64];
    assign any_one[COVARIANCE_MACROS + b] = |window_rdata[64*b +: 64];
  end

  assign all_ones[COEFFICIENT_MACRO] = &coefficient_rdata;
  assign any_one[COEFFICIENT_MACRO] = |coefficient_rdata;

  assign mismatch = (compare_expect & ~all_ones) | (~compare_expect & any_one);

  // Fail flags keep their value through reset and are cleared only when a
  // run starts, so that a reset during a status read cannot show a failed
  // macro as good.
  always_ff @(posedge clk) begin
    if (start) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | (compare_enable & mismatch);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      bist_done <= 1'b0;
    end else if (compare_last) begin
      bist_done <= 1'b1;
    end
  end

endmodule
