package demapper_pkg;

  // sizes
  localparam int CANDIDATES = 2;
  localparam int PARTITIONS = 8;
  localparam int PAIRS = 8;
  localparam int WINDOW_VECTORS = 96;
  localparam int BUFFER_VECTORS = 128;
  localparam int MAX_HOPS = 4;

  // window close offset of pair k in partition p
  function automatic int close_offset(input int partition, input int pair);
    return 12 * pair + partition + partition / 2;
  endfunction

  // hops from the spine head
  function automatic int hop_count(input int partition);
    return (partition < 4) ? 4 - partition : partition - 3;
  endfunction

endpackage
