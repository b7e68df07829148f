// Stand-in for the substitution: a fixed-latency pipe whose result carries its tag and the tag
// found in its factor store word.

`ifndef LANE_SUB_LATENCY
`define LANE_SUB_LATENCY 18
`endif

module icic_substitution
  import icic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NOISE_W-1:0] noise,
  input  logic feed_valid,
  input  logic feed_first,
  input  logic feed_pass,
  input  logic [TAG_W-1:0] feed_tag,
  input  logic [FACTOR_W-1:0] store_word,
  input  logic [31:0] soft_word,
  output logic out_valid,
  output logic out_pass,
  output logic [TAG_W-1:0] out_tag,
  output logic [2*XE_W-1:0] xe,
  output logic [PE_W-1:0] rho_e
);
  localparam int LATENCY = `LANE_SUB_LATENCY;
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] pass_pipe;
  logic [TAG_W-1:0] tag_pipe [LATENCY];
  logic [15:0] word_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], feed_valid};
    end
    pass_pipe <= {pass_pipe[LATENCY-2:0], feed_pass};
    tag_pipe[0] <= feed_tag;
    word_pipe[0] <= store_word[15:0];
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
      word_pipe[i] <= word_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_pass = pass_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];
  assign xe = {word_pipe[LATENCY-1], out_tag};
  assign rho_e = out_tag;
endmodule
