// Prior term sigma^2/v of the Gram diagonal, by a serial division and multiply over one slot.
module icic_gram_prior
  import icic_pkg::*;
#(
  parameter int TERM_W = 25                      // 256/code in frac 16 reaches 2^24 at code 1
) (
  input  logic clk,
  input  logic [SLOT-1:0] step,                  // one-hot, cycles 1 .. SLOT after the feed
  input  logic second_pass,                      // held from the feed through cycle SLOT
  input  logic [NOISE_W-1:0] noise,              // held likewise
  input  logic [VC_W-1:0] code,                  // held likewise
  output logic [TERM_W-1:0] term                 // frac 16, valid in cycle SLOT+2
);

  // The term is round(noise * R / 2^16) with R = round(2^24/code) = floor((2^24 + code/2) / code).
  // For code 2 and up R has 24 bits. Cycles 1 to 6 divide out four quotient bits each, MSB first,
  // cycles 2 to 7 fold them into noise * R, and cycle 8 rounds off 16 bits. Code 0 is read as
  // code 1, and R = 2^24 is then taken as 2^24 - 1 with one more noise added in the last fold.
  // Pass 1 folds R = 2^16. The registers load in every cycle and are read only in these.
  localparam int DIGIT_W = 4;
  localparam int DIGITS = 6;
  localparam int QUOTIENT_W = DIGIT_W * DIGITS;
  localparam int PRODUCT_W = NOISE_W + QUOTIENT_W;
  localparam logic [QUOTIENT_W-1:0] FIRST_PASS = QUOTIENT_W'(1) << 16;

  // dividend bit at cycle c, bit b of the group: 2^24 + floor(code/2) below bit 24
  function automatic int dividend_bit(int c, int b);
    return QUOTIENT_W - 1 - DIGIT_W * c - b;
  endfunction

  logic whole;                                   // code 0 or 1, R = 2^24
  logic [VC_W-1:0] remainder;
  logic [VC_W-1:0] remainder_next;
  logic [DIGIT_W-1:0] quotient_next;
  logic [DIGIT_W-1:0] digit_next;
  logic [DIGIT_W-1:0] digit;
  logic [PRODUCT_W-1:0] product;

  assign whole = code[VC_W-1:1] == '0;

  // DIVIDE
  // Bit 24 of the dividend leaves the remainder 1, since the divisor is at least 2.
  always_comb begin
    logic [VC_W:0] trial;
    logic [VC_W-1:0] partial;
    logic in_bit;
    partial = step[0] ? VC_W'(1) : remainder;
    for (int b = 0; b < DIGIT_W; b++) begin
      in_bit = 1'b0;
      for (int c = 0; c < DIGITS; c++) begin
        if (dividend_bit(c, b) < VC_W - 1) begin
          in_bit = in_bit | (step[c] & code[dividend_bit(c, b)+1]);
        end
      end
      trial = {partial, in_bit};
      quotient_next[DIGIT_W-1-b] = trial >= {1'b0, code};
      partial = quotient_next[DIGIT_W-1-b] ? VC_W'(trial - {1'b0, code}) : trial[VC_W-1:0];
    end
    remainder_next = partial;
    digit_next = quotient_next;
    if (!second_pass) begin
      digit_next = '0;
      for (int c = 0; c < DIGITS; c++) begin
        digit_next = digit_next | (step[c] ? FIRST_PASS[QUOTIENT_W-1-DIGIT_W*c -: DIGIT_W] : '0);
      end
    end else if (whole) begin
      digit_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    remainder <= remainder_next;
    digit <= digit_next;
  end

  // MULTIPLY AND ROUND
  // The last fold also adds half an LSB of the term, so the rounding is a shift.
  logic [PRODUCT_W-1:0] extra;

  assign extra = step[DIGITS] ? PRODUCT_W'(1 << 15) + ((second_pass & whole) ? PRODUCT_W'(noise) : '0) : '0;

  always_ff @(posedge clk) begin
    product <= (step[1] ? '0 : product << DIGIT_W) + PRODUCT_W'(noise) * PRODUCT_W'(digit) + extra;
    term <= TERM_W'(product >> 16);
  end

endmodule
