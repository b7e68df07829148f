// Unsigned divider that rounds half up and saturates at 2^16 - 1, three quotient bits a cycle.
module icic_substitution_divider #(
  parameter int NUM_W = 34,
  parameter int DEN_W = 19,
  parameter bit REGISTERED = 1'b0,              // round in a cycle of its own
  parameter bit PAIRED = 1'b0                   // the first two steps of a cycle as one radix-4 step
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
  logic [DEN_W-1:0]       next_remainder;
  logic [2:0]             step_bits;
  logic [16:0]            rounded;
  logic [15:0]            limited;

  // THREE RESTORING STEPS
  // Paired, the first two steps compare against d, 2d and 3d at once, so a cycle holds two
  // subtractions in series instead of three. 3d is formed in the cycle after the load.
  if (PAIRED) begin : g_paired
    logic [DEN_W+1:0]     thrice;
    logic [DEN_W+1:0]     window;
    logic [DEN_W+2:0]     less [1:3];
    logic [DEN_W-1:0]     middle;
    logic [DEN_W:0]       last;

    always_ff @(posedge clk) begin
      thrice <= (DEN_W+2)'(divisor) + (DEN_W+2)'({divisor, 1'b0});
    end

    always_comb begin
      window = {remainder, dividend[QUOTIENT_W-1 -: 2]};
      less[1] = {1'b0, window} - (DEN_W+3)'(divisor);
      less[2] = {1'b0, window} - (DEN_W+3)'({divisor, 1'b0});
      less[3] = {1'b0, window} - (DEN_W+3)'(thrice);
      if (!less[3][DEN_W+2]) begin
        step_bits[2:1] = 2'd3;
        middle = DEN_W'(less[3]);
      end else if (!less[2][DEN_W+2]) begin
        step_bits[2:1] = 2'd2;
        middle = DEN_W'(less[2]);
      end else if (!less[1][DEN_W+2]) begin
        step_bits[2:1] = 2'd1;
        middle = DEN_W'(less[1]);
      end else begin
        step_bits[2:1] = 2'd0;
        middle = DEN_W'(window);
      end
      last = {middle, dividend[QUOTIENT_W-3]};
      step_bits[0] = last >= {1'b0, divisor};
      next_remainder = step_bits[0] ? DEN_W'(last - {1'b0, divisor}) : last[DEN_W-1:0];
    end
  end else begin : g_single
    logic [DEN_W:0]       trial [3];
    logic [DEN_W-1:0]     partial [4];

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
      next_remainder = partial[3];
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
      remainder <= next_remainder;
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
