// Fixed-latency stand-ins for the lane's datapath units. Each carries its tag to its output and
// puts the tag into its data word, so that the lane bench can see which write a read returned.
// The latencies can be set at build time to move the store writes onto the read cycles.

`ifndef LANE_GRAM_LATENCY
`define LANE_GRAM_LATENCY 12
`endif
`ifndef LANE_FACTOR_LATENCY
`define LANE_FACTOR_LATENCY 14
`endif
`ifndef LANE_SUB_LATENCY
`define LANE_SUB_LATENCY 18
`endif
`ifndef LANE_SOFT_LATENCY
`define LANE_SOFT_LATENCY 8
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

module icic_soft_symbol
  import icic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [2*XE_W-1:0] in_xe,
  input  logic [PE_W-1:0] in_rho,
  input  logic [1:0] in_modulation,
  input  logic [VC_W-1:0] in_var_floor,
  output logic soft_we,
  output logic [7:0] soft_addr,
  output logic [31:0] soft_wdata
);
  localparam int LATENCY = `LANE_SOFT_LATENCY;
  logic [LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign soft_we = valid_pipe[LATENCY-1];
  assign soft_addr = tag_pipe[LATENCY-1][7:0];
  assign soft_wdata = {16'h50F7, tag_pipe[LATENCY-1]};
endmodule
