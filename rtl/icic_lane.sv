// One factor lane: its stores, its units behind their clock gates, and the lane control.
module icic_lane
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // LANE INTERFACE
  input  logic                 window_valid,
  output logic                 window_ready,
  input  window_info_t         window_info,
  input  logic                 tone_valid,
  output logic                 tone_ready,
  input  logic [7:0]           tone_addr,
  input  logic [63:0]          tone_word,
  input  logic                 column_valid,
  output logic                 column_ready,
  input  logic [7:0]           column_addr,
  input  logic [COLUMN_W-1:0]  column_word,

  // EGRESS
  input  logic                 grant,
  output logic                 emit_issue,
  output logic                 emit_issue_last,
  output logic                 result_valid,
  output logic [8*LLR_W-1:0]   result_llr,
  output logic                 result_last,
  output logic [SYMBOL_W-1:0]  result_symbol,
  output logic [7:0]           result_scale,

  // STATUS
  output logic                 busy
);

  // STORE PORTS
  logic [1:0]          tone_bank_ce;
  logic [1:0]          tone_bank_we;
  logic [7:0]          tone_bank_addr;
  logic                tone_select;
  logic [63:0]         tone_bank_rdata [2];
  logic                column_store_ce;
  logic                column_store_we;
  logic [7:0]          column_store_addr;
  logic [255:0]        column_store_wdata;
  logic [255:0]        column_store_rdata;
  logic                factor_store_ce;
  logic                factor_store_we;
  logic [7:0]          factor_store_addr;
  logic [127:0]        factor_store_wdata;
  logic [127:0]        factor_store_rdata;
  logic                soft_store_ce;
  logic                soft_store_we;
  logic [7:0]          soft_store_addr;
  logic [31:0]         soft_store_wdata;
  logic [31:0]         soft_store_rdata;

  // UNIT SIGNALS
  logic [NOISE_W-1:0]  gram_noise;
  logic                feed_valid;
  logic                feed_first;
  logic                feed_pass;
  logic                feed_down;
  logic                feed_live;
  logic                feed_emit;
  logic [TAG_W-1:0]    feed_tag;
  logic                row_valid;
  logic                row_first;
  logic [TAG_W-1:0]    row_tag;
  logic [A_W-1:0]      a_diag;
  logic [P*2*A_W-1:0]  a_off;
  logic [2*B_W-1:0]    b;
  logic                store_valid;
  logic [TAG_W-1:0]    store_tag;
  logic [FACTOR_W-1:0] store_word;
  logic [NOISE_W-1:0]  substitution_noise;
  logic                substitution_valid;
  logic                substitution_first;
  logic                substitution_pass;
  logic [TAG_W-1:0]    substitution_tag;
  logic                out_valid;
  logic                out_pass;
  logic [TAG_W-1:0]    out_tag;
  logic [2*XE_W-1:0]   out_xe;
  logic [PE_W-1:0]     out_rho;
  logic [1:0]          soft_modulation;
  logic [VC_W-1:0]     soft_var_floor;
  logic                soft_in_valid;
  logic                soft_valid;
  logic [7:0]          soft_addr;
  logic [31:0]         soft_word;
  logic [2*XE_W-1:0]   late_xe;
  logic [PE_W-1:0]     late_rho;
  logic                deliver_valid;
  logic                deliver_last;
  logic [SYMBOL_W-1:0] deliver_symbol;
  logic [9:0]          deliver_config;
  logic                soft_busy;

  // CLOCK GATES
  logic                gram_enable;
  logic                factor_enable;
  logic                substitution_enable;
  logic                soft_enable;
  logic                gram_clk;
  logic                factor_clk;
  logic                substitution_clk;
  logic                soft_clk;

  icic_lane_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_info(window_info),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_addr(tone_addr),
    .column_valid(column_valid),
    .column_ready(column_ready),
    .column_addr(column_addr),
    .tone_bank_ce(tone_bank_ce),
    .tone_bank_we(tone_bank_we),
    .tone_bank_addr(tone_bank_addr),
    .tone_select(tone_select),
    .column_store_ce(column_store_ce),
    .column_store_we(column_store_we),
    .column_store_addr(column_store_addr),
    .factor_store_ce(factor_store_ce),
    .factor_store_we(factor_store_we),
    .factor_store_addr(factor_store_addr),
    .factor_store_wdata(factor_store_wdata),
    .soft_store_ce(soft_store_ce),
    .soft_store_we(soft_store_we),
    .soft_store_addr(soft_store_addr),
    .soft_store_wdata(soft_store_wdata),
    .gram_noise(gram_noise),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_pass(feed_pass),
    .feed_down(feed_down),
    .feed_live(feed_live),
    .feed_emit(feed_emit),
    .feed_tag(feed_tag),
    .row_valid(row_valid),
    .store_valid(store_valid),
    .store_tag(store_tag),
    .store_word(store_word),
    .substitution_noise(substitution_noise),
    .substitution_valid(substitution_valid),
    .substitution_first(substitution_first),
    .substitution_pass(substitution_pass),
    .substitution_tag(substitution_tag),
    .out_valid(out_valid),
    .out_pass(out_pass),
    .out_tag(out_tag),
    .out_xe(out_xe),
    .out_rho(out_rho),
    .soft_modulation(soft_modulation),
    .soft_var_floor(soft_var_floor),
    .soft_in_valid(soft_in_valid),
    .soft_valid(soft_valid),
    .soft_addr(soft_addr),
    .soft_word(soft_word),
    .grant(grant),
    .emit_issue(emit_issue),
    .emit_issue_last(emit_issue_last),
    .result_valid(deliver_valid),
    .result_xe(late_xe),
    .result_rho(late_rho),
    .result_last(deliver_last),
    .result_symbol(deliver_symbol),
    .result_config(deliver_config),
    .gram_enable(gram_enable),
    .factor_enable(factor_enable),
    .substitution_enable(substitution_enable),
    .soft_enable(soft_enable),
    .busy(busy)
  );

  // TONE BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_tone_bank
    icic_sram_256x64 u_tone_bank (
      .clk(clk),
      .scan_en(scan_en),
      .ce(tone_bank_ce[bank]),
      .we(tone_bank_we[bank]),
      .addr(tone_bank_addr),
      .wdata(tone_word),
      .rdata(tone_bank_rdata[bank])
    );
  end

  // COLUMN STORE PAIR
  assign column_store_wdata = 256'(column_word);

  icic_sram_256x128 u_column_low (
    .clk(clk),
    .scan_en(scan_en),
    .ce(column_store_ce),
    .we(column_store_we),
    .addr(column_store_addr),
    .wdata(column_store_wdata[127:0]),
    .rdata(column_store_rdata[127:0])
  );

  icic_sram_256x128 u_column_high (
    .clk(clk),
    .scan_en(scan_en),
    .ce(column_store_ce),
    .we(column_store_we),
    .addr(column_store_addr),
    .wdata(column_store_wdata[255:128]),
    .rdata(column_store_rdata[255:128])
  );

  // FACTOR STORE
  icic_sram_256x128 u_factor_store (
    .clk(clk),
    .scan_en(scan_en),
    .ce(factor_store_ce),
    .we(factor_store_we),
    .addr(factor_store_addr),
    .wdata(factor_store_wdata),
    .rdata(factor_store_rdata)
  );

  // SOFT STORE
  icic_sram_256x32 u_soft_store (
    .clk(clk),
    .scan_en(scan_en),
    .ce(soft_store_ce),
    .we(soft_store_we),
    .addr(soft_store_addr),
    .wdata(soft_store_wdata),
    .rdata(soft_store_rdata)
  );

  // GRAM UNIT
  icic_clock_gate u_gram_gate (
    .clk(clk),
    .enable(gram_enable),
    .test_enable(scan_en),
    .gclk(gram_clk)
  );

  icic_gram u_gram (
    .clk(gram_clk),
    .rst_n(rst_n),
    .noise(gram_noise),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_pass(feed_pass),
    .feed_down(feed_down),
    .feed_live(feed_live),
    .feed_emit(feed_emit),
    .feed_tag(feed_tag),
    .column(column_store_rdata[COLUMN_W-1:0]),
    .tone(tone_select ? tone_bank_rdata[1] : tone_bank_rdata[0]),
    .soft_word(soft_store_rdata),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_tag(row_tag),
    .a_diag(a_diag),
    .a_off(a_off),
    .b(b)
  );

  // FACTOR ENGINE
  icic_clock_gate u_factor_gate (
    .clk(clk),
    .enable(factor_enable),
    .test_enable(scan_en),
    .gclk(factor_clk)
  );

  icic_factor u_factor (
    .clk(factor_clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_tag(row_tag),
    .a_diag(a_diag),
    .a_off(a_off),
    .b(b),
    .store_valid(store_valid),
    .store_tag(store_tag),
    .store_word(store_word)
  );

  // SUBSTITUTION
  icic_clock_gate u_substitution_gate (
    .clk(clk),
    .enable(substitution_enable),
    .test_enable(scan_en),
    .gclk(substitution_clk)
  );

  icic_substitution u_substitution (
    .clk(substitution_clk),
    .rst_n(rst_n),
    .noise(substitution_noise),
    .feed_valid(substitution_valid),
    .feed_first(substitution_first),
    .feed_pass(substitution_pass),
    .feed_tag(substitution_tag),
    .store_word(factor_store_rdata[FACTOR_W-1:0]),
    .soft_word(soft_store_rdata),
    .out_valid(out_valid),
    .out_pass(out_pass),
    .out_tag(out_tag),
    .xe(out_xe),
    .rho_e(out_rho)
  );

  // SOFT-SYMBOL UNIT
  // The unit also demaps the delivered pass 2 results, which lane control does not count, so its
  // gate opens for them too and stays open while the unit reports work inside.
  icic_clock_gate u_soft_gate (
    .clk(clk),
    .enable(soft_enable | deliver_valid | soft_busy),
    .test_enable(scan_en),
    .gclk(soft_clk)
  );

  icic_soft_symbol u_soft_symbol (
    .clk(soft_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(soft_in_valid),
    .in_tag(out_tag),
    .in_modulation(soft_modulation),
    .in_var_floor(soft_var_floor),
    .late_xe(late_xe),
    .late_rho(late_rho),
    .deliver_valid(deliver_valid),
    .deliver_last(deliver_last),
    .deliver_symbol(deliver_symbol),
    .deliver_config(deliver_config),
    .soft_we(soft_valid),
    .soft_addr(soft_addr),
    .soft_wdata(soft_word),
    .result_valid(result_valid),
    .result_llr(result_llr),
    .result_last(result_last),
    .result_symbol(result_symbol),
    .result_scale(result_scale),
    .busy(soft_busy)
  );

endmodule
