// Spacing of the rows in the factor engine's stage register, bound into every icic_factor.
module row_spacing_check
  import icic_pkg::*;
#(
  parameter int STAGES = 26
) (
  input logic              clk,
  input logic              rst_n,
  input logic [STAGES-1:0] valid_q
);

  // The check starts at the engine's first reset edge, because the stages hold any value before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ROWS CLOSER THAN A SLOT
  logic crowded;

  always_comb begin
    crowded = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int gap = 1; gap < SLOT; gap++) begin
        if (stage + gap < STAGES) begin
          crowded |= valid_q[stage] & valid_q[stage+gap];
        end
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!crowded);
      assert (!(valid_q[11] & valid_q[12]));
    end
  end

endmodule

bind icic_factor row_spacing_check #(.STAGES(LAST + 1)) u_row_spacing (
  .clk(clk),
  .rst_n(rst_n),
  .valid_q(valid_q)
);
