// Scilly-ICIC top: register port, configuration crossing, front end, two factor lanes and the LLR egress.
module scilly_icic
  import icic_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // WEST TONES
  input  logic        tone_valid,
  input  logic [63:0] tone_data,
  input  logic        tone_first,
  input  logic [3:0]  tone_symbol,
  output logic        tone_ready,

  // NORTH ESTIMATES
  input  logic        chest_valid,
  input  logic [95:0] chest_data,
  input  logic        chest_first,
  input  logic [3:0]  chest_symbol,
  output logic        chest_ready,

  // EAST LLRS
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        llr_last,
  output logic [3:0]  llr_symbol,
  input  logic        llr_ready,

  // SOUTH AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq
);

  // The chains are stitched after placement, so the RTL leaves the scan outputs low.
  assign scan_out = '0;

  // CORE RESET
  logic rst_n;

  icic_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // REGISTER PORT
  config_t    register_settings;
  logic       config_write;
  logic       config_busy;
  logic       status_valid;
  logic [4:0] error_events;
  logic [7:0] symbols_added;

  icic_ahb_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .register_settings(register_settings),
    .config_write(config_write),
    .config_busy(config_busy),
    .status_valid(status_valid),
    .error_events(error_events),
    .symbols_added(symbols_added)
  );

  // CONFIGURATION CROSSING
  config_t    settings;
  logic       config_valid;
  logic       tone_short;
  logic       tone_long;
  logic       chest_short;
  logic       chest_long;
  logic       symbol_skip;
  logic       symbol_done;

  icic_config_crossing u_crossing (
    .hclk(hclk),
    .hresetn(hresetn),
    .register_settings(register_settings),
    .config_write(config_write),
    .config_busy(config_busy),
    .status_valid(status_valid),
    .error_events(error_events),
    .symbols_added(symbols_added),
    .clk(clk_core),
    .rst_n(rst_n),
    .settings(settings),
    .config_valid(config_valid),
    .core_errors({symbol_skip, chest_long, chest_short, tone_long, tone_short}),
    .symbol_done(symbol_done)
  );

  // FRONT END
  logic                  chest_waiting;
  logic [SYMBOL_W-1:0]   chest_waiting_symbol;
  logic [4:0]            chest_reach;
  logic                  symbol_start;
  logic [TONE_BITS-1:0]  symbol_tones;
  logic                  symbol_lane;
  logic                  chest_skip;
  logic [4:0]            windows_sent;
  logic [1:0]            window_valid;
  logic [1:0]            window_ready;
  window_info_t          window_info;
  logic [1:0]            lane_tone_valid;
  logic [1:0]            lane_tone_ready;
  logic [1:0][7:0]       lane_tone_addr;
  logic [63:0]           lane_tone_word;
  logic [1:0]            lane_column_valid;
  logic [1:0]            lane_column_ready;
  logic [1:0][7:0]       lane_column_addr;
  logic [COLUMN_W-1:0]   lane_column_word;

  icic_tone_ingress u_ingress (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_first(tone_first),
    .tone_symbol(tone_symbol),
    .tone_ready(tone_ready),
    .settings(settings),
    .config_valid(config_valid),
    .chest_waiting(chest_waiting),
    .chest_waiting_symbol(chest_waiting_symbol),
    .chest_reach(chest_reach),
    .symbol_start(symbol_start),
    .symbol_tones(symbol_tones),
    .symbol_lane(symbol_lane),
    .chest_skip(chest_skip),
    .windows_sent(windows_sent),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_info(window_info),
    .lane_tone_valid(lane_tone_valid),
    .lane_tone_ready(lane_tone_ready),
    .lane_tone_addr(lane_tone_addr),
    .lane_tone_word(lane_tone_word),
    .tone_short(tone_short),
    .tone_long(tone_long),
    .symbol_skip(symbol_skip)
  );

  icic_band_builder u_builder (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chest_valid(chest_valid),
    .chest_data(chest_data),
    .chest_first(chest_first),
    .chest_symbol(chest_symbol),
    .chest_ready(chest_ready),
    .config_valid(config_valid),
    .symbol_start(symbol_start),
    .symbol_tones(symbol_tones),
    .symbol_lane(symbol_lane),
    .chest_skip(chest_skip),
    .windows_sent(windows_sent),
    .chest_waiting(chest_waiting),
    .chest_waiting_symbol(chest_waiting_symbol),
    .chest_reach(chest_reach),
    .lane_column_valid(lane_column_valid),
    .lane_column_ready(lane_column_ready),
    .lane_column_addr(lane_column_addr),
    .lane_column_word(lane_column_word),
    .chest_short(chest_short),
    .chest_long(chest_long)
  );

  // LANES
  logic [1:0]                grant;
  logic [1:0]                emit_issue;
  logic [1:0]                emit_issue_last;
  logic [1:0]                result_valid;
  logic [1:0][8*LLR_W-1:0]   result_llr;
  logic [1:0]                result_last;
  logic [1:0][SYMBOL_W-1:0]  result_symbol;
  logic [1:0][7:0]           result_scale;
  logic [1:0]                lane_busy;

  icic_lane u_lane0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_valid(window_valid[0]),
    .window_ready(window_ready[0]),
    .window_info(window_info),
    .tone_valid(lane_tone_valid[0]),
    .tone_ready(lane_tone_ready[0]),
    .tone_addr(lane_tone_addr[0]),
    .tone_word(lane_tone_word),
    .column_valid(lane_column_valid[0]),
    .column_ready(lane_column_ready[0]),
    .column_addr(lane_column_addr[0]),
    .column_word(lane_column_word),
    .grant(grant[0]),
    .emit_issue(emit_issue[0]),
    .emit_issue_last(emit_issue_last[0]),
    .result_valid(result_valid[0]),
    .result_llr(result_llr[0]),
    .result_last(result_last[0]),
    .result_symbol(result_symbol[0]),
    .result_scale(result_scale[0]),
    .busy(lane_busy[0])
  );

  icic_lane u_lane1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_valid(window_valid[1]),
    .window_ready(window_ready[1]),
    .window_info(window_info),
    .tone_valid(lane_tone_valid[1]),
    .tone_ready(lane_tone_ready[1]),
    .tone_addr(lane_tone_addr[1]),
    .tone_word(lane_tone_word),
    .column_valid(lane_column_valid[1]),
    .column_ready(lane_column_ready[1]),
    .column_addr(lane_column_addr[1]),
    .column_word(lane_column_word),
    .grant(grant[1]),
    .emit_issue(emit_issue[1]),
    .emit_issue_last(emit_issue_last[1]),
    .result_valid(result_valid[1]),
    .result_llr(result_llr[1]),
    .result_last(result_last[1]),
    .result_symbol(result_symbol[1]),
    .result_scale(result_scale[1]),
    .busy(lane_busy[1])
  );

  // EGRESS
  icic_llr_egress u_egress (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_async_n(rst_n),
    .scan_en(scan_en),
    .grant(grant),
    .emit_issue(emit_issue),
    .emit_issue_last(emit_issue_last),
    .result_valid(result_valid),
    .result_llr(result_llr),
    .result_last(result_last),
    .result_symbol(result_symbol),
    .result_scale(result_scale),
    .symbol_done(symbol_done),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_symbol(llr_symbol),
    .llr_ready(llr_ready)
  );

endmodule
