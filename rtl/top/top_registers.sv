module top_registers (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        reset,
  input  logic        aligned,
  input  logic        matrix_overrun,
  output logic [15:0] loading
);

  localparam logic [3:0] NODE_ID = 4'd8;
  localparam logic [15:0] ID_VALUE = 16'h0D31;
  localparam logic [15:0] LOADING_DEFAULT = 16'd96;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_LOADING = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;

  logic        ring_reset;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic [15:0] loading_ring;
  logic        loading_toggle;
  logic        aligned_ring;
  logic        overrun_toggle_ring;
  logic        overrun_toggle_seen;
  logic        overrun_event;
  logic        overrun_flag;

  logic        ring_reset_n_clk;
  logic        ring_reset_clk;
  logic        loading_toggle_clk;
  logic        loading_toggle_seen;
  logic        loading_changed;
  logic        overrun_toggle;

  assign ring_reset = ~ring_reset_n;

  ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .node_id    (NODE_ID),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // ring side
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      loading_ring <= LOADING_DEFAULT;
      loading_toggle <= 1'b0;
    end else if (reg_write && reg_addr == ADDRESS_LOADING) begin
      loading_ring <= reg_wdata;
      loading_toggle <= ~loading_toggle;
    end
  end

  sync_cell u_aligned_sync (
    .clk (ring_clk),
    .d   (aligned),
    .q   (aligned_ring)
  );

  sync_cell u_overrun_sync (
    .clk (ring_clk),
    .d   (overrun_toggle),
    .q   (overrun_toggle_ring)
  );

  // the seen copy follows the toggle through the ring reset, so the clk side clearing the toggle is not taken as an overrun
  always_ff @(posedge ring_clk) begin
    overrun_toggle_seen <= overrun_toggle_ring;
  end

  assign overrun_event = overrun_toggle_ring ^ overrun_toggle_seen;

  // a new overrun wins over a clear in the same cycle
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overrun_flag <= 1'b0;
    end else if (overrun_event) begin
      overrun_flag <= 1'b1;
    end else if (reg_write && reg_addr == ADDRESS_STATUS && reg_wdata[1]) begin
      overrun_flag <= 1'b0;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDRESS_ID: reg_rdata = ID_VALUE;
      ADDRESS_LOADING: reg_rdata = loading_ring;
      ADDRESS_STATUS: reg_rdata = {14'd0, overrun_flag, aligned_ring};
      default: reg_rdata = 16'd0;
    endcase
  end

  // clk side
  sync_cell u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_reset_n_clk)
  );

  assign ring_reset_clk = ~ring_reset_n_clk;

  sync_cell u_loading_sync (
    .clk (clk),
    .d   (loading_toggle),
    .q   (loading_toggle_clk)
  );

  always_ff @(posedge clk) begin
    loading_toggle_seen <= loading_toggle_clk;
  end

  assign loading_changed = loading_toggle_clk ^ loading_toggle_seen;

  // loading_ring is held for at least two clk cycles before its toggle is seen here
  always_ff @(posedge clk) begin
    if (ring_reset_clk) begin
      loading <= LOADING_DEFAULT;
    end else if (reset || loading_changed) begin
      loading <= loading_ring;
    end
  end

  // the overrun toggle ignores the core reset, because clearing it there would look like an overrun on the ring side
  always_ff @(posedge clk) begin
    if (ring_reset_clk) begin
      overrun_toggle <= 1'b0;
    end else if (matrix_overrun) begin
      overrun_toggle <= ~overrun_toggle;
    end
  end

endmodule
