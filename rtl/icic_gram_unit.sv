// Four registered multipliers of the Gram unit, combined as one complex product.
module icic_gram_unit #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a [4],
  input  logic signed [B_WIDTH-1:0] b [4],
  input  logic subtract_re,                      // re = p0 - p1, else p0 + p1
  input  logic subtract_im,                      // im = p2 - p3, else p2 + p3
  output logic signed [A_WIDTH+B_WIDTH:0] re,
  output logic signed [A_WIDTH+B_WIDTH:0] im
);

  localparam int PRODUCT_W = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH-1:0] a_q [4];
  logic signed [B_WIDTH-1:0] b_q [4];
  logic signed [PRODUCT_W-1:0] product_q [4];
  logic signed [PRODUCT_W:0] wide [4];

  // OPERANDS AND PRODUCTS
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      a_q[m] <= a[m];
      b_q[m] <= b[m];
      product_q[m] <= a_q[m] * b_q[m];
    end
  end

  // COMBINE
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      wide[m] = product_q[m];
    end
    re = subtract_re ? wide[0] - wide[1] : wide[0] + wide[1];
    im = subtract_im ? wide[2] - wide[3] : wide[2] + wide[3];
  end

endmodule
