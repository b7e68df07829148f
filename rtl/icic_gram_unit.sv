// Complex products of a few units added to one running sum, in one tree.
module icic_gram_unit #(
  parameter int UNITS = 1,
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20,
  parameter int SUM_WIDTH = 44,
  parameter bit CONJUGATE = 1'b1,                // add conj(a) * b, else take a * b from the sum
  parameter bit MAGNITUDE = 1'b0                 // add |a|^2 to the real part, b unused
) (
  input  logic signed [A_WIDTH-1:0] a_re [UNITS],
  input  logic signed [A_WIDTH-1:0] a_im [UNITS],
  input  logic signed [B_WIDTH-1:0] b_re [UNITS],
  input  logic signed [B_WIDTH-1:0] b_im [UNITS],
  input  logic signed [SUM_WIDTH-1:0] start_re,
  input  logic signed [SUM_WIDTH-1:0] start_im,
  output logic signed [SUM_WIDTH-1:0] sum_re,
  output logic signed [SUM_WIDTH-1:0] sum_im
);

  // Every operand is widened to the sum first, so each product is exact modulo 2^SUM_WIDTH.
  logic signed [SUM_WIDTH-1:0] ar [UNITS];
  logic signed [SUM_WIDTH-1:0] ai [UNITS];
  logic signed [SUM_WIDTH-1:0] br [UNITS];
  logic signed [SUM_WIDTH-1:0] bi [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      ar[u] = SUM_WIDTH'(a_re[u]);
      ai[u] = SUM_WIDTH'(a_im[u]);
      br[u] = SUM_WIDTH'(b_re[u]);
      bi[u] = SUM_WIDTH'(b_im[u]);
    end
  end

  // REAL PART
  always_comb begin
    sum_re = start_re;
    for (int u = 0; u < UNITS; u++) begin
      if (MAGNITUDE) begin
        sum_re = sum_re + ar[u] * ar[u] + ai[u] * ai[u];
      end else if (CONJUGATE) begin
        sum_re = sum_re + ar[u] * br[u] + ai[u] * bi[u];
      end else begin
        sum_re = sum_re - ar[u] * br[u] + ai[u] * bi[u];
      end
    end
  end

  // IMAGINARY PART
  always_comb begin
    sum_im = start_im;
    for (int u = 0; u < UNITS; u++) begin
      if (MAGNITUDE) begin
        sum_im = start_im;
      end else if (CONJUGATE) begin
        sum_im = sum_im + ar[u] * bi[u] - ai[u] * br[u];
      end else begin
        sum_im = sum_im - ar[u] * bi[u] - ai[u] * br[u];
      end
    end
  end

endmodule
