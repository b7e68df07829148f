// Stand-in for the soft-symbol unit: fixed-latency pipes whose soft word and pass 2 LLRs carry the result's tag.

`ifndef LANE_SOFT_LATENCY
`define LANE_SOFT_LATENCY 8
`endif

module icic_soft_symbol
  import icic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [1:0] in_modulation,
  input  logic [VC_W-1:0] in_var_floor,
  input  logic [2*XE_W-1:0] late_xe,
  input  logic [PE_W-1:0] late_rho,
  input  logic deliver_valid,
  input  logic deliver_last,
  input  logic [SYMBOL_W-1:0] deliver_symbol,
  input  logic [9:0] deliver_config,
  output logic soft_we,
  output logic [7:0] soft_addr,
  output logic [31:0] soft_wdata,
  output logic result_valid,
  output logic [8*LLR_W-1:0] result_llr,
  output logic result_last,
  output logic [SYMBOL_W-1:0] result_symbol,
  output logic [7:0] result_scale,
  output logic busy
);
  localparam int LATENCY = `LANE_SOFT_LATENCY;
  localparam int RESULT_LATENCY = 10;
  logic [LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0] tag_pipe [LATENCY];
  logic [RESULT_LATENCY-1:0] result_pipe;
  logic [2*XE_W+13-1:0] result_data [RESULT_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      result_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      result_pipe <= {result_pipe[RESULT_LATENCY-2:0], deliver_valid};
    end
    tag_pipe[0] <= in_tag;
    result_data[0] <= {deliver_config[9:2], deliver_last, deliver_symbol, late_xe};
    for (int i = 1; i < LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
    for (int i = 1; i < RESULT_LATENCY; i++) begin
      result_data[i] <= result_data[i-1];
    end
  end

  assign soft_we = valid_pipe[LATENCY-1];
  assign soft_addr = tag_pipe[LATENCY-1][7:0];
  assign soft_wdata = {16'h50F7, tag_pipe[LATENCY-1]};
  assign result_valid = result_pipe[RESULT_LATENCY-1];
  assign {result_scale, result_last, result_symbol} = result_data[RESULT_LATENCY-1][2*XE_W +: 13];
  assign result_llr = 96'(result_data[RESULT_LATENCY-1][2*XE_W-1:0]);
  assign busy = (|valid_pipe) | (|result_pipe);
endmodule
