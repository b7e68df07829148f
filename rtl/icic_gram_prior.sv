// Prior term sigma^2/v of the Gram diagonal.
module icic_gram_prior
  import icic_pkg::*;
#(
  parameter int SCALE_W = 25                     // 256/code in frac 16 reaches 2^24 at code 1
) (
  input  logic clk,
  input  logic load,                             // take noise, pass and code
  input  logic look_up,                          // one cycle after load
  input  logic multiply,                         // one cycle after look_up
  input  logic finish,                           // one cycle after multiply
  input  logic second_pass,
  input  logic [NOISE_W-1:0] noise,
  input  logic [VC_W-1:0] code,
  output logic [SCALE_W-1:0] term                // frac 16
);

  localparam int PRODUCT_W = NOISE_W + SCALE_W;

  logic [SCALE_W-1:0] reciprocal [1 << VC_W];
  logic second_pass_q;
  logic [VC_W-1:0] code_q;
  logic [SCALE_W-1:0] scale_q;
  logic [NOISE_W-1:0] noise_q;
  logic [PRODUCT_W-1:0] product_q;

  // RECIPROCAL TABLE
  // Code 0 is read as code 1, so a zero soft word never divides by zero.
  for (genvar c = 0; c < (1 << VC_W); c++) begin : g_code
    localparam int CODE = (c == 0) ? 1 : c;
    assign reciprocal[c] = SCALE_W'(((1 << 25) + CODE) / (2 * CODE));
  end

  // LOOK UP, MULTIPLY, ROUND
  always_ff @(posedge clk) begin
    if (load) begin
      second_pass_q <= second_pass;
      code_q <= code;
      noise_q <= noise;
    end
    if (look_up) begin
      scale_q <= second_pass_q ? reciprocal[code_q] : SCALE_W'(1 << 16);
    end
    if (multiply) begin
      product_q <= noise_q * scale_q;
    end
    if (finish) begin
      term <= SCALE_W'((product_q + PRODUCT_W'(1 << 15)) >> 16);
    end
  end

endmodule
