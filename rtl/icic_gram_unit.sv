// Four registered multipliers of the Gram unit, each split in two halves of its b operand.
module icic_gram_unit #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20,
  parameter int SPLIT = 10                       // low bits of b in the low product
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a [4],
  input  logic signed [B_WIDTH-1:0] b [4],
  output logic signed [A_WIDTH+SPLIT:0] low [4],
  output logic signed [A_WIDTH+B_WIDTH-SPLIT-1:0] high [4]
);

  logic signed [A_WIDTH-1:0] a_q [4];
  logic signed [B_WIDTH-1:0] b_q [4];
  logic signed [SPLIT:0] b_low [4];
  logic signed [B_WIDTH-SPLIT-1:0] b_high [4];

  // The product is high * 2^SPLIT + low, added up where the products are summed.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      b_low[m] = {1'b0, b_q[m][SPLIT-1:0]};
      b_high[m] = b_q[m][B_WIDTH-1:SPLIT];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      a_q[m] <= a[m];
      b_q[m] <= b[m];
      low[m] <= a_q[m] * b_low[m];
      high[m] <= a_q[m] * b_high[m];
    end
  end

endmodule
