module sram_covariance (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // test input muxes
  assign macro_ren = bist_active ? bist_ren : ren;
  assign macro_raddr = bist_active ? bist_raddr : raddr;
  assign macro_wen = bist_active ? bist_wen : wen;
  assign macro_waddr = bist_active ? bist_waddr : waddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

`ifndef SYNTHESIS
  // the check waits for the first idle cycle of the port, because the requests hold no defined state before the
  // first reset, and this wrapper sees no reset
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!macro_ren && !macro_wen) begin
      checks_armed <= 1'b1;
    end
  end

  // The macro has no bypass, so a read of the row written at the same edge
  // returns undefined data. No use may depend on it.
  assert property (@(posedge clk) disable iff (!checks_armed) macro_ren && macro_wen |-> macro_raddr != macro_waddr);
`endif

endmodule
