// LLR egress that takes the lanes' pass 2 results in window order and drives the east port.
module icic_llr_egress
  import icic_pkg::*;
#(
  parameter int RESULT_DEPTH = 6,                       // results issued and not yet demapped
  parameter int OUT_DEPTH = 4                           // beats demapped and not yet taken
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_async_n,

  // LANES
  output logic [1:0]                grant,
  input  logic [1:0]                emit_issue,
  input  logic [1:0]                emit_issue_last,
  input  logic [1:0]                result_valid,
  input  logic [1:0][2*XE_W-1:0]    result_xe,
  input  logic [1:0][PE_W-1:0]      result_rho,
  input  logic [1:0]                result_last,
  input  logic [1:0][SYMBOL_W-1:0]  result_symbol,
  input  logic [1:0][9:0]           result_config,       // {llr_scale, modulation}
  output logic                      symbol_done,

  // EAST PORT
  output logic                      llr_valid,
  output logic [LLR_PER_BEAT*OUT_LLR_W-1:0] llr_data,
  output logic                      llr_last,
  output logic [SYMBOL_W-1:0]       llr_symbol,
  input  logic                      llr_ready
);

  localparam int ENTRY_W = 2 * XE_W + PE_W + 1 + SYMBOL_W + 10;
  localparam int BEAT_W = LLR_PER_BEAT * OUT_LLR_W + 1 + SYMBOL_W;
  localparam int META_W = 1 + SYMBOL_W + 8;
  localparam int STORE_DEPTH = OUT_DEPTH - 1;

  function automatic int width_of(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int RESULT_AW = width_of(RESULT_DEPTH);
  localparam int STORE_AW = width_of(STORE_DEPTH);
  localparam int COUNT_W = width_of(RESULT_DEPTH + 1);
  localparam int RESERVE_W = width_of(OUT_DEPTH + 1);
  localparam int PORT_MAX = 31;

  // GRANT
  // A lane may issue in any cycle that its grant is high. The grant moves to the other lane
  // the cycle after the last issue of a window and drops while RESULT_DEPTH results are
  // issued and not yet taken by the demapper.
  logic                          owner;
  logic [COUNT_W-1:0] pending;
  logic                          issue;
  logic                          issue_last;
  logic                          owner_next;
  logic [COUNT_W-1:0] pending_next;
  logic                          result_pop;

  assign issue = owner ? emit_issue[1] & grant[1] : emit_issue[0] & grant[0];
  assign issue_last = owner ? emit_issue_last[1] : emit_issue_last[0];
  assign owner_next = owner ^ (issue & issue_last);
  assign pending_next = pending + issue - result_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
      pending <= '0;
      grant <= 2'b00;
    end else begin
      owner <= owner_next;
      pending <= pending_next;
      grant[0] <= !owner_next && pending_next < RESULT_DEPTH;
      grant[1] <= owner_next && pending_next < RESULT_DEPTH;
    end
  end

  // RESULT STORE
  // Results arrive in issue order, one a cycle at most, so one store serves both lanes.
  logic [ENTRY_W-1:0]            result_entry [RESULT_DEPTH];
  logic [RESULT_AW-1:0]          result_write;
  logic [RESULT_AW-1:0]          result_read;
  logic [COUNT_W-1:0] result_count;
  logic                          result_push;
  logic [ENTRY_W-1:0]            arriving;
  logic [ENTRY_W-1:0]            leaving;

  assign result_push = result_valid[0] | result_valid[1];
  assign arriving = result_valid[1]
    ? {result_config[1], result_symbol[1], result_last[1], result_rho[1], result_xe[1]}
    : {result_config[0], result_symbol[0], result_last[0], result_rho[0], result_xe[0]};
  assign leaving = result_entry[result_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        result_write <= result_write == RESULT_AW'(RESULT_DEPTH - 1) ? '0 : result_write + 1'b1;
      end
      if (result_pop) begin
        result_read <= result_read == RESULT_AW'(RESULT_DEPTH - 1) ? '0 : result_read + 1'b1;
      end
      result_count <= result_count + result_push - result_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_entry[result_write] <= arriving;
    end
  end

  // DEMAPPER FEED
  // One result every four cycles at most, and only while every beat in flight has a place
  // in the output buffer.
  logic [1:0]                    feed_wait;
  logic [RESERVE_W-1:0] reserved;
  logic                          beat_taken;

  assign result_pop = result_count != '0 && feed_wait == 2'd0 && reserved < OUT_DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_wait <= 2'd0;
      reserved <= '0;
    end else begin
      feed_wait <= result_pop ? 2'd3 : feed_wait == 2'd0 ? 2'd0 : feed_wait - 2'd1;
      reserved <= reserved + result_pop - beat_taken;
    end
  end

  // DEMAPPER
  logic                          demap_valid;
  logic [8*LLR_W-1:0]            demap_llr;
  logic [META_W-1:0]             demap_meta;

  icic_demapper #(
    .TAG_BITS(META_W)
  ) u_demapper (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(result_pop),
    .in_modulation(leaving[ENTRY_W-9 -: 2]),
    .in_xe(leaving[2*XE_W-1:0]),
    .in_rho(leaving[2*XE_W +: PE_W]),
    .in_tag({leaving[ENTRY_W-1 -: 8], leaving[2*XE_W+PE_W +: 1+SYMBOL_W]}),
    .out_valid(demap_valid),
    .out_llr(demap_llr),
    .out_tag(demap_meta)
  );

  // PORT SCALING
  // floor((llr * LLR_SCALE + 128) / 256), clamped to +-31.
  logic                          scale_valid;
  logic [BEAT_W-1:0]             scale_beat;
  logic [7:0]                    scale_factor;
  logic signed [LLR_W+8:0]       scale_product [LLR_PER_BEAT];
  logic signed [LLR_W:0]         scale_rounded [LLR_PER_BEAT];
  logic [OUT_LLR_W-1:0]          scale_port [LLR_PER_BEAT];

  assign scale_factor = demap_meta[META_W-1 -: 8];

  always_comb begin
    for (int k = 0; k < LLR_PER_BEAT; k++) begin
      scale_product[k] = $signed(demap_llr[k*LLR_W +: LLR_W]) * $signed({1'b0, scale_factor});
      scale_rounded[k] = (LLR_W+1)'((scale_product[k] + 128) >>> 8);
      if (scale_rounded[k] > PORT_MAX) begin
        scale_port[k] = OUT_LLR_W'(PORT_MAX);
      end else if (scale_rounded[k] < -PORT_MAX) begin
        scale_port[k] = OUT_LLR_W'(-PORT_MAX);
      end else begin
        scale_port[k] = OUT_LLR_W'(scale_rounded[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= demap_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LLR_PER_BEAT; k++) begin
      scale_beat[k*OUT_LLR_W +: OUT_LLR_W] <= scale_port[k];
    end
    scale_beat[BEAT_W-1 -: 1+SYMBOL_W] <= demap_meta[SYMBOL_W:0];
  end

  // EAST SKID BUFFER
  // The port registers hold the oldest beat and the store the rest. llr_ready goes straight
  // into the load of the port registers, so a beat leaves in the cycle that it is taken.
  logic [BEAT_W-1:0]             store_entry [STORE_DEPTH];
  logic [STORE_AW-1:0]           store_write;
  logic [STORE_AW-1:0]           store_read;
  logic [RESERVE_W-1:0] store_count;
  logic                          port_load;
  logic                          from_store;
  logic                          bypass;
  logic                          to_store;
  logic                          valid_next;

  assign beat_taken = llr_valid & llr_ready;
  assign port_load = !llr_valid | llr_ready;
  assign from_store = port_load && store_count != '0;
  assign bypass = port_load && store_count == '0 && scale_valid;
  assign to_store = scale_valid && !bypass;
  assign valid_next = (llr_valid && !llr_ready) || from_store || bypass;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      llr_valid <= 1'b0;
    end else if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      {llr_symbol, llr_last, llr_data} <= store_entry[store_read];
    end else if (bypass) begin
      {llr_symbol, llr_last, llr_data} <= scale_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (to_store) begin
        store_write <= store_write == STORE_AW'(STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
      end
      if (from_store) begin
        store_read <= store_read == STORE_AW'(STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
      end
      store_count <= store_count + to_store - from_store;
    end
  end

  always_ff @(posedge clk) begin
    if (to_store) begin
      store_entry[store_write] <= scale_beat;
    end
  end

  // SYMBOL COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= beat_taken & llr_last;
    end
  end

endmodule
