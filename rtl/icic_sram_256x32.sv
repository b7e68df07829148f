// Single-port 256x32 memory on the kit macro, with the read data registered at its pins.
module icic_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [31:0]  macro_rdata;
  logic         read_returning;

  // SCAN GATING
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  // READ REGISTER
  // The macro output is undefined after a cycle without a read, so only a read's return is captured.
  always_ff @(posedge clk) begin
    read_returning <= macro_ce & ~macro_we;
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      rdata <= macro_rdata;
    end
  end

endmodule
