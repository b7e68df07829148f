// Unsigned divider that rounds half up and saturates at 2^16 - 1, three quotient bits a cycle.
module icic_substitution_divider #(
  parameter int NUM_W = 34,
  parameter int DEN_W = 19,
  parameter bit REGISTERED = 1'b0               // round in a cycle of its own
) (
  input  logic              clk,
  input  logic              start,               // at most one every seven cycles
  input  logic [NUM_W-1:0]  numerator,
  input  logic [DEN_W-1:0]  divisor,             // held from start until the last step
  output logic [15:0]       quotient             // valid seven cycles after start, or eight when registered
);

  localparam int QUOTIENT_W = 18;               // two bits below the result for the rounding

  logic [DEN_W-1:0]       remainder;
  logic [QUOTIENT_W-1:0]  dividend;              // bits still to be brought down
  logic [QUOTIENT_W-1:0]  bits;
  logic                   overflow;
  logic [DEN_W:0]         trial [3];
  logic [DEN_W-1:0]       partial [4];
  logic [2:0]             step_bits;
  logic [16:0]            rounded;
  logic [15:0]            limited;

  // THREE RESTORING STEPS
  always_comb begin
    partial[0] = remainder;
    for (int k = 0; k < 3; k++) begin
      trial[k] = {partial[k], dividend[QUOTIENT_W-1-k]};
      step_bits[2-k] = trial[k] >= {1'b0, divisor};
      if (step_bits[2-k]) begin
        partial[k+1] = DEN_W'(trial[k] - {1'b0, divisor});
      end else begin
        partial[k+1] = trial[k][DEN_W-1:0];
      end
    end
  end

  // LOAD AND ITERATE
  // The quotient reaches 2^16 exactly when numerator >> 16 >= divisor, so that case is decided
  // at the load and the division runs on the remaining 18 bits. Nothing holds after the sixth
  // step: the quotient is read in the cycle before the next step changes it, and the bits of
  // the cycle of the load are shifted out by then.
  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= (numerator >> 16) >= NUM_W'(divisor);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DEN_W'(numerator >> 16);
      dividend <= {numerator[15:0], 2'b00};
    end else begin
      remainder <= partial[3];
      dividend <= dividend << 3;
    end
  end

  always_ff @(posedge clk) begin
    bits <= {bits[QUOTIENT_W-4:0], step_bits};
  end

  // ROUNDING
  assign rounded = 17'((bits + 18'd2) >> 2);
  assign limited = overflow || rounded[16] ? 16'hffff : rounded[15:0];

  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      quotient <= limited;
    end
  end else begin : g_direct
    assign quotient = limited;
  end

endmodule
