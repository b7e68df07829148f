// Two-lane bench: front end and egress models around both lanes, with store and order checks.
`timescale 1ns / 1ps

module lane_tb;
  import icic_pkg::*;

  localparam int MAX_SYMBOLS = 16;
  localparam int MAX_WINDOWS = MAX_SYMBOLS * 15;
  localparam int GOAL = 32100;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RUN SETTINGS
  int symbols = 4;
  int tone_list [MAX_SYMBOLS];
  int hold_percent = 0;
  int egress_depth = 0;                         // results issued and not yet back, 0 for no limit
  int input_gap_percent = 0;
  int reset_at = -1;
  int bad_beat = -1;
  int unknown_at = -1;
  int short_window = -1;
  int seed = 1;
  int errors = 0;
  int limit;

  // WINDOW TABLE
  int total_windows;
  int win_symbol [MAX_WINDOWS];
  int win_start [MAX_WINDOWS];
  int win_first [MAX_WINDOWS];
  int win_last [MAX_WINDOWS];
  int win_begin [MAX_WINDOWS];
  int win_end [MAX_WINDOWS];
  int symbol_base [MAX_SYMBOLS];
  int symbol_windows [MAX_SYMBOLS];
  int symbol_beats [MAX_SYMBOLS];

  // Lane 0 takes the first window after a reset, so the reset test moves the lane parity.
  int lane_shift = 0;

  function automatic int lane_of(int id);
    return (id + lane_shift) % 2;
  endfunction

  function automatic int window_count(int tones);
    int count;
    count = (tones - OVERLAP + STEP - 1) / STEP;
    return (count < 1) ? 1 : count;
  endfunction

  function automatic window_info_t info_of(int id);
    window_info_t info;
    int symbol;
    symbol = win_symbol[id];
    info.symbol = SYMBOL_W'(symbol % 14);
    info.first = win_first[id] != 0;
    info.last = win_last[id] != 0;
    info.deliver_begin = 8'(win_begin[id]);
    info.deliver_end = 8'(win_end[id]);
    info.settings.tones = TONE_BITS'(tone_list[symbol]);
    info.settings.modulation = modulation_t'(symbol % 4);
    info.settings.noise = NOISE_W'(16 + 37 * symbol);
    info.settings.var_floor = VC_W'(1 + symbol);
    info.settings.llr_scale = 8'(32 + symbol);
    return info;
  endfunction

  function automatic logic [63:0] tone_pattern(int symbol, int position);
    return {16'(symbol), 16'(position), 32'h70E0_0000 ^ 32'(position * 7)};
  endfunction

  function automatic logic [COLUMN_W-1:0] column_pattern(int symbol, int position);
    logic [COLUMN_W-1:0] word;
    for (int k = 0; k < COLUMN_W / 40; k++) begin
      word[40*k +: 40] = {16'(symbol), 16'(position), 8'(k)};
    end
    return word;
  endfunction

  function automatic logic [63:0] window_tone(int id, int local_tone);
    return tone_pattern(win_symbol[id], win_start[id] + local_tone);
  endfunction

  function automatic logic [COLUMN_W-1:0] window_column(int id, int local_tone);
    return column_pattern(win_symbol[id], win_start[id] + local_tone);
  endfunction

  // LANE PORTS
  logic [1:0]          window_valid;
  logic [1:0]          window_ready;
  window_info_t        window_info [2];
  logic [1:0]          tone_valid;
  logic [1:0]          tone_ready;
  logic [7:0]          tone_addr [2];
  logic [63:0]         tone_word;
  logic [1:0]          column_valid;
  logic [1:0]          column_ready;
  logic [7:0]          column_addr [2];
  logic [COLUMN_W-1:0] column_word;
  logic [1:0]          grant;
  logic [1:0]          emit_issue;
  logic [1:0]          emit_issue_last;
  logic [1:0]          result_valid;
  logic [8*LLR_W-1:0]  result_llr [2];
  logic [1:0]          result_last;
  logic [SYMBOL_W-1:0] result_symbol [2];
  logic [7:0]          result_scale [2];
  logic [1:0]          busy;

  // FRONT END
  // Tones and columns are two streams, each in tone order over every symbol. A beat goes to the
  // window or the two windows that hold it, and moves only when each of them is ready.
  int tone_symbol_at;
  int tone_position;
  int column_symbol_at;
  int column_position;
  int next_window [2];
  int stream_beat;

  function automatic void targets(input int symbol, input int position,
                                  output int id0, output int local0, output int id1, output int local1);
    int newer;
    id0 = -1;
    id1 = -1;
    local0 = 0;
    local1 = 0;
    newer = position / STEP;
    if (newer < symbol_windows[symbol]) begin
      id0 = symbol_base[symbol] + newer;
      local0 = position - newer * STEP;
    end
    if (newer >= 1 && position - (newer - 1) * STEP < WINDOW) begin
      id1 = symbol_base[symbol] + newer - 1;
      local1 = position - (newer - 1) * STEP;
    end
  endfunction

  logic [1:0] tone_want;
  logic [1:0] column_want;
  logic       tone_gap;
  logic       column_gap;
  int         tone_local [2];
  int         column_local [2];

  always_comb begin
    int id0;
    int id1;
    int local0;
    int local1;
    tone_want = 2'b00;
    column_want = 2'b00;
    tone_local[0] = 0;
    tone_local[1] = 0;
    column_local[0] = 0;
    column_local[1] = 0;
    if (tone_symbol_at < symbols) begin
      targets(tone_symbol_at, tone_position, id0, local0, id1, local1);
      if (id0 >= 0) begin
        tone_want[lane_of(id0)] = 1'b1;
        tone_local[lane_of(id0)] = local0;
      end
      if (id1 >= 0) begin
        tone_want[lane_of(id1)] = 1'b1;
        tone_local[lane_of(id1)] = local1;
      end
    end
    if (column_symbol_at < symbols) begin
      targets(column_symbol_at, column_position, id0, local0, id1, local1);
      if (id0 >= 0) begin
        column_want[lane_of(id0)] = 1'b1;
        column_local[lane_of(id0)] = local0;
      end
      if (id1 >= 0) begin
        column_want[lane_of(id1)] = 1'b1;
        column_local[lane_of(id1)] = local1;
      end
    end
  end

  logic tone_move;
  logic column_move;

  assign tone_move = (tone_want != 2'b00) & ~tone_gap & ((tone_want & tone_ready) == tone_want) & rst_n;
  assign column_move = (column_want != 2'b00) & ~column_gap & ((column_want & column_ready) == column_want) & rst_n;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      tone_valid[l] = tone_move & tone_want[l];
      column_valid[l] = column_move & column_want[l];
      tone_addr[l] = 8'(tone_local[l]);
      column_addr[l] = 8'(column_local[l]);
      window_valid[l] = rst_n & (next_window[l] < total_windows);
      window_info[l] = info_of((next_window[l] < total_windows) ? next_window[l] : 0);
      if (next_window[l] == short_window) begin
        window_info[l].deliver_end = window_info[l].deliver_end - 8'd1;
      end
    end
    tone_word = tone_pattern(tone_symbol_at, tone_position);
    column_word = column_pattern(column_symbol_at, column_position);
    if (stream_beat == bad_beat) begin
      column_word[77] = ~column_word[77];
    end
    if (unknown_now) begin
      window_valid[0] = 1'bx;
    end
  end

  // An unknown window_valid in the first cycle after unknown_at in which lane 0 is ready.
  logic unknown_now;
  logic unknown_done = 1'b0;

  assign unknown_now = (unknown_at >= 0) && (cycle >= longint'(unknown_at)) && window_ready[0] && !unknown_done;

  always @(posedge clk) begin
    if (unknown_now) begin
      unknown_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tone_gap <= 1'b0;
      column_gap <= 1'b0;
    end else begin
      tone_gap <= ($urandom_range(99) < input_gap_percent);
      column_gap <= ($urandom_range(99) < input_gap_percent);
      if (tone_move) begin
        tone_position <= tone_position + 1;
        if (tone_position + 1 == symbol_beats[tone_symbol_at]) begin
          tone_position <= 0;
          tone_symbol_at <= tone_symbol_at + 1;
        end
      end
      if (column_move) begin
        stream_beat <= stream_beat + 1;
        column_position <= column_position + 1;
        if (column_position + 1 == symbol_beats[column_symbol_at]) begin
          column_position <= 0;
          column_symbol_at <= column_symbol_at + 1;
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (window_valid[l] & window_ready[l]) begin
          next_window[l] <= next_window[l] + 2;
        end
      end
    end
  end

  // EGRESS
  // The grant goes to the lane of the next window in order and moves the cycle after that
  // window's last issue. It falls only in the cycle after an issue, as the egress's does when
  // its result store fills.
  int  grant_window;
  int  out_window [2];
  int  out_tone [2];
  int  issued [MAX_WINDOWS];
  int  delivered [MAX_WINDOWS];
  logic [1:0] grant_hold;
  int  pending;
  longint symbol_done [MAX_SYMBOLS];
  int  symbols_done;
  longint last_result;
  longint issue_cycles [2][$];
  int  latency [2];

`ifdef LANE_REAL_EGRESS
  // The real egress gives the grant, with the east port always ready. Each symbol must leave
  // as one beat a delivered tone and one llr_last.
  logic [1:0]                       egress_grant;
  logic                             llr_valid;
  logic [LLR_PER_BEAT*OUT_LLR_W-1:0] llr_data;
  logic                             llr_last;
  logic [SYMBOL_W-1:0]              llr_symbol;
  logic                             symbol_done_pulse;
  int                               llr_beats;
  int                               llr_symbols;

  icic_llr_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .rst_async_n(rst_n),
    .scan_en(1'b0),
    .grant(egress_grant),
    .emit_issue(emit_issue),
    .emit_issue_last(emit_issue_last),
    .result_valid(result_valid),
    .result_llr({result_llr[1], result_llr[0]}),
    .result_last(result_last),
    .result_symbol({result_symbol[1], result_symbol[0]}),
    .result_scale({result_scale[1], result_scale[0]}),
    .symbol_done(symbol_done_pulse),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_symbol(llr_symbol),
    .llr_ready(1'b1)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      llr_beats <= 0;
    end else if (llr_valid) begin
      llr_beats <= llr_beats + 1;
      if (llr_last) begin
        if (llr_symbols >= symbols || llr_beats + 1 != tone_list[llr_symbols]
            || llr_symbol != SYMBOL_W'(llr_symbols % 14)) begin
          $display("FAIL cycle %0d: llr_last of symbol %0d after %0d beats", cycle, llr_symbol, llr_beats + 1);
          errors++;
        end
        llr_symbols <= llr_symbols + 1;
        llr_beats <= 0;
      end
    end
  end

  assign grant = egress_grant;
`else
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      grant[l] = rst_n & (grant_window < total_windows) & (lane_of(grant_window) == l) & ~grant_hold[l]
               & ((egress_depth == 0) || (pending < egress_depth));
    end
  end
`endif

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_hold <= 2'b00;
      pending <= 0;
    end else begin
      pending <= pending + int'(emit_issue[0]) + int'(emit_issue[1]) - int'(result_valid[0]) - int'(result_valid[1]);
      for (int l = 0; l < 2; l++) begin
        // Like a full result store, a hold starts only after an issue and ends at random.
        if (emit_issue[l]) begin
          grant_hold[l] <= ($urandom_range(99) < hold_percent);
        end else if (grant_hold[l]) begin
          grant_hold[l] <= ($urandom_range(99) < hold_percent);
        end
        if (emit_issue[l] && !grant[l]) begin
          $display("FAIL cycle %0d: lane %0d issued in a cycle without its grant", cycle, l);
          errors++;
        end
        if (emit_issue_last[l] && !emit_issue[l]) begin
          $display("FAIL cycle %0d: lane %0d marks a last result that it does not issue", cycle, l);
          errors++;
        end
        if (emit_issue[l]) begin
          if (lane_of(grant_window) != l) begin
            $display("FAIL cycle %0d: lane %0d issued a result for the egress without the grant", cycle, l);
            errors++;
          end
          issued[grant_window]++;
          issue_cycles[l].push_back(cycle);
          if (emit_issue_last[l]) begin
            if (issued[grant_window] != win_end[grant_window] - win_begin[grant_window] + 1) begin
              $display("FAIL window %0d: %0d issued before its last", grant_window, issued[grant_window]);
              errors++;
            end
            grant_window <= grant_window + 1;
          end
        end
        if (result_valid[l]) begin
          int id;
          int tone;
          id = out_window[l];
          tone = out_tone[l];
          if (issue_cycles[l].size() == 0) begin
            $display("FAIL cycle %0d: lane %0d delivered a result that it did not announce", cycle, l);
            errors++;
          end else begin
            longint issue;
            issue = issue_cycles[l].pop_front();
            if (latency[l] < 0) begin
              latency[l] = int'(cycle - issue);
            end else if (latency[l] != int'(cycle - issue)) begin
              $display("FAIL cycle %0d: lane %0d result after %0d cycles, before after %0d", cycle, l,
                       cycle - issue, latency[l]);
              errors++;
            end
          end
          if (id >= total_windows) begin
            $display("FAIL cycle %0d: lane %0d delivered a result past the last window", cycle, l);
            errors++;
          end else begin
`ifdef LANE_STANDIN_SUBSTITUTION
            if (result_llr[l][7:0] != 8'(tone) || result_llr[l][9] != 1'b1 || result_llr[l][11] != 1'b1) begin
              $display("FAIL window %0d: result for tone %0d carries tag %h", id, tone, result_llr[l][15:0]);
              errors++;
            end
`endif
            if (result_last[l] != ((win_last[id] != 0) && tone == win_end[id])) begin
              $display("FAIL window %0d tone %0d: result_last %b", id, tone, result_last[l]);
              errors++;
            end
            if (result_symbol[l] != SYMBOL_W'(win_symbol[id] % 14)
                || result_scale[l] != info_of(id).settings.llr_scale) begin
              $display("FAIL window %0d: result symbol %0d scale %h", id, result_symbol[l], result_scale[l]);
              errors++;
            end
            delivered[id]++;
            if (result_last[l]) begin
              symbol_done[win_symbol[id]] = cycle;
              symbols_done++;
            end
            last_result = cycle;
            if (tone == win_end[id]) begin
              out_window[l] <= id + 2;
              out_tone[l] <= (id + 2 < total_windows) ? win_begin[id + 2] : 0;
            end else begin
              out_tone[l] <= tone + 1;
            end
          end
        end
      end
    end
  end

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    icic_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .window_valid(window_valid[l]),
      .window_ready(window_ready[l]),
      .window_info(window_info[l]),
      .tone_valid(tone_valid[l]),
      .tone_ready(tone_ready[l]),
      .tone_addr(tone_addr[l]),
      .tone_word(tone_word),
      .column_valid(column_valid[l]),
      .column_ready(column_ready[l]),
      .column_addr(column_addr[l]),
      .column_word(column_word),
      .grant(grant[l]),
      .emit_issue(emit_issue[l]),
      .emit_issue_last(emit_issue_last[l]),
      .result_valid(result_valid[l]),
      .result_llr(result_llr[l]),
      .result_last(result_last[l]),
      .result_symbol(result_symbol[l]),
      .result_scale(result_scale[l]),
      .busy(busy[l])
    );

    // STORE OWNERS
    // Every write records the window (and for the factor store the pass) that wrote the address.
    // Every read carries that owner along with the read data, and each unit input checks it.
    int entry_window [2];
    int accepted;
    int newest;
    int column_owner [256];
    int tone_owner [2][256];
    int factor_owner [256];
    int soft_owner [256];
    logic [TAG_W-1:0] factor_tags [$];
    logic [TAG_W-1:0] soft_tags [$];

    int column_read_owner;
    int column_read_addr;
    int column_held_owner;
    int column_held_addr;
    logic column_read_pending;
    int tone_read_owner [2];
    int tone_read_addr [2];
    int tone_held_owner [2];
    int tone_held_addr [2];
    logic [1:0] tone_read_pending;
    int factor_read_owner;
    int factor_read_addr;
    int factor_held_owner;
    int factor_held_addr;
    logic factor_read_pending;
    int soft_read_owner;
    int soft_read_addr;
    int soft_held_owner;
    int soft_held_addr;
    logic soft_read_pending;

    int  feed_step;
    int  rows_in_flight;
    int  results_in_flight;
    longint last_feed;
    longint last_substitution;
    int  windows_freed;
    longint last_freed;
    longint window_cycles_sum;
    int  window_cycles_count;

    always @(posedge clk) begin
      if (!rst_n) begin
        accepted <= 0;
        newest <= -1;
        column_read_pending <= 1'b0;
        tone_read_pending <= 2'b00;
        factor_read_pending <= 1'b0;
        soft_read_pending <= 1'b0;
        factor_tags.delete();
        soft_tags.delete();
        feed_step <= 0;
        rows_in_flight = 0;
        results_in_flight = 0;
        last_feed <= -100;
        last_substitution <= -100;
      end else begin
        // WINDOWS
        if (window_valid[l] & window_ready[l]) begin
          entry_window[accepted % 2] = next_window[l];
          newest = next_window[l];
          accepted <= accepted + 1;
          if (u_lane.u_control.accept_entry != 1'(accepted % 2)) begin
            $display("FAIL lane %0d: window %0d went to entry %0d", l, next_window[l], u_lane.u_control.accept_entry);
            errors++;
          end
        end

        // TONE AND COLUMN BEATS
        if (tone_valid[l] & tone_ready[l] && tone_addr[l] != 8'(u_lane.u_control.tone_count)) begin
          $display("FAIL lane %0d: tone beat %0d taken as %0d", l, tone_addr[l], u_lane.u_control.tone_count);
          errors++;
        end
        if (column_valid[l] & column_ready[l] && column_addr[l] != 8'(u_lane.u_control.column_count)) begin
          $display("FAIL lane %0d: column beat %0d taken as %0d", l, column_addr[l], u_lane.u_control.column_count);
          errors++;
        end

        // COLUMN STORE
        column_read_pending <= 1'b0;
        if (u_lane.column_store_ce) begin
          if (u_lane.column_store_we) begin
            column_owner[u_lane.column_store_addr] = newest;
          end else begin
            column_read_pending <= 1'b1;
            column_read_owner <= column_owner[u_lane.column_store_addr];
            column_read_addr <= u_lane.column_store_addr;
          end
        end
        if (column_read_pending) begin
          column_held_owner <= column_read_owner;
          column_held_addr <= column_read_addr;
        end

        // TONE BANKS
        for (int bank = 0; bank < 2; bank++) begin
          tone_read_pending[bank] <= 1'b0;
          if (u_lane.tone_bank_ce[bank]) begin
            if (u_lane.tone_bank_we[bank]) begin
              tone_owner[bank][u_lane.tone_bank_addr] = newest;
              if (entry_window[bank] != newest) begin
                $display("FAIL lane %0d: window %0d written to tone bank %0d", l, newest, bank);
                errors++;
              end
            end else begin
              tone_read_pending[bank] <= 1'b1;
              tone_read_owner[bank] <= tone_owner[bank][u_lane.tone_bank_addr];
              tone_read_addr[bank] <= u_lane.tone_bank_addr;
            end
          end
          if (tone_read_pending[bank]) begin
            tone_held_owner[bank] <= tone_read_owner[bank];
            tone_held_addr[bank] <= tone_read_addr[bank];
          end
        end

        // FACTOR STORE
        if (u_lane.store_valid) begin
          factor_tags.push_back(u_lane.store_tag);
        end
        factor_read_pending <= 1'b0;
        if (u_lane.factor_store_ce) begin
          if (u_lane.factor_store_we) begin
            logic [TAG_W-1:0] tag;
            if (factor_tags.size() == 0) begin
              $display("FAIL lane %0d: factor store write with no result", l);
              errors++;
            end else begin
              tag = factor_tags.pop_front();
              if (tag[7:0] != u_lane.factor_store_addr) begin
                $display("FAIL lane %0d: factor result for %0d written at %0d", l, tag[7:0], u_lane.factor_store_addr);
                errors++;
              end
              factor_owner[u_lane.factor_store_addr] = 2 * entry_window[tag[8]] + int'(tag[9]);
            end
          end else begin
            factor_read_pending <= 1'b1;
            factor_read_owner <= factor_owner[u_lane.factor_store_addr];
            factor_read_addr <= u_lane.factor_store_addr;
          end
        end
        if (factor_read_pending) begin
          factor_held_owner <= factor_read_owner;
          factor_held_addr <= factor_read_addr;
        end

        // SOFT STORE
        if (u_lane.soft_in_valid) begin
          soft_tags.push_back(u_lane.out_tag);
        end
        soft_read_pending <= 1'b0;
        if (u_lane.soft_store_ce) begin
          if (u_lane.soft_store_we) begin
            logic [TAG_W-1:0] tag;
            if (soft_tags.size() == 0) begin
              $display("FAIL lane %0d: soft store write with no result", l);
              errors++;
            end else begin
              tag = soft_tags.pop_front();
              if (tag[7:0] != u_lane.soft_store_addr) begin
                $display("FAIL lane %0d: soft result for %0d written at %0d", l, tag[7:0], u_lane.soft_store_addr);
                errors++;
              end
              soft_owner[u_lane.soft_store_addr] = entry_window[tag[8]];
            end
          end else begin
            soft_read_pending <= 1'b1;
            soft_read_owner <= soft_owner[u_lane.soft_store_addr];
            soft_read_addr <= u_lane.soft_store_addr;
          end
        end
        if (soft_read_pending) begin
          soft_held_owner <= soft_read_owner;
          soft_held_addr <= soft_read_addr;
        end

        // UNITS IN FLIGHT
        if (u_lane.row_valid) begin
          rows_in_flight--;
        end
        if (u_lane.out_valid) begin
          results_in_flight--;
        end

        // GRAM FEEDS
        if (u_lane.feed_valid) begin
          int step;
          int tone;
          int entry;
          int id;
          step = u_lane.feed_first ? 0 : feed_step;
          feed_step <= step + 1;
          tone = u_lane.feed_down ? WINDOW - 1 - step : step;
          entry = int'(u_lane.feed_tag[8]);
          id = entry_window[entry];
          if (cycle - last_feed < SLOT) begin
            $display("FAIL lane %0d: Gram feeds %0d cycles apart", l, cycle - last_feed);
            errors++;
          end
          last_feed <= cycle;
          if (!u_lane.gram_enable) begin
            $display("FAIL lane %0d: Gram feed behind a closed clock gate", l);
            errors++;
          end
          if (u_lane.feed_emit) begin
            rows_in_flight++;
          end
          if (u_lane.feed_first && rows_in_flight != int'(u_lane.feed_emit)) begin
            $display("FAIL lane %0d: a sweep starts with %0d rows of the last one in the Gram unit", l,
                     rows_in_flight - int'(u_lane.feed_emit));
            errors++;
          end
          if (u_lane.gram_noise != info_of(id).settings.noise) begin
            $display("FAIL lane %0d: window %0d fed with the noise of another window", l, id);
            errors++;
          end
          if (u_lane.feed_live != (step < WINDOW)) begin
            $display("FAIL lane %0d: feed %0d live %b", l, step, u_lane.feed_live);
            errors++;
          end
          if (u_lane.feed_live) begin
            if (column_held_owner != id || column_held_addr != (entry != 0 ? WINDOW - 1 - tone : tone)
                || u_lane.u_gram.column != window_column(id, tone)) begin
              $display("FAIL lane %0d: window %0d pass %0d tone %0d read the column of window %0d at %0d",
                       l, id, u_lane.feed_pass + 1, tone, column_held_owner, column_held_addr);
              errors++;
            end
            if (tone_held_owner[entry] != id || tone_held_addr[entry] != tone
                || u_lane.u_gram.tone != window_tone(id, tone)) begin
              $display("FAIL lane %0d: window %0d pass %0d tone %0d read the tone of window %0d at %0d",
                       l, id, u_lane.feed_pass + 1, tone, tone_held_owner[entry], tone_held_addr[entry]);
              errors++;
            end
            if (u_lane.feed_pass && (soft_held_owner != id || soft_held_addr != tone)) begin
              $display("FAIL lane %0d: window %0d tone %0d read the soft word of window %0d at %0d",
                       l, id, tone, soft_held_owner, soft_held_addr);
              errors++;
            end
`ifdef LANE_STANDIN_SOFT
            if (u_lane.feed_pass && {u_lane.u_gram.soft_word[31:16], u_lane.u_gram.soft_word[8:0]} != {16'h50F7, 1'(entry), 8'(tone)}) begin
              $display("FAIL lane %0d: window %0d tone %0d soft word %h", l, id, tone, u_lane.u_gram.soft_word);
              errors++;
            end
`endif
          end
        end

        // SUBSTITUTION FEEDS
        if (u_lane.substitution_valid) begin
          int tone;
          int entry;
          int pass;
          int id;
          tone = int'(u_lane.substitution_tag[7:0]);
          entry = int'(u_lane.substitution_tag[8]);
          pass = int'(u_lane.substitution_tag[9]);
          id = entry_window[entry];
          if (cycle - last_substitution < SLOT) begin
            $display("FAIL lane %0d: substitution feeds %0d cycles apart", l, cycle - last_substitution);
            errors++;
          end
          last_substitution <= cycle;
          results_in_flight++;
          if (u_lane.substitution_first && pass == 0 && results_in_flight != 1) begin
            $display("FAIL lane %0d: a pass 1 backward sweep starts with %0d results of the last one in flight", l,
                     results_in_flight - 1);
            errors++;
          end
          if (u_lane.substitution_noise != info_of(id).settings.noise) begin
            $display("FAIL lane %0d: window %0d substituted with the noise of another window", l, id);
            errors++;
          end
          if (!u_lane.substitution_enable) begin
            $display("FAIL lane %0d: substitution feed behind a closed clock gate", l);
            errors++;
          end
          if (factor_held_owner != 2 * id + pass || factor_held_addr != tone) begin
            $display("FAIL lane %0d: window %0d backward pass %0d tone %0d read the factor word of %0d/%0d at %0d",
                     l, id, pass + 1, tone, factor_held_owner / 2, factor_held_owner % 2 + 1, factor_held_addr);
            errors++;
          end
          if (pass == 1 && (soft_held_owner != id || soft_held_addr != tone)) begin
            $display("FAIL lane %0d: window %0d backward pass 2 tone %0d read the soft word of window %0d at %0d",
                     l, id, tone, soft_held_owner, soft_held_addr);
            errors++;
          end
`ifdef LANE_STANDIN_SUBSTITUTION
          if (u_lane.u_substitution.store_word[9:0] != u_lane.substitution_tag[9:0]) begin
            $display("FAIL lane %0d: window %0d tone %0d factor word %h", l, id, tone,
                     u_lane.u_substitution.store_word[15:0]);
            errors++;
          end
`endif
          if (pass == 1 && u_lane.substitution_tag[10]) begin
            windows_freed <= windows_freed + 1;
            last_freed <= cycle;
            if (windows_freed >= 4) begin
              window_cycles_sum <= window_cycles_sum + (cycle - last_freed);
              window_cycles_count <= window_cycles_count + 1;
            end
          end
        end

        // CLOCK GATES
        if (u_lane.row_valid && !u_lane.factor_enable) begin
          $display("FAIL lane %0d: Gram row behind the factor engine's closed clock gate", l);
          errors++;
        end
        if (u_lane.soft_in_valid && (u_lane.soft_modulation != 2'(info_of(entry_window[u_lane.out_tag[8]]).settings.modulation)
            || u_lane.soft_var_floor != info_of(entry_window[u_lane.out_tag[8]]).settings.var_floor)) begin
          $display("FAIL lane %0d: soft symbols of window %0d made with another window's settings", l,
                   entry_window[u_lane.out_tag[8]]);
          errors++;
        end
        if (u_lane.soft_in_valid && !u_lane.soft_enable) begin
          $display("FAIL lane %0d: pass 1 result behind the soft-symbol unit's closed clock gate", l);
          errors++;
        end
      end
    end
  end

  // NO UNKNOWN CONTROL OUTPUT
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 2; l++) begin
        if ($isunknown({window_ready[l], tone_ready[l], column_ready[l], emit_issue[l], emit_issue_last[l],
                        result_valid[l], busy[l]})) begin
          $display("FAIL cycle %0d: lane %0d drives an unknown control output", cycle, l);
          errors++;
        end
      end
    end
  end

  // RUN
  task automatic clear_run(input int first_symbol);
    tone_symbol_at = first_symbol;
    tone_position = 0;
    column_symbol_at = first_symbol;
    column_position = 0;
    stream_beat = 0;
    grant_window = symbol_base[first_symbol];
    for (int l = 0; l < 2; l++) begin
      next_window[l] = symbol_base[first_symbol] + ((lane_of(symbol_base[first_symbol]) == l) ? 0 : 1);
      out_window[l] = next_window[l];
      out_tone[l] = (next_window[l] < total_windows) ? win_begin[next_window[l]] : 0;
      latency[l] = -1;
      issue_cycles[l].delete();
    end
  endtask

  initial begin
    string list;
    int first_after_reset;
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("depth=%d", egress_depth));
    void'($value$plusargs("gap=%d", input_gap_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("bad_beat=%d", bad_beat));
    void'($value$plusargs("unknown_at=%d", unknown_at));
    void'($value$plusargs("short_window=%d", short_window));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      tone_list[s] = 3276;
    end
    if ($test$plusargs("mixed")) begin
      tone_list[0] = 300;
      tone_list[1] = 64;
      tone_list[2] = 480;
      tone_list[3] = 3276;
      tone_list[4] = 257;
      tone_list[5] = 3276;
    end
    if ($value$plusargs("tones=%d", tone_list[0])) begin
      for (int s = 1; s < MAX_SYMBOLS; s++) begin
        tone_list[s] = tone_list[0];
      end
    end

    // WINDOWS OF EVERY SYMBOL
    total_windows = 0;
    for (int s = 0; s < symbols; s++) begin
      int count;
      count = window_count(tone_list[s]);
      symbol_base[s] = total_windows;
      symbol_windows[s] = count;
      symbol_beats[s] = (count - 1) * STEP + WINDOW;
      for (int w = 0; w < count; w++) begin
        int id;
        id = total_windows + w;
        win_symbol[id] = s;
        win_start[id] = w * STEP;
        win_first[id] = (w == 0);
        win_last[id] = (w == count - 1);
        win_begin[id] = (w == 0) ? 0 : GUARD;
        win_end[id] = (w == count - 1) ? tone_list[s] - 1 - w * STEP : WINDOW - 1 - GUARD;
        issued[id] = 0;
        delivered[id] = 0;
      end
      total_windows += count;
    end
    symbols_done = 0;
    clear_run(0);
    limit = 20000 + ((hold_percent > 0 || input_gap_percent > 0) ? 100000 : 40000) * symbols;

    // RESET
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // CORE RESET IN MID-TRAFFIC
    // The reset drops every symbol in flight, and the run goes on from the first symbol that no
    // beat has reached.
    if (reset_at >= 0) begin
      wait (cycle >= reset_at);
      @(posedge clk);
      #0.1 rst_n = 1'b0;
      first_after_reset = ((tone_symbol_at > column_symbol_at) ? tone_symbol_at : column_symbol_at) + 1;
      repeat (4) @(posedge clk);
      if (busy != 2'b00) begin
        $display("FAIL: a lane is busy in reset");
        errors++;
      end
      if (first_after_reset >= symbols) begin
        $display("FAIL: no symbol left after the reset");
        errors++;
        first_after_reset = symbols - 1;
      end
      $display("core reset at cycle %0d, the run goes on from symbol %0d", cycle, first_after_reset);
      for (int id = 0; id < symbol_base[first_after_reset]; id++) begin
        delivered[id] = win_end[id] - win_begin[id] + 1;
      end
      symbols_done = first_after_reset;
      lane_shift = symbol_base[first_after_reset] % 2;
      clear_run(first_after_reset);
      #0.1 rst_n = 1'b1;
    end

    // WAIT FOR THE LAST SYMBOL
    while (symbols_done < symbols && cycle < limit) begin
      @(posedge clk);
    end
    // A lane has no work left after its last delivered result but the last store writes.
    while (busy != 2'b00 && cycle < limit + 4000) begin
      @(posedge clk);
    end
    if (cycle - last_result > 16) begin
      $display("FAIL: the lanes went idle %0d cycles after the last result", cycle - last_result);
      errors++;
    end
    repeat (20) @(posedge clk);

    // FINAL CHECKS
    if (symbols_done < symbols) begin
      $display("FAIL: %0d of %0d symbols finished after %0d cycles", symbols_done, symbols, cycle);
      errors++;
    end
    for (int id = 0; id < total_windows; id++) begin
      if (delivered[id] != win_end[id] - win_begin[id] + 1) begin
        $display("FAIL window %0d: %0d results delivered, %0d expected", id, delivered[id],
                 win_end[id] - win_begin[id] + 1);
        errors++;
      end
    end
`ifdef LANE_REAL_EGRESS
    if (llr_symbols != symbols) begin
      $display("FAIL: %0d symbols left the egress, %0d expected", llr_symbols, symbols);
      errors++;
    end
`endif
    if (busy != 2'b00) begin
      $display("FAIL: a lane is still busy at the end (%b): entries %b %b, ingest %b %b", busy,
               g_lane[0].u_lane.u_control.entry_valid, g_lane[1].u_lane.u_control.entry_valid,
               g_lane[0].u_lane.u_control.ingest_open, g_lane[1].u_lane.u_control.ingest_open);
      $display("lane 0 gram %0d/%0d/%0d sub %0d/%0d/%0d full %b", g_lane[0].u_lane.u_control.gram_entry,
               g_lane[0].u_lane.u_control.gram_pass, g_lane[0].u_lane.u_control.gram_count,
               g_lane[0].u_lane.u_control.sub_entry, g_lane[0].u_lane.u_control.sub_pass,
               g_lane[0].u_lane.u_control.sub_count, g_lane[0].u_lane.u_control.factor_full);
      errors++;
    end
    if (latency[0] >= 0) begin
      $display("result latency from issue: %0d cycles", latency[0]);
    end
    for (int s = 1; s < symbols; s++) begin
      $display("symbol %0d done at cycle %0d, %0d after the one before", s, symbol_done[s],
               symbol_done[s] - symbol_done[s-1]);
    end
    if (symbols >= 4 && reset_at < 0 && hold_percent == 0 && input_gap_percent == 0 && !$test$plusargs("mixed")) begin
      longint steady;
      steady = (symbol_done[symbols-1] - symbol_done[1]) / (symbols - 2);
      if (tone_list[0] == 3276) begin
        $display("FIGURE symbol_cycles %0d", steady);
      end else begin
        $display("%0d cycles a symbol of %0d tones", steady, tone_list[0]);
      end
      if (tone_list[0] == 3276 && steady > GOAL) begin
        $display("FAIL: %0d cycles a symbol, goal %0d", steady, GOAL);
        errors++;
      end
      for (int l = 0; l < 2; l++) begin
        if (l == 0 && g_lane[0].window_cycles_count > 0) begin
          $display("FIGURE window_cycles_lane0 %0d", g_lane[0].window_cycles_sum / g_lane[0].window_cycles_count);
        end
        if (l == 1 && g_lane[1].window_cycles_count > 0) begin
          $display("FIGURE window_cycles_lane1 %0d", g_lane[1].window_cycles_sum / g_lane[1].window_cycles_count);
        end
      end
    end
    // A lone symbol must drain within one symbol time (35.7 us) of the reset release.
    if (symbols == 1) begin
      $display("FIGURE lone_symbol_cycles %0d", symbol_done[0]);
      if (symbol_done[0] > 32130) begin
        $display("FAIL: the lone symbol took %0d cycles", symbol_done[0]);
        errors++;
      end
    end
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
