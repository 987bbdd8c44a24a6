package scan_pattern_pkg;

  localparam int PATTERN_BITS = 512;
  localparam int WALK = 12;

  // a walking one in zeros, a walking zero in ones, then a 16-bit LFSR seeded by the chain
  function automatic logic [PATTERN_BITS-1:0] chain_pattern(input int chain);
    logic [15:0] state;
    logic [PATTERN_BITS-1:0] bits;
    state = 16'hACE1 ^ (16'h1111 * 16'(chain + 1));
    for (int index = 0; index < PATTERN_BITS; index++) begin
      if (index < WALK) begin
        bits[index] = index == 0;
      end else if (index < 2 * WALK) begin
        bits[index] = index != WALK;
      end else begin
        bits[index] = state[0];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end
    return bits;
  endfunction

endpackage
