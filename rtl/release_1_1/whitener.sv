module whitener
  import detector_pkg::*;
(
  input  logic                      clk,
  input  logic                      first,
  input  logic [63:0]               vector,
  input  logic [255:0]              coefficients,
  output logic signed [Z_WIDTH-1:0] z_real [4],
  output logic signed [Z_WIDTH-1:0] z_imag [4]
);

  logic signed [7:0] y_real [4];
  logic signed [7:0] y_imag [4];
  logic signed [15:0] w [16];

  for (genvar s = 0; s < 4; s++) begin : gen_sample
    assign y_real[s] = vector[16 * s +: 8];
    assign y_imag[s] = vector[16 * s + 8 +: 8];
  end

  for (genvar t = 0; t < 16; t++) begin : gen_term
    assign w[t] = coefficients[16 * t +: 16];
  end

  // step c = 0..3 computes the pairs (z0r, z3r), (z0i, z3i), (z1r, z2r), (z1i, z2i)
  logic [1:0] step;
  logic [1:0] step_count;

  assign step = first ? 2'd0 : step_count + 2'd1;

  always_ff @(posedge clk) begin
    step_count <= step;
  end

  // multiplier operands
  // each multiplier holds one coefficient in steps 0 and 1 and one in steps
  // 2 and 3, paired so that six of the eight see a single sample (real part
  // in one step, imaginary in the other). The imaginary parts that enter a
  // real output with a minus sign sit on multipliers 0, 3, 4 and 7, which
  // always feed the same sum.
  logic signed [15:0] factor_w [8];
  logic signed [7:0] factor_y [8];

  always_comb begin
    factor_w[0] = step[1] ? w[5] : w[0];
    factor_w[1] = step[1] ? w[4] : w[10];
    factor_w[2] = step[1] ? w[1] : w[3];
    factor_w[3] = step[1] ? w[7] : w[11];
    factor_w[4] = step[1] ? w[9] : w[13];
    factor_w[5] = step[1] ? w[8] : w[12];
    factor_w[6] = step[1] ? w[2] : w[14];
    factor_w[7] = step[1] ? w[6] : w[15];

    factor_y[0] = (step[0] ^ step[1]) ? y_imag[0] : y_real[0];
    factor_y[1] = step[0] ? y_imag[0] : y_real[0];
    factor_y[3] = step[0] ? y_real[0] : y_imag[0];
    factor_y[4] = step[0] ? y_real[1] : y_imag[1];
    factor_y[5] = step[0] ? y_imag[1] : y_real[1];
    factor_y[6] = step[0] ? y_imag[2] : y_real[2];
    case (step)
      2'd0: begin
        factor_y[2] = y_real[3];
        factor_y[7] = y_imag[2];
      end
      2'd1: begin
        factor_y[2] = y_imag[3];
        factor_y[7] = y_real[2];
      end
      2'd2: begin
        factor_y[2] = y_real[1];
        factor_y[7] = y_real[0];
      end
      default: begin
        factor_y[2] = y_imag[1];
        factor_y[7] = y_imag[0];
      end
    endcase
  end

  // products
  logic signed [23:0] product [8];
  logic product_negate [8];
  logic [1:0] product_step;

  for (genvar m = 0; m < 8; m++) begin : gen_multiplier
    always_ff @(posedge clk) begin
      product[m] <= factor_w[m] * factor_y[m];
    end
  end

  always_ff @(posedge clk) begin
    product_step <= step;
  end

  // sums, rounded once
  // a negated product enters inverted, and its carry in joins the rounding
  // constant: three in step 0 on the large sum, one on the small and two on
  // the large sum in step 2.
  logic signed [24:0] term [8];
  logic signed [25:0] sum_small;
  logic signed [25:0] sum_large;
  logic signed [Z_WIDTH-1:0] z_small;
  logic signed [Z_WIDTH-1:0] z_large;
  logic [1:0] round_small;
  logic [1:0] round_large;

  for (genvar m = 0; m < 8; m++) begin : gen_term_sign
    if (m == 0 || m == 3 || m == 4 || m == 7) begin : gen_negated
      always_ff @(posedge clk) begin
        case (m)
          0: product_negate[m] <= step == 2'd2;
          7: product_negate[m] <= step == 2'd0;
          default: product_negate[m] <= ~step[0];
        endcase
      end

      assign term[m] = 25'(product[m]) ^ {25{product_negate[m]}};
    end else begin : gen_plain
      assign term[m] = 25'(product[m]);
    end
  end

  always_comb begin
    case (product_step)
      2'd0: begin
        round_small = 2'd0;
        round_large = 2'd3;
      end
      2'd2: begin
        round_small = 2'd1;
        round_large = 2'd2;
      end
      default: begin
        round_small = 2'd0;
        round_large = 2'd0;
      end
    endcase
  end

  always_comb begin
    if (product_step[1]) begin
      sum_small = 26'(term[0]) + 26'(term[1]) + 26'(term[2]) + 26'({2'b10, round_small});
      sum_large = 26'(term[3]) + 26'(term[4]) + 26'(term[5]) + 26'(term[6]) + 26'(term[7]) + 26'({2'b10, round_large});
    end else begin
      sum_small = 26'(term[0]) + 26'({2'b10, round_small});
      sum_large = 26'(term[1]) + 26'(term[2]) + 26'(term[3]) + 26'(term[4]) + 26'(term[5]) + 26'(term[6]) + 26'(term[7])
                  + 26'({2'b10, round_large});
    end
  end

  assign z_small = Z_WIDTH'(sum_small >>> 4);
  assign z_large = Z_WIDTH'(sum_large >>> 4);

  always_ff @(posedge clk) begin
    case (product_step)
      2'd0: begin
        z_real[0] <= z_small;
        z_real[3] <= z_large;
      end
      2'd1: begin
        z_imag[0] <= z_small;
        z_imag[3] <= z_large;
      end
      2'd2: begin
        z_real[1] <= z_small;
        z_real[2] <= z_large;
      end
      default: begin
        z_imag[1] <= z_small;
        z_imag[2] <= z_large;
      end
    endcase
  end

endmodule
