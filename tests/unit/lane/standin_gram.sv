// Stand-in for the Gram unit: a fixed-latency pipe that returns each emitted feed's tag as a row.

`ifndef LANE_GRAM_LATENCY
`define LANE_GRAM_LATENCY 12
`endif

module icic_gram
  import icic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NOISE_W-1:0] noise,
  input  logic feed_valid,
  input  logic feed_first,
  input  logic feed_pass,
  input  logic feed_down,
  input  logic feed_live,
  input  logic feed_emit,
  input  logic [TAG_W-1:0] feed_tag,
  input  logic [COLUMN_W-1:0] column,
  input  logic [63:0] tone,
  input  logic [31:0] soft_word,
  output logic row_valid,
  output logic row_first,
  output logic [TAG_W-1:0] row_tag,
  output logic [A_W-1:0] a_diag,
  output logic [P*2*A_W-1:0] a_off,
  output logic [2*B_W-1:0] b
);
  localparam int LATENCY = `LANE_GRAM_LATENCY;
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] first_pipe;
  logic [TAG_W-1:0] tag_pipe [LATENCY];
  logic pending_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      pending_first <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], feed_valid & feed_emit};
      if (feed_valid) begin
        pending_first <= (pending_first | feed_first) & ~feed_emit;
      end
    end
    first_pipe <= {first_pipe[LATENCY-2:0], (pending_first | feed_first) & feed_emit};
    tag_pipe[0] <= feed_tag;
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign row_valid = valid_pipe[LATENCY-1];
  assign row_first = first_pipe[LATENCY-1];
  assign row_tag = tag_pipe[LATENCY-1];
  assign a_diag = A_W'(row_tag);
  assign a_off = '0;
  assign b = '0;
endmodule
