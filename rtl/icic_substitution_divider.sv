// Unsigned divider that rounds half up and saturates at 2^16 - 1, three quotient bits a cycle.
module icic_substitution_divider #(
  parameter int NUM_W = 34,
  parameter int DEN_W = 19
) (
  input  logic              clk,
  input  logic              start,               // at most one every seven cycles
  input  logic [NUM_W-1:0]  numerator,
  input  logic [DEN_W-1:0]  divisor,             // held from start until the last step
  output logic [15:0]       quotient             // registered, valid seven cycles after start
);

  localparam int QUOTIENT_W = 18;               // two bits below the result for the rounding

  logic [DEN_W-1:0]       remainder;
  logic [QUOTIENT_W-1:0]  dividend;              // bits still to be brought down
  logic [QUOTIENT_W-1:0]  bits;
  logic                   overflow;
  logic [DEN_W:0]         trial [3];
  logic [DEN_W-1:0]       partial [4];
  logic [QUOTIENT_W-1:0]  bring;
  logic [2:0]             step_bits;
  logic [16:0]            rounded;

  // THREE RESTORING STEPS
  // The cycle of the start takes its first three bits from the numerator itself, so the
  // quotient is complete six cycles after the start and rounded in the seventh.
  always_comb begin
    partial[0] = start ? DEN_W'(numerator >> 16) : remainder;
    bring = start ? {numerator[15:0], 2'b00} : dividend;
    for (int k = 0; k < 3; k++) begin
      trial[k] = {partial[k], bring[QUOTIENT_W-1-k]};
      step_bits[2-k] = trial[k] >= {1'b0, divisor};
      if (step_bits[2-k]) begin
        partial[k+1] = DEN_W'(trial[k] - {1'b0, divisor});
      end else begin
        partial[k+1] = trial[k][DEN_W-1:0];
      end
    end
  end

  // ITERATE
  // The quotient reaches 2^16 exactly when numerator >> 16 >= divisor, so that case is decided
  // at the start and the division runs on the remaining 18 bits. Nothing holds: each register
  // is read in the cycle before the next start or step changes it.
  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= (numerator >> 16) >= NUM_W'(divisor);
    end
  end

  always_ff @(posedge clk) begin
    remainder <= partial[3];
    dividend <= bring << 3;
    bits <= {bits[QUOTIENT_W-4:0], step_bits};
  end

  // ROUNDING
  assign rounded = 17'((bits + 18'd2) >> 2);

  always_ff @(posedge clk) begin
    quotient <= overflow || rounded[16] ? 16'hffff : rounded[15:0];
  end

endmodule
