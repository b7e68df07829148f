// Prior term sigma^2/v of the Gram diagonal, by a serial division and multiply over one slot.
module icic_gram_prior
  import icic_pkg::*;
#(
  parameter int TERM_W = 25                      // 256/code in frac 16 reaches 2^24 at code 1
) (
  input  logic clk,
  input  logic [SLOT-1:0] step,                  // one-hot, cycles 1 .. SLOT after the feed
  input  logic second_pass,
  input  logic [NOISE_W-1:0] noise,              // held from the feed through cycle SLOT
  input  logic [VC_W-1:0] code,                  // held likewise
  output logic [TERM_W-1:0] term                 // frac 16, valid in cycle SLOT+1
);

  // R = round(2^24/code) = floor((2^24 + code/2) / code) has 25 bits. Cycles 1 to 5 divide out
  // five quotient bits each, MSB first. Cycles 2 to 6 fold each group of five into noise * R, and
  // cycle 7 rounds off 16 bits. The registers load in every cycle and are read only in these.
  localparam int DIGIT_W = 5;
  localparam int DIGITS = 5;
  localparam int QUOTIENT_W = DIGIT_W * DIGITS;
  localparam int PRODUCT_W = NOISE_W + QUOTIENT_W;

  // Bit i of the dividend 2^24 + floor(code/2) at cycle c, bit b of the group.
  function automatic int dividend_bit(int c, int b);
    return QUOTIENT_W - 1 - DIGIT_W * c - b;
  endfunction

  logic [VC_W-1:0] divisor;
  logic [QUOTIENT_W-1:0] dividend;
  logic [VC_W-1:0] remainder;
  logic [VC_W-1:0] remainder_next;
  logic [DIGIT_W-1:0] digit;
  logic [DIGIT_W-1:0] digit_next;
  logic [PRODUCT_W-1:0] product;

  // Code 0 is read as code 1, so a zero soft word never divides by zero.
  assign divisor = (code == '0) ? VC_W'(1) : code;
  assign dividend = (QUOTIENT_W'(1) << (QUOTIENT_W - 1)) | QUOTIENT_W'(divisor >> 1);

  // DIVIDE
  always_comb begin
    logic [VC_W:0] trial;
    logic [VC_W-1:0] partial;
    logic in_bit;
    partial = step[0] ? '0 : remainder;
    for (int b = 0; b < DIGIT_W; b++) begin
      in_bit = 1'b0;
      for (int c = 0; c < DIGITS; c++) begin
        in_bit = in_bit | (step[c] & dividend[dividend_bit(c, b)]);
      end
      trial = {partial, in_bit};
      digit_next[DIGIT_W-1-b] = trial >= {1'b0, divisor};
      partial = digit_next[DIGIT_W-1-b] ? VC_W'(trial - {1'b0, divisor}) : trial[VC_W-1:0];
    end
    remainder_next = partial;
  end

  always_ff @(posedge clk) begin
    remainder <= remainder_next;
    digit <= digit_next;
  end

  // MULTIPLY AND ROUND
  always_ff @(posedge clk) begin
    product <= (step[1] ? '0 : product << DIGIT_W) + PRODUCT_W'(noise) * PRODUCT_W'(digit);
    term <= second_pass ? TERM_W'((product + PRODUCT_W'(1 << 15)) >> 16) : TERM_W'(noise);
  end

endmodule
