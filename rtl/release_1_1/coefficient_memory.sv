module coefficient_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   partition_id,
  input  logic         coef_valid,
  input  logic [6:0]   coef_tag,
  input  logic [63:0]  coef_data,
  input  logic         read_en,
  input  logic [5:0]   read_row,
  input  logic [15:0]  row_busy,
  output logic [255:0] read_data,
  output logic         coef_written,
  output logic [5:0]   coef_written_row,
  input  logic         mem_request,
  input  logic         mem_write,
  input  logic [5:0]   mem_row,
  input  logic [255:0] mem_wdata,
  output logic         mem_done,
  output logic [255:0] mem_rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  // packet capture
  logic         capture;
  logic [1:0]   beat;
  logic [255:0] packet;
  logic         pending;
  logic [3:0]   pending_row;

  assign capture = coef_valid && coef_tag[6:4] == partition_id;

  // beats of a packet follow back to back, so a gap restarts the count
  always_ff @(posedge clk) begin
    if (reset || !capture) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      packet <= {coef_data, packet[255:64]};
    end
  end

  // port arbitration: reads, then the coefficient write, then the ring
  // a ring write to a W row waits while a vector of that row is between its two reads, so that
  // both reads of the vector see the same row.
  logic coef_write;
  logic ring_issue;
  logic ring_served;
  logic ring_held;

  assign coef_write = pending && !read_en;
  assign ring_held = mem_write && mem_row[5:4] == 2'b00 && row_busy[mem_row[3:0]];
  assign ring_issue = mem_request && !ring_served && !pending && !read_en && !ring_held && !bist_active && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (capture && beat == 2'd3) begin
      pending <= 1'b1;
    end else if (coef_write) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && beat == 2'd3) begin
      pending_row <= coef_tag[3:0];
    end
  end

  // macro
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  assign macro_ce = read_en || pending || ring_issue;
  assign macro_we = !read_en && (pending || (ring_issue && mem_write));
  assign macro_addr = read_en ? read_row : (pending ? {2'b00, pending_row} : mem_row);
  assign macro_wdata = pending ? packet : mem_wdata;

  sram_coefficient u_sram (
    .clk         (clk),
    .bist_active (bist_active),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (macro_wdata),
    .rdata       (read_data),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // write report
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_written <= 1'b0;
    end else begin
      coef_written <= coef_write && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      coef_written_row <= {2'b00, pending_row};
    end
  end

  // ring access completion
  logic ring_read_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_served <= 1'b0;
      ring_read_wait <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      ring_served <= mem_request && (ring_served || ring_issue);
      ring_read_wait <= ring_issue && !mem_write;
      mem_done <= (ring_issue && mem_write) || ring_read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_wait) begin
      mem_rdata <= read_data;
    end
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // packets for one partition come at least 16 cycles apart
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) capture |-> !pending);

  // no write to a row that a vector has read once and will read again
  busy_row_coefficient_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) coef_write && !bist_active |-> !row_busy[pending_row]);
  busy_row_ring_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) ring_issue && mem_write && mem_row[5:4] == 2'b00 |-> !row_busy[mem_row[3:0]]);

  // a held ring write goes in before the next vector of its pair reads the row, within
  // RING_WAIT_LIMIT cycles of its request, as long as no second coefficient write comes meanwhile
  localparam int RING_WAIT_LIMIT = 38;
  int ring_wait;

  always @(posedge clk) begin
    if (reset !== 1'b0 || !mem_request || ring_served || ring_issue || bist_active) begin
      ring_wait <= 0;
    end else begin
      ring_wait <= ring_wait + 1;
    end
  end

  ring_wait_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) ring_wait <= RING_WAIT_LIMIT);
`endif

endmodule
