module faulty_regfile (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        fault_enable,
  input  logic [5:0]  fault_address,
  input  int          fault_bit,
  input  logic        fault_value
);

  logic [63:0] mem [64];
  logic [63:0] word;

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      if (fault_enable && raddr_in == fault_address) begin
        word[fault_bit] = fault_value;
      end
      if (wen_in && waddr_in == raddr_in) begin
        word = 'x;
      end
      rdata_out <= word;
    end
  end

endmodule
