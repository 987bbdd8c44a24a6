module window_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         load,
  input  logic [63:0]  vector,

  input  logic         access_valid,
  input  logic [2:0]   access_pair,
  input  logic [6:0]   access_index,

  output logic [63:0]  old_vector,

  input  logic         bist_active,
  input  logic [3:0]   bist_ce,
  input  logic [3:0]   bist_we,
  input  logic [31:0]  bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bank_rdata
);

  // new vector, held until its write
  logic [63:0] new_vector;

  always_ff @(posedge clk) begin
    if (load) begin
      new_vector <= vector;
    end
  end

  // read the old word, then write the new one at the same address
  logic       write_valid;
  logic [1:0] write_bank;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      write_bank <= access_pair[2:1];
      write_address <= {access_pair[0], access_index};
    end
  end

  // a new marker can bring a vector two cycles after the one before it. Its
  // old word is never searched, because it is the first vector of its pair
  // since the marker, so it reads nothing and leaves the word before it on
  // the bank outputs.
  logic write_previous;
  logic read_valid;

  always_ff @(posedge clk) begin
    write_previous <= write_valid;
  end

  assign read_valid = access_valid & ~write_previous;

  logic [3:0] bank_select;
  logic [3:0] bank_enable;
  logic [7:0] address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_select[b] = write_valid ? (write_bank == 2'(b)) : (access_pair[2:1] == 2'(b));
    end
  end

  assign bank_enable = bank_select & {4{write_valid | read_valid}};
  assign address = write_valid ? write_address : {access_pair[0], access_index};

  // banks
  sram_window u_bank [3:0] (
    .clk         (clk),
    .bist_active (bist_active),
    .ce          (bank_enable),
    .we          (write_valid),
    .addr        (address),
    .wdata       (new_vector),
    .rdata       (bank_rdata),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // old vector
  // the word stays on the outputs of its bank until the next read of that
  // bank, four cycles after its own at the earliest, so it is selected there
  // and the detector takes it in T + 4.
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= access_pair[2:1];
    end
  end

  assign old_vector = bank_rdata[64 * read_bank +: 64];

`ifndef SYNTHESIS
  // the checks wait for the first reset, because no register holds a defined state at power-up
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // a vector's read and write never overlap the next vector's
  no_bank_overlap: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !(write_valid && access_valid));

  // only the first vector after a marker skips its read
  skipped_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) access_valid && write_previous |-> access_index == 7'd0);
`endif

endmodule
