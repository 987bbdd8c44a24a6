module faulty_ram #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [WIDTH-1:0]        wd_in,
  output logic [WIDTH-1:0]        rd_out,
  input  logic                    fault_enable,
  input  logic [ADDRESS_BITS-1:0] fault_address,
  input  int                      fault_bit,
  input  logic                    fault_value
);

  logic [WIDTH-1:0] mem [WORDS];
  logic [WIDTH-1:0] word;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        word = mem[addr_in];
        if (fault_enable && addr_in == fault_address) begin
          word[fault_bit] = fault_value;
        end
        rd_out <= word;
      end
    end
  end

endmodule
