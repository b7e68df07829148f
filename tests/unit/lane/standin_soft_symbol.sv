// Stand-in for the soft-symbol unit: a fixed-latency pipe whose soft word carries its tag.

`ifndef LANE_SOFT_LATENCY
`define LANE_SOFT_LATENCY 8
`endif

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
