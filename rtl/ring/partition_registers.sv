module partition_registers (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   partition_id,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         tag_error_set,
  input  logic         late_error_set,
  output logic         mem_request,
  output logic         mem_write,
  output logic [5:0]   mem_row,
  output logic [255:0] mem_wdata,
  input  logic         mem_done,
  input  logic [255:0] mem_rdata
);

  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] MEM_ROW = 10'h001;
  localparam logic [9:0] MEM_CMD = 10'h002;
  localparam logic [5:0] MEM_WDATA = 6'h01;
  localparam logic [5:0] MEM_RDATA = 6'h02;

  logic ring_reset;

  assign ring_reset = !ring_reset_n;

  // ring node
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .node_id    ({1'b0, partition_id}),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // clk domain seen from the ring
  logic       clk_reset_seen;
  logic       acknowledge_seen;
  logic       acknowledge_toggle;
  logic [1:0] sticky;
  logic [1:0] sticky_seen;

  sync_cell #(.WIDTH(1)) u_clk_reset_sync (
    .clk (ring_clk),
    .d   (reset),
    .q   (clk_reset_seen)
  );

  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  sync_cell #(.WIDTH(2)) u_sticky_sync (
    .clk (ring_clk),
    .d   (sticky),
    .q   (sticky_seen)
  );

  // register writes
  logic write_status;
  logic write_row;
  logic write_command;
  logic write_data;
  logic command_valid;

  assign write_status = reg_write && reg_addr == STATUS;
  assign write_row = reg_write && reg_addr == MEM_ROW;
  assign write_command = reg_write && reg_addr == MEM_CMD;
  assign write_data = reg_write && reg_addr[9:4] == MEM_WDATA;
  assign command_valid = reg_wdata == 16'd1 || reg_wdata == 16'd2;

  logic [1:0] clear_toggle;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_toggle <= 2'b00;
    end else if (write_status) begin
      clear_toggle <= clear_toggle ^ reg_wdata[1:0];
    end
  end

  // memory access, ring side
  logic waiting;
  logic request_toggle;
  logic command_read;
  logic aborted;
  logic read_valid;
  logic reset_previous;
  logic reset_ended;
  logic read_command;

  assign read_command = reg_wdata == 16'd2;

  // the clk side may still issue an access from the row, data and direction words until it sees the ring reset,
  // so they keep their values through the reset and take their defaults in the first cycle after it; the request
  // toggle is cleared only from the reset's second cycle, when the clk side masks its request, so that the clear
  // never reaches the clk side as a new request
  always_ff @(posedge ring_clk) begin
    reset_previous <= ring_reset;
  end

  assign reset_ended = reset_previous && !ring_reset;

  always_ff @(posedge ring_clk) begin
    if (reset_ended) begin
      mem_row <= 6'd0;
      mem_wdata <= '0;
      command_read <= 1'b0;
    end else if (!ring_reset && !waiting) begin
      if (write_command && command_valid && !clk_reset_seen) begin
        command_read <= read_command;
      end
      if (write_row) begin
        mem_row <= reg_wdata[5:0];
      end
      for (int word = 0; word < 16; word++) begin
        if (write_data && reg_addr[3:0] == 4'(word)) begin
          mem_wdata[16 * word +: 16] <= reg_wdata;
        end
      end
    end
  end

  // MEM_RDATA keeps the last word read through writes, since the clk side changes its word only on reads
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
      if (reset_previous) begin
        request_toggle <= 1'b0;
      end
      aborted <= 1'b0;
      read_valid <= 1'b0;
    end else if (clk_reset_seen) begin
      waiting <= 1'b0;
      request_toggle <= 1'b0;
      if (waiting || (write_command && command_valid)) begin
        aborted <= 1'b1;
      end
      if (waiting ? command_read : write_command && read_command) begin
        read_valid <= 1'b0;
      end
    end else if (waiting) begin
      if (acknowledge_seen == request_toggle) begin
        waiting <= 1'b0;
        if (command_read) begin
          read_valid <= 1'b1;
        end
      end
    end else if (write_command && command_valid) begin
      waiting <= 1'b1;
      request_toggle <= !request_toggle;
      aborted <= 1'b0;
      if (read_command) begin
        read_valid <= 1'b0;
      end
    end
  end

  assign mem_write = !command_read;

  // register reads
  // word selects are decoded, because a variable part-select of a wide word
  // comes out of the mutation tools' Verilog as a negative shift that
  // simulates wrongly
  logic [15:0] read_word;
  logic [15:0] staged_word;

  always_comb begin
    read_word = 16'h0000;
    staged_word = 16'h0000;
    for (int word = 0; word < 16; word++) begin
      if (reg_addr[3:0] == 4'(word)) begin
        read_word = mem_rdata[16 * word +: 16];
        staged_word = mem_wdata[16 * word +: 16];
      end
    end
  end

  always_comb begin
    if (reg_addr == STATUS) begin
      reg_rdata = {9'd0, partition_id, 2'b00, sticky_seen};
    end else if (reg_addr == MEM_ROW) begin
      reg_rdata = {10'd0, mem_row};
    end else if (reg_addr == MEM_CMD) begin
      reg_rdata = {14'd0, aborted, waiting};
    end else if (reg_addr[9:4] == MEM_WDATA) begin
      reg_rdata = staged_word;
    end else if (reg_addr[9:4] == MEM_RDATA) begin
      // MEM_RDATA passes only after the acknowledge of a read has been seen,
      // which holds the clk-side word still while it crosses
      reg_rdata = read_word & {16{read_valid}};
    end else begin
      reg_rdata = 16'h0000;
    end
  end

  // ring side seen from the clk domain
  logic       ring_reset_seen;
  logic       request_seen;
  logic [1:0] clear_seen;
  logic [1:0] clear_previous;
  logic [1:0] clear;

  sync_cell #(.WIDTH(1)) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  sync_cell #(.WIDTH(2)) u_clear_sync (
    .clk (clk),
    .d   (clear_toggle),
    .q   (clear_seen)
  );

  // memory access, clk side
  assign mem_request = request_seen != acknowledge_toggle && !ring_reset_seen && !reset;

  always_ff @(posedge clk) begin
    if (reset || ring_reset_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (mem_request && mem_done) begin
      acknowledge_toggle <= request_seen;
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    clear_previous <= clear_seen;
  end

  assign clear = clear_seen ^ clear_previous;

  always_ff @(posedge clk) begin
    if (reset || ring_reset_seen) begin
      sticky <= 2'b00;
    end else begin
      sticky <= {late_error_set, tag_error_set} | (sticky & ~clear);
    end
  end

endmodule
