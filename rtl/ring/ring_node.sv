module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic data_word;
  logic dropped;
  logic selected;
  logic write_access;
  logic command_word;
  logic hit;

  // word position
  assign command_word = in_valid && !data_word;
  assign hit = command_word && in_data[15:12] == node_id && !in_data[10];

  // the word position is kept through the ring reset, and the data word of a command word dropped in reset is
  // dropped too, so that it is never framed as a command once the reset ends
  always_ff @(posedge ring_clk) begin
    data_word <= command_word;
    dropped <= ring_reset && command_word;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      selected <= 1'b0;
    end else begin
      selected <= hit;
    end
  end

  // held command
  always_ff @(posedge ring_clk) begin
    if (hit) begin
      reg_addr <= in_data[9:0];
      write_access <= in_data[11];
    end
  end

  // register access
  assign reg_write = in_valid && data_word && selected && write_access;
  assign reg_wdata = in_data;

  // output stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_data <= 16'h0000;
    end else begin
      out_valid <= in_valid && !dropped;
      if (hit) begin
        out_data <= in_data | 16'h0400;
      end else if (data_word && selected && !write_access) begin
        out_data <= reg_rdata;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
