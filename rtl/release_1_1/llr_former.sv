module llr_former
  import detector_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                    clk,
  input  logic                    first,
  input  logic [METRIC_WIDTH-1:0] metric [CANDIDATES],
  input  logic [23:0]             levels [CANDIDATES],
  output logic [119:0]            llr
);

  // one sample per cycle
  logic [1:0] sample;
  logic [1:0] sample_count;

  assign sample = first ? 2'd0 : sample_count + 2'd1;

  always_ff @(posedge clk) begin
    sample_count <= sample;
  end

  // gray-coded bits, b5 b4 b3 from the I level
  logic [5:0] code [CANDIDATES];

  for (genvar k = 0; k < CANDIDATES; k++) begin : gen_code
    logic [2:0] level_real;
    logic [2:0] level_imag;

    assign level_real = levels[k][6 * sample +: 3];
    assign level_imag = levels[k][6 * sample + 3 +: 3];
    assign code[k] = {level_real ^ (level_real >> 1), level_imag ^ (level_imag >> 1)};
  end

  // the final list is sorted with metric 0 first, so the best candidate decides one side
  // of every bit and the first candidate with the other bit value decides the other side.
  // a distance of 128 or more clamps on either side, so each candidate's two rounded
  // magnitudes are formed once from its low seven bits and shared by the six bits.
  logic beyond [1:CANDIDATES-1];
  logic [4:0] raised [1:CANDIDATES-1];
  logic [3:0] lowered [1:CANDIDATES-1];

  for (genvar k = 1; k < CANDIDATES; k++) begin : gen_distance
    assign beyond[k] = |metric[k][METRIC_WIDTH-1:7];
    assign raised[k] = 5'((8'(metric[k][6:0]) + 8'd7) >> 3);
    assign lowered[k] = metric[k][6:3];
  end

  logic found [6];
  logic pick_beyond [6];
  logic [4:0] pick_raised [6];
  logic [3:0] pick_lowered [6];
  logic clamped [6];
  logic [3:0] magnitude [6];
  logic [4:0] bit_llr [6];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      found[m] = 1'b0;
      pick_beyond[m] = 1'b0;
      pick_raised[m] = '0;
      pick_lowered[m] = '0;
      for (int k = CANDIDATES - 1; k >= 1; k--) begin
        if (code[k][m] != code[0][m]) begin
          found[m] = 1'b1;
          pick_beyond[m] = beyond[k];
          pick_raised[m] = raised[k];
          pick_lowered[m] = lowered[k];
        end
      end

      if (code[0][m]) begin
        clamped[m] = pick_beyond[m] | pick_raised[m][4];
        magnitude[m] = pick_raised[m][3:0];
      end else begin
        clamped[m] = pick_beyond[m];
        magnitude[m] = pick_lowered[m];
      end

      if (!found[m] || clamped[m]) begin
        bit_llr[m] = code[0][m] ? -5'sd15 : 5'sd15;
      end else if (code[0][m]) begin
        bit_llr[m] = -{1'b0, magnitude[m]};
      end else begin
        bit_llr[m] = {1'b0, magnitude[m]};
      end
    end
  end

  logic [29:0] sample_llr [4];

  for (genvar s = 0; s < 4; s++) begin : gen_sample
    always_ff @(posedge clk) begin
      if (sample == 2'(s)) begin
        for (int m = 0; m < 6; m++) begin
          sample_llr[s][5 * m +: 5] <= bit_llr[m];
        end
      end
    end
  end

  assign llr = {sample_llr[3], sample_llr[2], sample_llr[1], sample_llr[0]};

endmodule
