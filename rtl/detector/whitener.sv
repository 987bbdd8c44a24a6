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
  logic signed [15:0] factor_w [8];
  logic signed [7:0] factor_y [8];
  logic negate [8];

  always_comb begin
    case (step)
      2'd0: begin
        factor_w[0] = w[0];
        factor_y[0] = y_real[0];
        factor_w[1] = w[3];
        factor_y[1] = y_real[3];
        factor_w[2] = w[10];
        factor_y[2] = y_real[0];
        factor_w[3] = w[11];
        factor_y[3] = y_imag[0];
        factor_w[4] = w[12];
        factor_y[4] = y_real[1];
        factor_w[5] = w[13];
        factor_y[5] = y_imag[1];
        factor_w[6] = w[14];
        factor_y[6] = y_real[2];
        factor_w[7] = w[15];
        factor_y[7] = y_imag[2];
      end
      2'd1: begin
        factor_w[0] = w[0];
        factor_y[0] = y_imag[0];
        factor_w[1] = w[3];
        factor_y[1] = y_imag[3];
        factor_w[2] = w[10];
        factor_y[2] = y_imag[0];
        factor_w[3] = w[11];
        factor_y[3] = y_real[0];
        factor_w[4] = w[12];
        factor_y[4] = y_imag[1];
        factor_w[5] = w[13];
        factor_y[5] = y_real[1];
        factor_w[6] = w[14];
        factor_y[6] = y_imag[2];
        factor_w[7] = w[15];
        factor_y[7] = y_real[2];
      end
      2'd2: begin
        factor_w[0] = w[1];
        factor_y[0] = y_real[1];
        factor_w[1] = w[4];
        factor_y[1] = y_real[0];
        factor_w[2] = w[5];
        factor_y[2] = y_imag[0];
        factor_w[3] = w[2];
        factor_y[3] = y_real[2];
        factor_w[4] = w[6];
        factor_y[4] = y_real[0];
        factor_w[5] = w[7];
        factor_y[5] = y_imag[0];
        factor_w[6] = w[8];
        factor_y[6] = y_real[1];
        factor_w[7] = w[9];
        factor_y[7] = y_imag[1];
      end
      default: begin
        factor_w[0] = w[1];
        factor_y[0] = y_imag[1];
        factor_w[1] = w[4];
        factor_y[1] = y_imag[0];
        factor_w[2] = w[5];
        factor_y[2] = y_real[0];
        factor_w[3] = w[2];
        factor_y[3] = y_imag[2];
        factor_w[4] = w[6];
        factor_y[4] = y_imag[0];
        factor_w[5] = w[7];
        factor_y[5] = y_real[0];
        factor_w[6] = w[8];
        factor_y[6] = y_imag[1];
        factor_w[7] = w[9];
        factor_y[7] = y_real[1];
      end
    endcase
  end

  // the imaginary part of W enters a real output with a minus sign
  always_comb begin
    negate[0] = 1'b0;
    negate[1] = 1'b0;
    negate[2] = (step == 2'd2);
    negate[3] = (step == 2'd0);
    negate[4] = 1'b0;
    negate[5] = (step == 2'd0) || (step == 2'd2);
    negate[6] = 1'b0;
    negate[7] = (step == 2'd0) || (step == 2'd2);
  end

  // products
  logic signed [23:0] product [8];
  logic product_negate [8];
  logic [1:0] product_step;

  for (genvar m = 0; m < 8; m++) begin : gen_multiplier
    always_ff @(posedge clk) begin
      product[m] <= factor_w[m] * factor_y[m];
      product_negate[m] <= negate[m];
    end
  end

  always_ff @(posedge clk) begin
    product_step <= step;
  end

  // sums, rounded once
  logic signed [24:0] term [8];
  logic signed [25:0] sum_small;
  logic signed [25:0] sum_large;
  logic signed [Z_WIDTH-1:0] z_small;
  logic signed [Z_WIDTH-1:0] z_large;

  for (genvar m = 0; m < 8; m++) begin : gen_term_sign
    assign term[m] = product_negate[m] ? -25'(product[m]) : 25'(product[m]);
  end

  always_comb begin
    if (product_step[1]) begin
      sum_small = 26'(term[0]) + 26'(term[1]) + 26'(term[2]) + 26'sd8;
      sum_large = 26'(term[3]) + 26'(term[4]) + 26'(term[5]) + 26'(term[6]) + 26'(term[7]) + 26'sd8;
    end else begin
      sum_small = 26'(term[0]) + 26'sd8;
      sum_large = 26'(term[1]) + 26'(term[2]) + 26'(term[3]) + 26'(term[4]) + 26'(term[5]) + 26'(term[6]) + 26'(term[7]) + 26'sd8;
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
