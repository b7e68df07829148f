// Cycle-by-cycle comparison of an egress against a reference copy on the same inputs.
module egress_lockstep
  import icic_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      rst_async_n,
  input logic                      scan_en,
  input logic [1:0]                grant,
  input logic [1:0]                emit_issue,
  input logic [1:0]                emit_issue_last,
  input logic [1:0]                result_valid,
  input logic [1:0][8*LLR_W-1:0]   result_llr,
  input logic [1:0]                result_last,
  input logic [1:0][SYMBOL_W-1:0]  result_symbol,
  input logic [1:0][7:0]           result_scale,
  input logic                      symbol_done,
  input logic                      llr_valid,
  input logic [LLR_PER_BEAT*OUT_LLR_W-1:0] llr_data,
  input logic                      llr_last,
  input logic [SYMBOL_W-1:0]       llr_symbol,
  input logic                      llr_ready
);

  logic [1:0]                      reference_grant;
  logic                            reference_symbol_done;
  logic                            reference_valid;
  logic [LLR_PER_BEAT*OUT_LLR_W-1:0] reference_data;
  logic                            reference_last;
  logic [SYMBOL_W-1:0]             reference_symbol;
  int                              cycles = 0;
  int                              mismatches = 0;

  icic_llr_egress_reference u_reference (
    .clk(clk), .rst_n(rst_n), .rst_async_n(rst_async_n), .scan_en(scan_en), .grant(reference_grant),
    .emit_issue(emit_issue), .emit_issue_last(emit_issue_last), .result_valid(result_valid),
    .result_llr(result_llr), .result_last(result_last), .result_symbol(result_symbol),
    .result_scale(result_scale), .symbol_done(reference_symbol_done), .llr_valid(reference_valid),
    .llr_data(reference_data), .llr_last(reference_last), .llr_symbol(reference_symbol), .llr_ready(llr_ready)
  );

  // Every output, held data included, as four-state values
  always @(negedge clk) begin
    cycles++;
    if ({grant, symbol_done, llr_valid, llr_last, llr_data, llr_symbol}
        !== {reference_grant, reference_symbol_done, reference_valid, reference_last, reference_data,
             reference_symbol}) begin
      if (mismatches < 5) begin
        $display("LOCKSTEP MISMATCH at cycle %0d", cycles);
      end
      mismatches++;
    end
  end

  final begin
    $display("lockstep: %0d cycles, %0d mismatches", cycles, mismatches);
  end

endmodule

bind icic_llr_egress egress_lockstep u_lockstep (.*);
