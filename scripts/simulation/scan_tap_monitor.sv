module scan_tap_monitor #(
  parameter int WINDOW = 256
) (
  input  logic strobe,
  input  logic tap,
  input  int   chain,
  input  int   depth,
  output int   seen_depth,
  output logic inverted,
  output int   errors,
  output int   checked
);

  import scan_pattern_pkg::*;

  logic [PATTERN_BITS-1:0] sent;

  // flip-flops start unknown, so a point of the chain stays unknown until the first bit shifted in reaches it,
  // and the first known sample gives the depth of the point in flip-flops
  initial begin
    seen_depth = -1;
    inverted = 1'bx;
    errors = 0;
    checked = 0;
    for (int shifts = 0; ; shifts++) begin
      @(posedge strobe);
      if (shifts == 0) begin
        sent = chain_pattern(chain);
      end

      if (seen_depth < 0 && !$isunknown(tap)) begin
        seen_depth = shifts;
      end

      // from the described depth on, every sample is the bit sent that many shifts before
      if (shifts == depth) begin
        inverted = tap ^ sent[0];
      end
      if (shifts >= depth && shifts < depth + WINDOW) begin
        checked++;
        if ($isunknown({tap, inverted}) || tap !== (sent[(shifts - depth) % PATTERN_BITS] ^ inverted)) begin
          errors++;
        end
      end
    end
  end

endmodule
