`timescale 1ns/1ps

// Testbench of the tone ingress and the band builder against the expected lane traffic of a case.
module frontend_tb;
  import icic_pkg::*;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_WINDOWS = 64;
  localparam int COUNTS = 18;
  localparam int TIMEOUT = 200000;

  // CASE FILES
  logic [68:0]          tone_in [MAX_BEATS];
  logic [100:0]         chest_in [MAX_BEATS];
  logic [68:0]          tone_pre [MAX_BEATS];
  logic [100:0]         chest_pre [MAX_BEATS];
  logic [45:0]          configs [16];
  logic [67:0]          windows_expected0 [MAX_WINDOWS];
  logic [67:0]          windows_expected1 [MAX_WINDOWS];
  logic [95:0]          tones_expected0 [MAX_BEATS];
  logic [95:0]          tones_expected1 [MAX_BEATS];
  logic [COLUMN_W+31:0] columns_expected0 [MAX_BEATS];
  logic [COLUMN_W+31:0] columns_expected1 [MAX_BEATS];
  logic [31:0]          counts [COUNTS];

  int tone_count;
  int chest_count;
  int tone_pre_count;
  int chest_pre_count;
  int config_count;
  int windows_wanted [2];
  int tones_wanted [2];
  int columns_wanted [2];

  // DUT
  logic                 clk = 1'b0;
  logic                 rst_core_n;
  logic                 rst_n;
  logic                 tone_valid;
  logic [63:0]          tone_data;
  logic                 tone_first;
  logic [3:0]           tone_symbol;
  logic                 tone_ready;
  logic                 chest_valid;
  logic [95:0]          chest_data;
  logic                 chest_first;
  logic [3:0]           chest_symbol;
  logic                 chest_ready;
  config_t              settings;
  logic                 config_valid;
  logic                 chest_waiting;
  logic [3:0]           chest_waiting_symbol;
  logic [4:0]           chest_reach;
  logic                 symbol_start;
  logic [TONE_BITS-1:0] symbol_tones;
  logic                 symbol_lane;
  logic                 chest_skip;
  logic [4:0]           windows_sent;
  logic [1:0]           window_valid;
  logic [1:0]           window_ready;
  window_info_t         window_info;
  logic [1:0]           lane_tone_valid;
  logic [1:0]           lane_tone_ready;
  logic [1:0][7:0]      lane_tone_addr;
  logic [63:0]          lane_tone_word;
  logic [1:0]           lane_column_valid;
  logic [1:0]           lane_column_ready;
  logic [1:0][7:0]      lane_column_addr;
  logic [COLUMN_W-1:0]  lane_column_word;
  logic                 tone_short;
  logic                 tone_long;
  logic                 symbol_skip;
  logic                 chest_short;
  logic                 chest_long;

  always #0.5 clk = ~clk;

  icic_reset_sync u_reset (
    .clk(clk),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  icic_tone_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // CHECK STATE
  int  errors = 0;
  int  cycle = 0;
  bit  full_rate = 1'b0;
  bit  checking = 1'b0;
  bit  pre_phase = 1'b0;
  int  tone_index = 0;
  int  chest_index = 0;
  int  config_index = 0;
  int  windows_seen [2];
  int  tones_seen [2];
  int  columns_seen [2];
  int  window_tones [2];
  int  window_columns [2];
  int  entries [2];
  int  free_time [2][$];
  int  tone_pair_cycle [2][MAX_BEATS];
  int  column_pair_cycle [2][MAX_BEATS];
  int  event_count [5];
  int  pair_errors = 0;
  int  ready_cycles = 0;
  int  tone_stall [2];
  int  column_stall [2];
  int  end_stall = 0;                             // 1 holds the last tone beat of a symbol, 2 the last column
  bit  reset_stuck = 1'b0;                        // reset once no beat has moved for a while
  int  quiet_cycles = 0;
  bit  newest_last [2];
  bit  end_stalled [2][2];

  task automatic fail(input string message);
    if (errors < 20) $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [67:0] expected_window(input int lane, input int index);
    return lane == 0 ? windows_expected0[index] : windows_expected1[index];
  endfunction

  function automatic logic [95:0] expected_tone(input int lane, input int index);
    return lane == 0 ? tones_expected0[index] : tones_expected1[index];
  endfunction

  function automatic logic [COLUMN_W+31:0] expected_column(input int lane, input int index);
    return lane == 0 ? columns_expected0[index] : columns_expected1[index];
  endfunction

  // xorshift generator, so that +seed= picks the run in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic bit chance(input int percent);
    return full_rate || (random_below(100) < percent);
  endfunction

  task automatic clear_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      windows_seen[lane] = 0;
      tones_seen[lane] = 0;
      columns_seen[lane] = 0;
      window_tones[lane] = 256;
      window_columns[lane] = 256;
      entries[lane] = 0;
      tone_stall[lane] = 0;
      column_stall[lane] = 0;
      newest_last[lane] = 1'b0;
      free_time[lane].delete();
    end
    for (int e = 0; e < 5; e++) event_count[e] = 0;
  endtask

  // INPUT STREAMS
  logic [68:0]  tone_beat;
  logic [100:0] chest_beat;

  always @(posedge clk) begin
    int tone_limit;
    int chest_limit;
    cycle++;
    tone_limit = pre_phase ? tone_pre_count : (checking ? tone_count : 0);
    chest_limit = pre_phase ? chest_pre_count : (checking ? chest_count : 0);

    if (tone_valid & tone_ready) begin
      if (!rst_n) fail("tone beat taken during reset");
      tone_index++;
    end
    if (chest_valid & chest_ready) begin
      if (!rst_n) fail("estimate beat taken during reset");
      chest_index++;
    end
    if ((tone_valid & tone_ready) | (chest_valid & chest_ready) | |(lane_tone_valid & lane_tone_ready)
        | |(lane_column_valid & lane_column_ready)) quiet_cycles = 0;
    else quiet_cycles++;
    if (tone_ready) ready_cycles++;

    if ((!tone_valid || tone_ready) && (pre_phase || checking)) begin
      if (tone_index < tone_limit && chance(85)) begin
        tone_beat = pre_phase ? tone_pre[tone_index] : tone_in[tone_index];
        tone_valid <= 1'b1;
        tone_first <= tone_beat[68];
        tone_symbol <= tone_beat[67:64];
        tone_data <= tone_beat[63:0];
      end else begin
        tone_valid <= 1'b0;
      end
    end
    if ((!chest_valid || chest_ready) && (pre_phase || checking)) begin
      if (chest_index < chest_limit && chance(80)) begin
        chest_beat = pre_phase ? chest_pre[chest_index] : chest_in[chest_index];
        chest_valid <= 1'b1;
        chest_first <= chest_beat[100];
        chest_symbol <= chest_beat[99:96];
        chest_data <= chest_beat[95:0];
      end else begin
        chest_valid <= 1'b0;
      end
    end
  end

  // LANE MODELS
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [95:0]          tone_expected;
      logic [COLUMN_W+31:0] column_expected;
      int                   pair;

      if (window_valid[lane] & window_ready[lane]) begin
        if (window_tones[lane] != 256 || window_columns[lane] != 256) begin
          fail($sformatf("lane %0d took a window while its newest one was open (%0d tones, %0d columns)",
                         lane, window_tones[lane], window_columns[lane]));
        end
        if (checking) begin
          if (windows_seen[lane] >= windows_wanted[lane]) begin
            fail($sformatf("lane %0d: extra window %h", lane, window_info));
          end else if (window_info !== expected_window(lane, windows_seen[lane])) begin
            fail($sformatf("lane %0d window %0d: got %h want %h", lane, windows_seen[lane], window_info,
                           expected_window(lane, windows_seen[lane])));
          end
          if (window_info.first && config_index + 1 < config_count) begin
            config_index++;
            settings <= configs[config_index];
          end
        end
        windows_seen[lane]++;
        newest_last[lane] = window_info.last;
        end_stalled[lane][0] = 1'b0;
        end_stalled[lane][1] = 1'b0;
        window_tones[lane] = 0;
        window_columns[lane] = 0;
        entries[lane]++;
      end

      if (lane_tone_valid[lane] & lane_tone_ready[lane]) begin
        if (window_tones[lane] >= 256) fail($sformatf("lane %0d: tone beat with no open window", lane));
        if (checking) begin
          tone_expected = expected_tone(lane, tones_seen[lane]);
          if (tones_seen[lane] >= tones_wanted[lane]) begin
            fail($sformatf("lane %0d: extra tone beat", lane));
          end else if (lane_tone_addr[lane] !== tone_expected[71:64] || lane_tone_word !== tone_expected[63:0]
                       || 8'(windows_seen[lane]) !== tone_expected[79:72]) begin
            fail($sformatf("lane %0d tone %0d: got window %0d addr %0d word %h, want window %0d addr %0d word %h",
                           lane, tones_seen[lane], 8'(windows_seen[lane]), lane_tone_addr[lane], lane_tone_word,
                           tone_expected[79:72], tone_expected[71:64], tone_expected[63:0]));
          end
          pair = int'(tone_expected[95:80]);
          if (pair != 0) tone_pair_cycle[lane][pair] = cycle;
        end
        tones_seen[lane]++;
        window_tones[lane]++;
      end

      if (lane_column_valid[lane] & lane_column_ready[lane]) begin
        if (window_columns[lane] >= 256) fail($sformatf("lane %0d: column beat with no open window", lane));
        if (checking) begin
          column_expected = expected_column(lane, columns_seen[lane]);
          if (columns_seen[lane] >= columns_wanted[lane]) begin
            fail($sformatf("lane %0d: extra column beat", lane));
          end else if (lane_column_addr[lane] !== column_expected[COLUMN_W +: 8]
                       || lane_column_word !== column_expected[COLUMN_W-1:0]
                       || 8'(windows_seen[lane]) !== column_expected[COLUMN_W+8 +: 8]) begin
            fail($sformatf("lane %0d column %0d: got window %0d addr %0d word %h, want window %0d addr %0d word %h",
                           lane, columns_seen[lane], 8'(windows_seen[lane]), lane_column_addr[lane], lane_column_word,
                           column_expected[COLUMN_W+8 +: 8], column_expected[COLUMN_W +: 8],
                           column_expected[COLUMN_W-1:0]));
          end
          pair = int'(column_expected[COLUMN_W+16 +: 16]);
          if (pair != 0) column_pair_cycle[lane][pair] = cycle;
        end
        columns_seen[lane]++;
        window_columns[lane]++;
      end

      // a complete window frees its entry some time later
      if ((window_tones[lane] == 256) && (window_columns[lane] == 256) && (entries[lane] > free_time[lane].size())) begin
        free_time[lane].push_back(cycle + (full_rate ? 0 : random_below(end_stall != 0 ? 21 : 301)));
      end
      if ((free_time[lane].size() > 0) && (free_time[lane][0] <= cycle) && (entries[lane] > 1 || window_tones[lane] == 256)) begin
        void'(free_time[lane].pop_front());
        entries[lane]--;
      end

      // With +end_stall the last beat of a symbol waits, to hold it in the stage across the next start.
      if (end_stall == 1 && newest_last[lane] && !end_stalled[lane][0] && lane_tone_valid[lane] && lane_tone_addr[lane] == 8'd255) begin
        end_stalled[lane][0] = 1'b1;
        tone_stall[lane] = 100;
      end
      if (end_stall == 2 && newest_last[lane] && !end_stalled[lane][1] && lane_column_valid[lane] && lane_column_addr[lane] == 8'd255) begin
        end_stalled[lane][1] = 1'b1;
        column_stall[lane] = 100;
      end

      // short random gaps and now and then a long stall
      if (tone_stall[lane] > 0) tone_stall[lane]--;
      else if (!full_rate && random_below(200) == 0) tone_stall[lane] = random_below(41);
      if (column_stall[lane] > 0) column_stall[lane]--;
      else if (!full_rate && random_below(200) == 0) column_stall[lane] = random_below(41);
      window_ready[lane] <= (entries[lane] < 2) && chance(70);
      lane_tone_ready[lane] <= (tone_stall[lane] == 0) && chance(75);
      lane_column_ready[lane] <= (column_stall[lane] == 0) && chance(75);
    end

    if (rst_n && checking) begin
      event_count[0] += int'(tone_short);
      event_count[1] += int'(tone_long);
      event_count[2] += int'(chest_short);
      event_count[3] += int'(chest_long);
      event_count[4] += int'(symbol_skip);
    end
  end

  // SEQUENCE
  string case_dir;
  int    seed;
  int    reset_at;
  int    start_cycle;
  int    end_cycle;
  int    positions;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL: no +case= given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    full_rate = $test$plusargs("full_rate");
    if (!$value$plusargs("end_stall=%d", end_stall)) end_stall = 0;
    reset_stuck = $test$plusargs("reset_stuck");

    $readmemh({case_dir, "/tone_in.hex"}, tone_in);
    $readmemh({case_dir, "/chest_in.hex"}, chest_in);
    $readmemh({case_dir, "/tone_pre.hex"}, tone_pre);
    $readmemh({case_dir, "/chest_pre.hex"}, chest_pre);
    $readmemh({case_dir, "/configs.hex"}, configs);
    $readmemh({case_dir, "/lane0_windows.hex"}, windows_expected0);
    $readmemh({case_dir, "/lane1_windows.hex"}, windows_expected1);
    $readmemh({case_dir, "/lane0_tones.hex"}, tones_expected0);
    $readmemh({case_dir, "/lane1_tones.hex"}, tones_expected1);
    $readmemh({case_dir, "/lane0_columns.hex"}, columns_expected0);
    $readmemh({case_dir, "/lane1_columns.hex"}, columns_expected1);
    $readmemh({case_dir, "/counts.hex"}, counts);
    tone_count = counts[0];
    chest_count = counts[1];
    tone_pre_count = counts[2];
    chest_pre_count = counts[3];
    config_count = counts[4];
    windows_wanted[0] = counts[5];
    windows_wanted[1] = counts[6];
    tones_wanted[0] = counts[7];
    tones_wanted[1] = counts[8];
    columns_wanted[0] = counts[9];
    columns_wanted[1] = counts[10];

    tone_valid = 1'b0;
    chest_valid = 1'b0;
    tone_first = 1'b0;
    chest_first = 1'b0;
    tone_symbol = '0;
    chest_symbol = '0;
    tone_data = '0;
    chest_data = '0;
    window_ready = '0;
    lane_tone_ready = '0;
    lane_column_ready = '0;
    config_valid = 1'b0;
    settings = configs[0];
    clear_lanes();
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.2;
    rst_core_n = 1'b1;

    // READY WAITS FOR THE CONFIGURATION
    tone_valid = 1'b1;
    chest_valid = 1'b1;
    repeat (40) begin
      @(posedge clk);
      #0.1;
      if (tone_ready || chest_ready) fail("ready before the configuration arrived");
    end
    tone_valid = 1'b0;
    chest_valid = 1'b0;
    config_valid = 1'b1;

    // TRAFFIC CUT BY A CORE RESET
    if (tone_pre_count > 0) begin
      pre_phase = 1'b1;
      reset_at = tone_pre_count / 2;
      if (reset_stuck) wait ((tone_index > 0) && (quiet_cycles >= 40));
      else wait (tone_index >= reset_at);
      $display("core reset after %0d of %0d tone and %0d of %0d estimate beats", tone_index, tone_pre_count,
               chest_index, chest_pre_count);
      @(posedge clk);
      #0.3;
      rst_core_n = 1'b0;
      #0.01;
      if (tone_ready || chest_ready) fail("ready still high after rst_core_n fell");
      pre_phase = 1'b0;
      config_valid = 1'b0;
      repeat (8) @(posedge clk);
      #0.1;
      tone_valid = 1'b1;
      chest_valid = 1'b1;
      tone_first = 1'b1;
      chest_first = 1'b1;
      rst_core_n = 1'b1;
      repeat (30) begin
        @(posedge clk);
        #0.1;
        if (tone_ready || chest_ready) fail("ready before the configuration arrived after a core reset");
      end
      tone_valid = 1'b0;
      chest_valid = 1'b0;
      config_valid = 1'b1;
    end

    // CHECKED TRAFFIC
    @(posedge clk);
    tone_index = 0;
    chest_index = 0;
    config_index = 0;
    settings = configs[0];
    clear_lanes();
    checking = 1'b1;
    start_cycle = cycle;
    fork
      wait ((windows_seen[0] == windows_wanted[0]) && (windows_seen[1] == windows_wanted[1])
            && (tones_seen[0] == tones_wanted[0]) && (tones_seen[1] == tones_wanted[1])
            && (columns_seen[0] == columns_wanted[0]) && (columns_seen[1] == columns_wanted[1])
            && (tone_index == tone_count) && (chest_index == chest_count));
      repeat (TIMEOUT) @(posedge clk);
    join_any
    end_cycle = cycle;
    repeat (20) @(posedge clk);

    for (int lane = 0; lane < 2; lane++) begin
      if (windows_seen[lane] != windows_wanted[lane]) fail($sformatf("lane %0d: %0d of %0d windows", lane, windows_seen[lane], windows_wanted[lane]));
      if (tones_seen[lane] != tones_wanted[lane]) fail($sformatf("lane %0d: %0d of %0d tone beats", lane, tones_seen[lane], tones_wanted[lane]));
      if (columns_seen[lane] != columns_wanted[lane]) fail($sformatf("lane %0d: %0d of %0d column beats", lane, columns_seen[lane], columns_wanted[lane]));
    end
    if (tone_index != tone_count) fail($sformatf("%0d of %0d tone beats taken", tone_index, tone_count));
    if (chest_index != chest_count) fail($sformatf("%0d of %0d estimate beats taken", chest_index, chest_count));
    for (int e = 0; e < 5; e++) begin
      if (event_count[e] != int'(counts[11 + e])) fail($sformatf("error event %0d: %0d pulses, want %0d", e, event_count[e], counts[11 + e]));
    end
    for (int pair = 1; pair <= int'(counts[16]); pair++) begin
      if (tone_pair_cycle[0][pair] != tone_pair_cycle[1][pair]) pair_errors++;
    end
    for (int pair = 1; pair <= int'(counts[17]); pair++) begin
      if (column_pair_cycle[0][pair] != column_pair_cycle[1][pair]) pair_errors++;
    end
    if (pair_errors != 0) fail($sformatf("%0d overlap beats did not move to both lanes in one cycle", pair_errors));

    // With every ready and valid high, a beat position must move almost every cycle.
    positions = tones_seen[0] + tones_seen[1] - int'(counts[16]);
    if (full_rate && (end_cycle - start_cycle > positions + 10 * (windows_seen[0] + windows_seen[1]))) begin
      fail($sformatf("%0d cycles for %0d beat positions at full rate", end_cycle - start_cycle, positions));
    end
    $display("case %s: %0d tone beats, %0d estimate beats, %0d windows, %0d beat positions in %0d cycles", case_dir,
             tone_count, chest_count, windows_seen[0] + windows_seen[1], positions, end_cycle - start_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
