// Stand-in for the factor engine: a fixed-latency pipe whose store word carries the row's tag.

`ifndef LANE_FACTOR_LATENCY
`define LANE_FACTOR_LATENCY 14
`endif

module icic_factor
  import icic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  logic row_first,
  input  logic [TAG_W-1:0] row_tag,
  input  logic [A_W-1:0] a_diag,
  input  logic [P*2*A_W-1:0] a_off,
  input  logic [2*B_W-1:0] b,
  output logic store_valid,
  output logic [TAG_W-1:0] store_tag,
  output logic [FACTOR_W-1:0] store_word
);
  localparam int LATENCY = `LANE_FACTOR_LATENCY;
  logic [LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], row_valid};
    end
    tag_pipe[0] <= row_tag;
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign store_valid = valid_pipe[LATENCY-1];
  assign store_tag = tag_pipe[LATENCY-1];
  assign store_word = {{(FACTOR_W-32){1'b1}}, 16'hFAC7, store_tag};
endmodule
