module scilly_icic_tb;

  // SIZES AND LIMITS
  localparam int MAX_SYMBOLS = 16;
  localparam int MAX_BEATS = 16384;
  localparam int SYMBOL_TIME = 32130;           // cycles of a 35.7 us symbol at 900 MHz
  localparam int AHB_LIST = 64;
  localparam int PRINT_LIMIT = 12;
  localparam real DRIVE_DELAY = 0.1;            // ns after a rising edge for signals set by tasks
  localparam int SYMBOL_RATE = 32100;           // cycles between back-to-back 3,276-tone symbols
  localparam int WINDOW_STEP = 224;
  localparam int OVERLAP = 32;
  localparam int STREAM_FIFO = 4;               // entries behind each input port register

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TONES = 12'h004;
  localparam logic [11:0] ADDR_MODULATION = 12'h008;
  localparam logic [11:0] ADDR_NOISE = 12'h00C;
  localparam logic [11:0] ADDR_VAR_FLOOR = 12'h010;
  localparam logic [11:0] ADDR_LLR_SCALE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_ERROR = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
  localparam int REGISTERS = 9;

  localparam logic [4:0] TONE_SHORT = 5'h01;
  localparam logic [4:0] TONE_LONG = 5'h02;
  localparam logic [4:0] CHEST_SHORT = 5'h04;
  localparam logic [4:0] CHEST_LONG = 5'h08;
  localparam logic [4:0] SYMBOL_SKIP = 5'h10;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  real period_ns = 1.111;
  int core_high_ps = 555;
  int core_low_ps = 556;

  // DESIGN PORTS
  logic         tone_valid;
  logic [63:0]  tone_data;
  logic         tone_first;
  logic [3:0]   tone_symbol;
  wire          tone_ready;
  logic         chest_valid;
  logic [95:0]  chest_data;
  logic         chest_first;
  logic [3:0]   chest_symbol;
  wire          chest_ready;
  wire          llr_valid;
  wire  [47:0]  llr_data;
  wire          llr_last;
  wire  [3:0]   llr_symbol;
  logic         llr_ready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = SIZE_WORD;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  scilly_icic dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_first(tone_first),
    .tone_symbol(tone_symbol),
    .tone_ready(tone_ready),
    .chest_valid(chest_valid),
    .chest_data(chest_data),
    .chest_first(chest_first),
    .chest_symbol(chest_symbol),
    .chest_ready(chest_ready),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_symbol(llr_symbol),
    .llr_ready(llr_ready),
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
    .irq(irq)
  );

  // RUN STATE
  string test_name = "";
  string phase = "start";
  int unsigned cycle = 0;
  int unsigned cycle_limit = 100000;
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH FAIL %0t ps, cycle %0d, %s: %s", $time, cycle, phase, message);
    end
  endfunction

  // The caller is held, because the simulator ends the run only after the time step.
  task automatic stop_now(input string message);
    fail(message);
    $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
    forever #1000;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    core_high_ps = $rtoi(period_ns * 500.0);
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) clk_core = 1'b1;
      #(core_high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  // The register clock starts 0.7 ns late, so its edges never meet a core edge.
  initial begin
    #0.7;
    forever begin
      hclk = 1'b1;
      #1.666;
      hclk = 1'b0;
      #1.667;
    end
  end

  // CASE DATA
  logic [31:0]  count_words [4];
  logic [31:0]  symbol_words [MAX_SYMBOLS*8];
  logic [71:0]  tone_words [MAX_BEATS];
  logic [103:0] chest_words [MAX_BEATS];
  logic [55:0]  llr_words [MAX_BEATS];
  string case_name = "";
  int symbol_count = 0;
  int llr_count = 0;
  int entry_tones [MAX_SYMBOLS];
  int entry_modulation [MAX_SYMBOLS];
  int entry_noise [MAX_SYMBOLS];
  int entry_floor [MAX_SYMBOLS];
  int entry_scale [MAX_SYMBOLS];
  int entry_number [MAX_SYMBOLS];
  int entry_llr_first [MAX_SYMBOLS];
  int entry_llr_count [MAX_SYMBOLS];

  // STREAM STATE (0 west tones, 1 north channel estimates)
  int beat_count [2];
  int beat_entry [2][MAX_BEATS];                // entry opened by a _first beat, -1 for none, -2 for other beats
  int entry_start [2][MAX_SYMBOLS];             // beat that opens an entry, -1 if the stream lacks it
  logic [1:0] stream_valid = 2'b00;
  int stream_index [2];                         // beat on offer
  int stream_next [2];                          // next beat to offer
  int stream_stop [2];                          // beats from here on are held back
  bit stream_run [2];
  int stream_entry [2];                         // entry of the last listed _first taken
  int stream_entry_beats [2];                   // beats of that entry taken
  int stream_current [2];                       // entry being taken, -1 for an unlisted symbol
  int stream_waiting [2];                       // entry whose _first waits for its configuration
  int stream_stall_left [2];
  int stream_blocked [2];                       // cycles the beat on offer has waited
  int stream_taken [2];                         // beats taken since power-up
  int stream_jump [2];                          // next beat after the one on offer, -1 for none
  bit stream_stalls [2];                        // long valid-low stretches enabled
  int stream_stall_from [2];                    // stalls only from this beat on
  int stream_stall_to [2];                      // and before this beat
  int stream_last_cycle [2][MAX_SYMBOLS];       // cycle of each entry's last taken beat
  logic [31:0] stream_random [2];
  logic [103:0] stream_junk [2];
  wire [1:0] stream_ready = {chest_ready, tone_ready};

  assign tone_valid = stream_valid[0];
  assign {tone_first, tone_symbol, tone_data} = stream_valid[0] ? tone_words[stream_index[0]][68:0] : stream_junk[0][68:0];
  assign chest_valid = stream_valid[1];
  assign {chest_first, chest_symbol, chest_data} = stream_valid[1] ? chest_words[stream_index[1]][100:0] : stream_junk[1][100:0];

  function automatic bit beat_first(input int s, input int i);
    return (s == 0) ? tone_words[i][68] : chest_words[i][100];
  endfunction

  function automatic int beat_number(input int s, input int i);
    return (s == 0) ? int'(tone_words[i][67:64]) : int'(chest_words[i][99:96]);
  endfunction

  // CONFIGURATION GATE
  int config_ready = -1;                        // entries up to this one are configured
  bit config_auto = 1'b1;
  int config_margin = 16;                       // beats of the previous entry taken before a write
  int config_writes = 0;

  // SCOREBOARD
  int expect_list [64];
  int expect_length = 0;
  int expect_head = 0;
  int expect_beat = 0;
  int done_cycle [64];
  int beats_checked = 0;
  int beats_wrong = 0;
  int symbols_dropped = 0;
  int symbols_since_hreset = 0;                 // llr_last beats taken with hresetn high since its release

  // OUTPUT READY PATTERN
  bit llr_random_ready = 1'b0;
  logic [31:0] llr_random = 32'h2545_f491;
  int llr_stretch_left = 0;
  bit llr_stretch_high = 1'b1;
  int llr_waiting_cycles = 0;                   // llr_valid high with llr_ready low
  bit llr_held = 1'b0;
  logic [52:0] llr_held_word = '0;

  // LOAD A CASE
  task automatic load_case(input string name);
    string folder;
    int total;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (count_words[i]) count_words[i] = '1;
    foreach (symbol_words[i]) symbol_words[i] = '1;
    foreach (tone_words[i]) tone_words[i] = '1;
    foreach (chest_words[i]) chest_words[i] = '1;
    foreach (llr_words[i]) llr_words[i] = '1;
    $readmemh({folder, "counts.hex"}, count_words);
    if (count_words[3] === '1) stop_now({"cannot read ", folder, "counts.hex"});
    symbol_count = int'(count_words[0]);
    beat_count[0] = int'(count_words[1]);
    beat_count[1] = int'(count_words[2]);
    llr_count = int'(count_words[3]);
    if (symbol_count < 1 || symbol_count > MAX_SYMBOLS) stop_now($sformatf("case %s: %0d symbols", name, symbol_count));
    if (beat_count[0] < 1 || beat_count[0] > MAX_BEATS || beat_count[1] < 1 || beat_count[1] > MAX_BEATS
        || llr_count < 1 || llr_count > MAX_BEATS) begin
      stop_now($sformatf("case %s: beat counts %0d %0d %0d out of range", name, beat_count[0], beat_count[1], llr_count));
    end
    $readmemh({folder, "symbols.hex"}, symbol_words);
    $readmemh({folder, "tones.hex"}, tone_words);
    $readmemh({folder, "chest.hex"}, chest_words);
    $readmemh({folder, "llr.hex"}, llr_words);

    // every file holds exactly the counted tokens
    if (symbol_words[symbol_count*8-1] === '1 || (symbol_count < MAX_SYMBOLS && symbol_words[symbol_count*8] !== '1)) begin
      stop_now({"symbols.hex of ", name, " does not match counts.hex"});
    end
    for (int i = 0; i < beat_count[0]; i++) begin
      if (tone_words[i][71:69] != 3'b000) stop_now($sformatf("tones.hex of %s: token %0d unread or malformed", name, i));
    end
    for (int i = 0; i < beat_count[1]; i++) begin
      if (chest_words[i][103:101] != 3'b000) stop_now($sformatf("chest.hex of %s: token %0d unread or malformed", name, i));
    end
    for (int i = 0; i < llr_count; i++) begin
      if (llr_words[i][55:53] != 3'b000) stop_now($sformatf("llr.hex of %s: token %0d unread or malformed", name, i));
    end
    if ((beat_count[0] < MAX_BEATS && tone_words[beat_count[0]] !== '1)
        || (beat_count[1] < MAX_BEATS && chest_words[beat_count[1]] !== '1)
        || (llr_count < MAX_BEATS && llr_words[llr_count] !== '1)) begin
      stop_now({"a hex file of ", name, " is longer than counts.hex says"});
    end

    // symbol table
    total = 0;
    for (int e = 0; e < symbol_count; e++) begin
      entry_tones[e] = int'(symbol_words[e*8]);
      entry_modulation[e] = int'(symbol_words[e*8+1]);
      entry_noise[e] = int'(symbol_words[e*8+2]);
      entry_floor[e] = int'(symbol_words[e*8+3]);
      entry_scale[e] = int'(symbol_words[e*8+4]);
      entry_number[e] = int'(symbol_words[e*8+5]);
      entry_llr_first[e] = int'(symbol_words[e*8+6]);
      entry_llr_count[e] = int'(symbol_words[e*8+7]);
      total += entry_llr_count[e];
      if (entry_llr_count[e] > 0) begin
        if (entry_llr_first[e] + entry_llr_count[e] > llr_count
            || llr_words[entry_llr_first[e] + entry_llr_count[e] - 1][52] !== 1'b1
            || int'(llr_words[entry_llr_first[e]][51:48]) != entry_number[e]) begin
          stop_now($sformatf("case %s: LLR block of symbol entry %0d is inconsistent", name, e));
        end
      end
    end
    if (total != llr_count) stop_now($sformatf("case %s: symbols.hex counts %0d LLR beats, counts.hex %0d", name, total, llr_count));

    // map each _first beat to its entry
    for (int s = 0; s < 2; s++) begin
      int last_entry;
      last_entry = -1;
      for (int e = 0; e < MAX_SYMBOLS; e++) entry_start[s][e] = -1;
      for (int i = 0; i < beat_count[s]; i++) begin
        beat_entry[s][i] = -2;
        if (beat_first(s, i)) begin
          beat_entry[s][i] = -1;
          for (int e = last_entry + 1; e < symbol_count; e++) begin
            if (entry_number[e] == beat_number(s, i)) begin
              beat_entry[s][i] = e;
              entry_start[s][e] = i;
              last_entry = e;
              break;
            end
          end
        end
      end
    end
    for (int e = 0; e < symbol_count; e++) begin
      if (entry_llr_count[e] > 0 && (entry_start[0][e] < 0 || entry_start[1][e] < 0)) begin
        stop_now($sformatf("case %s: symbol entry %0d has LLRs but lacks a _first on a stream", name, e));
      end
    end
    $display("INFO case %s: %0d symbols, %0d and %0d input beats, %0d LLR beats", name, symbol_count,
             beat_count[0], beat_count[1], llr_count);
  endtask

  // Keeps the first symbols of a case only, to shorten a run.
  task automatic keep_symbols(input int count);
    if (count >= symbol_count) return;
    if (entry_start[0][count] < 0 || entry_start[1][count] < 0) stop_now("keep_symbols needs a _first on both streams");
    beat_count[0] = entry_start[0][count];
    beat_count[1] = entry_start[1][count];
    symbol_count = count;
    $display("INFO case %s cut to %0d symbols", case_name, count);
  endtask

  // START A CASE ON BOTH STREAMS
  // With hold set the streams wait for the caller to raise stream_stop.
  // The streams start at symbol entry first_entry.
  task automatic start_case(input bit hold = 1'b0, input int first_entry = 0);
    @(negedge clk_core);
    if (expect_head != expect_length) stop_now("a case started before the previous one was delivered");
    expect_length = 0;
    expect_head = 0;
    expect_beat = 0;
    for (int e = first_entry; e < symbol_count; e++) begin
      if (entry_llr_count[e] > 0) begin
        expect_list[expect_length] = e;
        done_cycle[expect_length] = -1;
        expect_length++;
      end
    end
    for (int s = 0; s < 2; s++) begin
      stream_next[s] = (first_entry > 0) ? entry_start[s][first_entry] : 0;
      stream_stop[s] = hold ? 0 : beat_count[s];
      stream_entry[s] = -1;
      stream_current[s] = -1;
      stream_entry_beats[s] = 0;
      stream_waiting[s] = -1;
      stream_stall_left[s] = 0;
      stream_jump[s] = -1;
      for (int e = 0; e < MAX_SYMBOLS; e++) begin
        stream_last_cycle[s][e] = -1;
      end
      stream_run[s] = 1'b1;
    end
    if (config_auto) begin
      config_ready = first_entry - 1;
      fork
        config_writer(first_entry);
      join_none
    end else begin
      config_ready = symbol_count;
    end
  endtask

  function automatic int expect_position(input int e);
    for (int p = 0; p < expect_length; p++) begin
      if (expect_list[p] == e) return p;
    end
    return -1;
  endfunction

  function automatic bit entry_delivered(input int e);
    int p;
    p = expect_position(e);
    return p >= 0 && p < expect_head;
  endfunction

  function automatic int entry_input_done(input int e);
    return (stream_last_cycle[0][e] > stream_last_cycle[1][e]) ? stream_last_cycle[0][e] : stream_last_cycle[1][e];
  endfunction

  task automatic wait_delivered(input string what);
    string saved;
    saved = phase;
    phase = {saved, ", waiting for ", what};
    while (expect_head < expect_length) @(negedge clk_core);
    phase = saved;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // INPUT STREAMS
  function automatic bit may_offer(input int s);
    int i;
    int e;
    i = stream_next[s];
    stream_waiting[s] = -1;
    if (!stream_run[s] || i >= beat_count[s] || i >= stream_stop[s]) return 1'b0;
    e = beat_entry[s][i];
    if (e >= 0 && e > config_ready) begin
      stream_waiting[s] = e;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic take_beat(input int s);
    int i;
    int e;
    i = stream_index[s];
    if (i != stream_next[s]) fail($sformatf("stream %0d bookkeeping lost its place", s));
    e = beat_entry[s][i];
    if (e >= 0) begin
      stream_entry[s] = e;
      stream_entry_beats[s] = 0;
      stream_current[s] = e;
    end else if (e == -1) begin
      stream_current[s] = -1;
    end
    if (stream_current[s] >= 0) begin
      stream_entry_beats[s]++;
      stream_last_cycle[s][stream_current[s]] = cycle;
    end
    stream_next[s] = i + 1;
    stream_taken[s]++;
    if (stream_jump[s] >= 0) begin
      place_stream(s, stream_jump[s]);
      stream_jump[s] = -1;
    end
  endtask

  task automatic place_stream(input int s, input int beat);
    int e;
    e = -1;
    for (int i = beat; i >= 0; i--) begin
      if (beat_entry[s][i] != -2) begin
        e = beat_entry[s][i];
        break;
      end
    end
    stream_next[s] = beat;
    stream_current[s] = e;
    if (e >= 0) begin
      stream_entry[s] = e;
      stream_entry_beats[s] = beat - entry_start[s][e];
    end
  endtask

  // Moves a stream to another beat, as an upstream source that resumes elsewhere
  // after a core reset. A beat already on offer is still delivered first.
  task automatic move_stream(input int s, input int beat);
    if (stream_valid[s]) begin
      stream_jump[s] = beat;
    end else begin
      place_stream(s, beat);
    end
  endtask

  function automatic int stream_resume(input int s);
    return (stream_jump[s] >= 0) ? stream_jump[s] : stream_next[s];
  endfunction

  // Prints how long after a core reset release each stream took its first beat.
  task automatic report_first_takes(input int released);
    int start [2];
    int took [2];
    for (int s = 0; s < 2; s++) begin
      start[s] = stream_taken[s];
      took[s] = -1;
    end
    while (took[0] < 0 || took[1] < 0) begin
      @(negedge clk_core);
      for (int s = 0; s < 2; s++) begin
        if (took[s] < 0 && stream_taken[s] != start[s]) took[s] = cycle - released;
      end
    end
    $display("INFO first beats after the core reset taken %0d (west) and %0d (north) cycles after release", took[0], took[1]);
  endtask

  function automatic bit stall_allowed(input int s);
    return stream_stalls[s] && stream_next[s] >= stream_stall_from[s] && stream_next[s] < stream_stall_to[s];
  endfunction

  always @(posedge clk_core) begin
    for (int s = 0; s < 2; s++) begin
      logic offer;
      stream_blocked[s] = (stream_valid[s] && !stream_ready[s]) ? stream_blocked[s] + 1 : 0;
      if (stream_valid[s] && stream_ready[s]) take_beat(s);
      if (!stream_valid[s] || stream_ready[s]) begin
        offer = 1'b0;
        stream_random[s] = xorshift(stream_random[s]);
        if (stream_stall_left[s] > 0) begin
          stream_stall_left[s]--;
        end else if (stall_allowed(s) && stream_random[s][9:0] == 10'd7) begin
          stream_stall_left[s] = 1000 + int'(stream_random[s][21:10]);
        end else if (stall_allowed(s) && stream_random[s][3:0] == 4'd3) begin
          stream_stall_left[s] = int'(stream_random[s][6:5]);
        end else begin
          offer = may_offer(s);
        end
        stream_valid[s] <= offer;
        stream_index[s] <= stream_next[s];
        stream_junk[s] <= {stream_random[s][7:0], stream_random[s], ~stream_random[s], stream_random[s]};
      end
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      $display("INFO watchdog: west at beat %0d of %0d (valid %b ready %b), north at beat %0d of %0d (valid %b ready %b), configured up to entry %0d, LLR at entry %0d of %0d beat %0d",
               stream_next[0], beat_count[0], tone_valid, tone_ready, stream_next[1], beat_count[1], chest_valid,
               chest_ready, config_ready, expect_head, expect_length, expect_beat);
      stop_now($sformatf("watchdog: run still busy after %0d core cycles", cycle_limit));
    end
  end

  // RESET AND OUTPUT CHECKS
  always @(posedge clk_core) begin
    if (checks_on && !rst_core_n) begin
      assert (!(tone_valid && tone_ready) && !(chest_valid && chest_ready) && !(llr_valid && llr_ready))
        else fail("a handshake completed while rst_core_n was low");
    end
    if (checks_on && llr_held && rst_core_n) begin
      assert (llr_valid && {llr_last, llr_symbol, llr_data} == llr_held_word)
        else fail("an LLR beat changed or was withdrawn before it moved");
    end
    if (llr_valid && llr_ready && rst_core_n) begin
      receive_beat({llr_last, llr_symbol, llr_data});
    end
    if (llr_valid && !llr_ready && rst_core_n) llr_waiting_cycles++;
    llr_held <= llr_valid && !llr_ready && rst_core_n;
    llr_held_word <= {llr_last, llr_symbol, llr_data};
    llr_ready <= next_llr_ready();
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      assert (hreadyout === 1'b1 && hresp === 1'b0) else fail("hreadyout low or hresp ERROR");
    end
  end

  function automatic bit next_llr_ready();
    if (!llr_random_ready) return 1'b1;
    llr_random = xorshift(llr_random);
    if (llr_stretch_left == 0) begin
      llr_stretch_high = !llr_stretch_high;
      if (llr_stretch_high) begin
        llr_stretch_left = 1 + int'(llr_random[8:0]);
      end else if (llr_random[1:0] == 2'd0) begin
        llr_stretch_left = 600 + int'(llr_random[11:2]) * 2;
      end else begin
        llr_stretch_left = 1 + int'(llr_random[6:2]);
      end
    end
    llr_stretch_left--;
    return llr_stretch_high && llr_random[15:13] != 3'd0;
  endfunction

  task automatic receive_beat(input logic [52:0] got);
    int e;
    int index;
    logic [52:0] want;
    if (got[52] && hresetn) symbols_since_hreset++;
    if (expect_head >= expect_length) begin
      fail($sformatf("unexpected LLR beat (symbol %0d, last %0d, data %h) after every expected beat",
                     got[51:48], got[52], got[47:0]));
      return;
    end
    e = expect_list[expect_head];
    index = entry_llr_first[e] + expect_beat;
    want = llr_words[index][52:0];
    beats_checked++;
    if (got !== want) begin
      beats_wrong++;
      fail($sformatf("case %s, symbol %0d (entry %0d), LLR beat %0d: got last %0d symbol %0d data %h, expected last %0d symbol %0d data %h",
                     case_name, entry_number[e], e, expect_beat, got[52], got[51:48], got[47:0],
                     want[52], want[51:48], want[47:0]));
    end
    expect_beat++;
    if (expect_beat == entry_llr_count[e]) begin
      done_cycle[expect_head] = cycle;
      expect_head++;
      expect_beat = 0;
      $display("INFO cycle %0d: symbol %0d (entry %0d) of %s delivered, %0d beats", cycle, entry_number[e], e,
               case_name, entry_llr_count[e]);
    end
  endtask

  // CORE RESET
  function automatic int next_entry_of_stream(input int s);
    if (stream_jump[s] >= 0 && beat_entry[s][stream_next[s]] >= 0) return beat_entry[s][stream_next[s]];
    for (int i = stream_resume(s); i < beat_count[s]; i++) begin
      if (beat_entry[s][i] >= 0) return beat_entry[s][i];
    end
    return symbol_count;
  endfunction

  // The reset falls between clock edges, so the handshake flops must clear at once.
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(period_ns * 0.37);
    $display("INFO cycle %0d: core reset with west at beat %0d and north at beat %0d", cycle, stream_next[0], stream_next[1]);
    rst_core_n = 1'b0;
  endtask

  // Symbols that a core reset cuts off are dropped as a whole. Each stream resumes
  // at its next _first, and the stream that is behind skips up to the other one.
  task automatic core_reset_release();
    int restart;
    restart = next_entry_of_stream(0);
    if (next_entry_of_stream(1) > restart) restart = next_entry_of_stream(1);
    if (expect_beat > 0) begin
      $display("INFO cycle %0d: core reset cuts symbol entry %0d after %0d LLR beats", cycle,
               expect_list[expect_head], expect_beat);
    end
    while (expect_head < expect_length && expect_list[expect_head] < restart) begin
      symbols_dropped++;
      expect_head++;
    end
    expect_beat = 0;
    $display("INFO cycle %0d: core reset released with west at beat %0d and north at beat %0d, output resumes at entry %0d",
             cycle, stream_resume(0), stream_resume(1), restart);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
  endtask

  // AHB MANAGER
  logic [11:0] ahb_address [AHB_LIST];
  logic        ahb_is_write [AHB_LIST];
  logic [2:0]  ahb_size [AHB_LIST];
  logic [31:0] ahb_wdata [AHB_LIST];
  logic [31:0] ahb_expect [AHB_LIST];
  logic [31:0] ahb_mask [AHB_LIST];             // read bits to compare
  logic        ahb_to_dut [AHB_LIST];           // 0 for a transfer to another subordinate
  int          ahb_waits [AHB_LIST];            // wait states of that subordinate
  logic [31:0] ahb_rdata [AHB_LIST];
  int ahb_length = 0;
  logic phantom_data_phase = 1'b0;
  logic phantom_ready = 1'b1;
  logic [31:0] ahb_random = 32'h7f4a_7c15;

  assign hready = phantom_data_phase ? phantom_ready : hreadyout;

  // bench model of the registers
  logic [31:0] register_model [REGISTERS];
  logic [4:0] error_expect = '0;
  bit error_known = 1'b1;

  function automatic logic [31:0] register_default(input int r);
    case (r)
      0: return 32'h1C1C_0001;
      1: return 32'h0000_0CCC;
      2: return 32'h0000_0003;
      3: return 32'h0000_0100;
      4: return 32'h0000_0004;
      5: return 32'h0000_0020;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_field(input int r);
    case (r)
      1: return 32'h0000_0FFF;
      2: return 32'h0000_0003;
      3: return 32'h0000_FFFF;
      4: return 32'h0000_00FF;
      5: return 32'h0000_00FF;
      8: return 32'h0000_001F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void registers_to_default();
    for (int r = 0; r < REGISTERS; r++) register_model[r] = register_default(r);
    error_expect = '0;
  endfunction

  function automatic logic [31:0] lane_mask(input logic [11:0] address, input logic [2:0] size);
    case (size)
      SIZE_BYTE: return 32'h0000_00FF << (8 * address[1:0]);
      SIZE_HALF: return 32'h0000_FFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void ahb_clear();
    ahb_length = 0;
  endfunction

  function automatic void ahb_add(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input logic [2:0] size, input logic [31:0] expect_value, input logic [31:0] mask,
                                  input bit to_dut, input int waits);
    if (ahb_length >= AHB_LIST) begin
      fail("AHB transfer list overflow");
      return;
    end
    ahb_is_write[ahb_length] = write;
    ahb_address[ahb_length] = address;
    ahb_wdata[ahb_length] = wdata;
    ahb_size[ahb_length] = size;
    ahb_expect[ahb_length] = expect_value;
    ahb_mask[ahb_length] = mask;
    ahb_to_dut[ahb_length] = to_dut;
    ahb_waits[ahb_length] = waits;
    ahb_length++;
  endfunction

  // A write also updates the register model, in list order.
  function automatic void add_write(input logic [11:0] address, input logic [31:0] wdata,
                                    input logic [2:0] size = SIZE_WORD);
    int r;
    logic [31:0] lanes;
    ahb_add(1'b1, address, wdata, size, '0, '0, 1'b1, 0);
    r = int'(address[11:2]);
    lanes = lane_mask(address, size);
    if (address < 12'h024) begin
      if (r == 7) begin
        error_expect = error_expect & ~(wdata[4:0] & lanes[4:0]);
      end else if (register_field(r) != 0) begin
        register_model[r] = ((register_model[r] & ~lanes) | (wdata & lanes)) & register_field(r);
      end
    end
  endfunction

  function automatic void add_read(input logic [11:0] address, input logic [31:0] expect_value,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
    ahb_add(1'b0, address, '0, SIZE_WORD, expect_value, mask, 1'b1, 0);
  endfunction

  // read of a register against the model; STATUS is compared after the transfers
  function automatic void add_model_read(input int r);
    if (r == 6) begin
      add_read(ADDR_STATUS, '0, '0);
    end else if (r == 7) begin
      add_read(ADDR_ERROR, {27'd0, error_expect}, error_known ? 32'hFFFF_FFFF : 32'hFFFF_FFE0);
    end else begin
      add_read(12'(r * 4), register_model[r]);
    end
  endfunction

  function automatic void add_phantom(input bit write, input int waits, input logic [31:0] wdata = 32'h0000_001F);
    ahb_add(write, ADDR_IRQ_ENABLE, wdata, SIZE_WORD, '0, '0, 1'b0, waits);
  endfunction

  task automatic drive_address(input int i);
    ahb_random = xorshift(ahb_random);
    if (i < 0) begin
      // idle with the design still selected, so that htrans must be decoded
      hsel = 1'b1;
      htrans = HTRANS_IDLE;
      hwrite = 1'b1;
      haddr = ADDR_IRQ_ENABLE;
      hsize = SIZE_WORD;
    end else begin
      hsel = ahb_to_dut[i];
      htrans = HTRANS_NONSEQ;
      hwrite = ahb_is_write[i];
      haddr = ahb_address[i];
      hsize = ahb_size[i];
    end
  endtask

  // Runs the list as single transfers, each address phase beside the previous data
  // phase. The bus is sampled on the falling hclk edge and driven just after the
  // rising one, because a task in an initial block may not rely on non-blocking
  // assignments to keep its changes off the edge. It starts at the next rising
  // edge, where it may also release hresetn.
  task automatic ahb_issue(input bit release_reset = 1'b0);
    int on_address;
    int on_data;
    int waits_left;
    logic ready;
    logic resp;
    logic [31:0] rdata;
    on_address = (ahb_length > 0) ? 0 : -1;
    on_data = -1;
    waits_left = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (release_reset) hresetn = 1'b1;
    drive_address(on_address);
    while (on_address >= 0 || on_data >= 0) begin
      @(negedge hclk);
      ready = hready;
      resp = hresp;
      rdata = hrdata;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (ready) begin
        if (on_data >= 0 && ahb_to_dut[on_data]) begin
          ahb_rdata[on_data] = rdata;
          if (resp !== 1'b0) fail($sformatf("ERROR response at address %h", ahb_address[on_data]));
        end
        on_data = on_address;
        ahb_random = xorshift(ahb_random);
        if (on_data >= 0) begin
          hwdata = ahb_is_write[on_data] ? ahb_wdata[on_data] : ahb_random;
          phantom_data_phase = !ahb_to_dut[on_data];
          phantom_ready = (ahb_waits[on_data] == 0);
          waits_left = ahb_waits[on_data];
        end else begin
          hwdata = ahb_random;
          phantom_data_phase = 1'b0;
          phantom_ready = 1'b1;
        end
        on_address = (on_address >= 0 && on_address + 1 < ahb_length) ? on_address + 1 : -1;
        drive_address(on_address);
      end else begin
        waits_left--;
        phantom_ready = (waits_left <= 0);
      end
    end
    for (int i = 0; i < ahb_length; i++) begin
      if (!ahb_is_write[i] && ahb_to_dut[i] && ((ahb_rdata[i] ^ ahb_expect[i]) & ahb_mask[i]) != 0) begin
        fail($sformatf("read of %h returned %h, expected %h (bits %h compared)", ahb_address[i], ahb_rdata[i],
                       ahb_expect[i], ahb_mask[i]));
      end
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] wdata);
    ahb_clear();
    add_write(address, wdata);
    ahb_issue();
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    ahb_clear();
    add_read(address, '0, '0);
    ahb_issue();
    value = ahb_rdata[0];
  endtask

  task automatic hclk_wait(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_config_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
      if (polls > 400) stop_now("STATUS.CONFIG_BUSY stays 1");
    end while (status[0]);
  endtask

  // SYMBOLS may lag by one symbol that is still crossing, and never runs ahead.
  function automatic void check_symbols(input logic [31:0] status, input int lowest, input int highest);
    int symbols;
    symbols = int'(status[31:16]);
    if (symbols < (lowest - 1) % 65536 || symbols > highest % 65536) begin
      fail($sformatf("STATUS reads %h, so SYMBOLS is %0d where %0d to %0d symbols were delivered", status, symbols,
                     lowest, highest));
    end
  endfunction

  // Reads every address against the model, starting at the next hclk edge.
  task automatic check_registers(input bit release_reset = 1'b0, input bit keep_list = 1'b0);
    int delivered;
    int first;
    if (!keep_list) ahb_clear();
    first = ahb_length;
    for (int r = 0; r < REGISTERS; r++) add_model_read(r);
    add_read(12'h024, '0);
    add_read(12'h800, '0);
    add_read(12'hFFC, '0);
    delivered = symbols_since_hreset;
    ahb_issue(release_reset);
    if (ahb_rdata[first + 6][0] !== 1'b0) fail("STATUS.CONFIG_BUSY is 1 with no configuration write pending");
    check_symbols(ahb_rdata[first + 6], delivered, symbols_since_hreset);
    if (ahb_rdata[first + 6][15:1] !== '0) fail($sformatf("STATUS reads %h, bits 15:1 are not 0", ahb_rdata[first + 6]));
  endtask

  task automatic check_irq();
    logic expected;
    hclk_wait(4);
    expected = |(error_expect & register_model[8][4:0]);
    if (irq !== expected) fail($sformatf("irq is %b, ERROR %h and IRQ_ENABLE %h give %b", irq, error_expect,
                                         register_model[8][4:0], expected));
  endtask

  // CONFIGURATION OF EACH SYMBOL
  task automatic configure(input int e);
    ahb_clear();
    add_write(ADDR_TONES, entry_tones[e]);
    add_write(ADDR_MODULATION, entry_modulation[e]);
    add_write(ADDR_NOISE, entry_noise[e]);
    add_write(ADDR_VAR_FLOOR, entry_floor[e]);
    add_write(ADDR_LLR_SCALE, entry_scale[e]);
    add_read(ADDR_STATUS, 32'h1, 32'h1);
    ahb_issue();
    wait_config_idle();
    config_writes++;
  endtask

  // A stream that the design holds counts as passed, because the design is then
  // waiting for the other stream, which may itself wait for this write.
  function automatic bit config_due(input int e);
    for (int s = 0; s < 2; s++) begin
      bit passed;
      passed = stream_entry[s] > e - 1
               || (stream_entry[s] == e - 1 && stream_entry_beats[s] >= config_margin)
               || stream_waiting[s] >= e
               || stream_blocked[s] >= 64
               || stream_next[s] >= beat_count[s];
      if (!passed) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Each symbol's configuration is written once the previous symbol has started on
  // both streams, and its first beats are held until CONFIG_BUSY has cleared.
  task automatic config_writer(input int first_entry);
    for (int e = first_entry; e < symbol_count; e++) begin
      if (e > first_entry) begin
        while (!config_due(e)) @(posedge hclk);
      end
      configure(e);
      config_ready = e;
    end
  endtask

  // RESETS AT START
  task automatic power_up();
    for (int s = 0; s < 2; s++) begin
      stream_run[s] = 1'b0;
      stream_next[s] = 0;
      stream_index[s] = 0;
      stream_stop[s] = 0;
      stream_stalls[s] = 1'b0;
      stream_stall_left[s] = 0;
      stream_blocked[s] = 0;
      stream_taken[s] = 0;
      stream_jump[s] = -1;
      stream_stall_from[s] = 0;
      stream_stall_to[s] = 0;
      stream_entry[s] = -1;
      stream_current[s] = -1;
      stream_waiting[s] = -1;
      stream_random[s] = 32'h9e37_79b9 + 32'(s) * 32'h6a09_e667;
      stream_junk[s] = '0;
      beat_count[s] = 0;
    end
    registers_to_default();
    #0.1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    repeat (40) @(posedge hclk);
    phase = "registers after power-up";
    check_registers();
  endtask

  // hresetn falls between hclk edges and rises on one. A write offered during the
  // reset must not land, and the list prepared by the caller starts in the first
  // cycle after release.
  task automatic hclk_reset_assert();
    @(posedge hclk);
    #1.1;
    hresetn = 1'b0;
    registers_to_default();
    symbols_since_hreset = 0;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    haddr = ADDR_IRQ_ENABLE;
    hsize = SIZE_WORD;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = 32'h0000_001F;
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0) fail("irq stays high while hresetn is low");
  endtask

  // FINAL CHECKS
  task automatic finish_run();
    phase = "final checks";
    wait_cycles(400);
    if (expect_head < expect_length) begin
      fail($sformatf("%0d of %0d expected symbols of %s never completed (entry %0d stopped after %0d beats)",
                     expect_length - expect_head, expect_length, case_name, expect_list[expect_head], expect_beat));
    end
    for (int s = 0; s < 2; s++) begin
      if (stream_run[s] && stream_next[s] < stream_stop[s]) begin
        fail($sformatf("%s stream stopped at beat %0d of %0d", s == 0 ? "west" : "north", stream_next[s], stream_stop[s]));
      end
    end
    hclk_wait(20);
    check_registers();
    check_irq();
    $display("INFO run %s: %0d LLR beats checked, %0d wrong, %0d symbols dropped by resets, %0d configuration writes, %0d core cycles",
             test_name, beats_checked, beats_wrong, symbols_dropped, config_writes, cycle);
    $display("INFO run %s: LLR beats waited %0d cycles for llr_ready", test_name, llr_waiting_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // STREAM LEAD
  // One stream is held at beat mark of the first entry, with the lanes idle. Window w >= 2 goes out
  // only once the held stream has passed local 32 of window w-1, and a lane stage sends only windows
  // that went out, so the other stream stops with local 0 to 3 of window w in its FIFO.
  task automatic check_lead(input int held, input int mark);
    string names [2];
    int other;
    int window;
    int expected;
    int taken;
    names = '{"west", "north"};
    other = 1 - held;
    window = (mark + WINDOW_STEP - OVERLAP) / WINDOW_STEP + 1;
    if (window < 2) window = 2;
    expected = WINDOW_STEP * window + STREAM_FIFO;
    if (expected >= entry_tones[0]) stop_now($sformatf("the lead check needs more than %0d tones in entry 0", expected));
    stream_stop[held] = entry_start[held][0] + mark;
    while (stream_next[held] < stream_stop[held] || stream_blocked[other] < 300) @(negedge clk_core);
    taken = stream_next[other] - entry_start[other][0];
    $display("INFO cycle %0d: %s stream held at beat %0d, %s stream stopped after %0d beats", cycle,
             names[held], mark, names[other], taken);
    if (taken != expected || stream_ready[other]) begin
      fail($sformatf("%s stream took %0d beats (ready %b) while the other stood at beat %0d, expected %0d (ready 0)",
                     names[other], taken, stream_ready[other], mark, expected));
    end
    stream_stop[held] = beat_count[held];
  endtask

  // RUNS
  task automatic run_workload();
    int steady;
    cycle_limit = 200000;
    phase = "workload";
    load_case("workload");
    start_case();
    wait_delivered("all symbols");
    if (expect_length < 3) stop_now("the workload needs three symbols or more for a steady-state figure");
    for (int p = 1; p < expect_length; p++) begin
      $display("INFO symbol interval %0d: %0d cycles", p, done_cycle[p] - done_cycle[p - 1]);
    end
    steady = (done_cycle[expect_length - 1] - done_cycle[1] + expect_length - 3) / (expect_length - 2);
    $display("FIGURE symbol_cycles %0d", steady);
    if (steady > SYMBOL_RATE) fail($sformatf("back-to-back symbols leave every %0d cycles, more than %0d", steady, SYMBOL_RATE));
  endtask

  task automatic run_isolated();
    cycle_limit = 150000;
    load_case("widths");
    config_auto = 1'b0;
    start_case(1'b1);
    for (int e = 0; e < symbol_count; e++) begin
      int done;
      int latency;
      phase = $sformatf("isolated symbol entry %0d", e);
      configure(e);
      @(negedge clk_core);
      for (int s = 0; s < 2; s++) begin
        stream_stop[s] = beat_count[s];
        for (int n = e + 1; n < symbol_count; n++) begin
          if (entry_start[s][n] >= 0) begin
            stream_stop[s] = entry_start[s][n];
            break;
          end
        end
      end
      while (stream_next[0] < stream_stop[0] || stream_next[1] < stream_stop[1]) @(negedge clk_core);
      done = entry_input_done(e);
      while (!entry_delivered(e)) begin
        @(negedge clk_core);
        if (cycle > done + SYMBOL_TIME) begin
          stop_now($sformatf("symbol entry %0d incomplete %0d cycles after its last input beat (%0d of %0d LLR beats out)",
                             e, SYMBOL_TIME, expect_beat, entry_llr_count[e]));
        end
      end
      latency = done_cycle[expect_position(e)] - done;
      $display("INFO isolated symbol entry %0d: llr_last %0d cycles after its last input beat", e, latency);
      if (latency > SYMBOL_TIME) fail($sformatf("llr_last came %0d cycles after the last input beat", latency));
      wait_cycles(1000);
    end
  endtask

  task automatic run_core_reset();
    int north_hold;
    int west_mark;
    int quiet;
    int released;
    cycle_limit = 150000;

    // skewed streams
    phase = "core reset with skewed streams";
    load_case("small");
    for (int e = 1; e < symbol_count; e++) begin
      if (entry_tones[e] != entry_tones[0] || entry_modulation[e] != entry_modulation[0] || entry_noise[e] != entry_noise[0]
          || entry_floor[e] != entry_floor[0] || entry_scale[e] != entry_scale[0]) begin
        stop_now("core_reset needs one configuration for every symbol of case small");
      end
    end
    keep_symbols(3);
    start_case();
    north_hold = entry_start[1][0] + entry_tones[0] - 40;
    stream_stop[1] = north_hold;
    while (stream_next[1] < north_hold) @(negedge clk_core);
    west_mark = entry_start[0][1] + 150;
    quiet = 0;
    while (stream_next[0] < west_mark && quiet < 200 && stream_waiting[0] < 0) begin
      @(negedge clk_core);
      quiet = (tone_valid && !tone_ready) ? quiet + 1 : 0;
    end
    core_reset_assert();
    wait_cycles(16);

    // The FFT side resumes well ahead, inside symbol 12, while the estimates resume
    // inside symbol 11. The design keeps its own streams close, so the skew is set here.
    @(negedge clk_core);
    move_stream(0, entry_start[0][1] + entry_tones[1] / 2);
    stream_stop[1] = beat_count[1];
    core_reset_release();
    released = cycle;
    report_first_takes(released);
    wait_delivered("the symbols after the reset");
    while (stream_next[0] < beat_count[0] || stream_next[1] < beat_count[1]) @(negedge clk_core);

    // Across the symbol number wrap. The west stream resumes at symbol 0 and the
    // north stream inside symbol 12, so symbol 13 meets symbol 0 after the reset.
    phase = "core reset across the wrap";
    load_case("small");
    config_auto = 1'b0;
    start_case(1'b0, 1);
    for (int s = 0; s < 2; s++) stream_stop[s] = entry_start[s][3];
    while (stream_entry[0] < 2 || stream_entry[1] < 2 || stream_entry_beats[0] < 64 || stream_entry_beats[1] < 64) begin
      @(negedge clk_core);
    end

    // a configuration that the core must not keep after the reset
    ahb_clear();
    add_write(ADDR_TONES, 300);
    add_write(ADDR_MODULATION, 0);
    add_write(ADDR_NOISE, 32'h40);
    add_write(ADDR_VAR_FLOOR, 8);
    add_write(ADDR_LLR_SCALE, 32'h40);
    ahb_issue();
    wait_config_idle();
    while (stream_next[0] < stream_stop[0] || stream_next[1] < stream_stop[1]) @(negedge clk_core);
    while (expect_head < expect_position(2) || (expect_head == expect_position(2) && expect_beat == 0)) @(negedge clk_core);
    core_reset_assert();

    // The register port takes the real configuration during the reset, and the
    // reset is held long enough for any transfer that needs no core to finish.
    // The first symbol after release is then right only if the core waited for
    // the configuration, fetched or delivered, before taking a beat.
    ahb_clear();
    add_write(ADDR_TONES, entry_tones[3]);
    add_write(ADDR_MODULATION, entry_modulation[3]);
    add_write(ADDR_NOISE, entry_noise[3]);
    add_write(ADDR_VAR_FLOOR, entry_floor[3]);
    add_write(ADDR_LLR_SCALE, entry_scale[3]);
    add_read(ADDR_STATUS, 32'h1, 32'h1);
    ahb_issue();
    hclk_wait(60);
    @(negedge clk_core);
    for (int s = 0; s < 2; s++) stream_stop[s] = beat_count[s];
    move_stream(1, entry_start[1][1] + entry_tones[1] / 3);
    core_reset_release();
    released = cycle;
    @(negedge clk_core);
    if (!tone_valid || !tone_first || !chest_valid) fail("the streams were not offered in the first cycle after release");
    report_first_takes(released);
    wait_config_idle();
    wait_delivered("symbol 0 after the reset");
    config_auto = 1'b1;

    // Which stream skips which symbol after a reset is left open, so ERROR is not compared.
    error_known = 1'b0;
  endtask

  task automatic run_framing();
    string names [3];
    logic [4:0] flags [3];
    names = '{"tone_short", "chest_long", "mismatch"};
    flags = '{TONE_SHORT, CHEST_LONG, SYMBOL_SKIP};
    cycle_limit = 150000;
    register_write(ADDR_IRQ_ENABLE, 32'h1F);
    check_irq();
    for (int c = 0; c < 3; c++) begin
      phase = {"framing case ", names[c]};
      load_case(names[c]);
      start_case();
      wait_delivered("all symbols");
      hclk_wait(30);
      error_expect = flags[c];
      check_registers();
      check_irq();

      // clear with the other bits, mask, then clear
      ahb_clear();
      add_write(ADDR_ERROR, {27'd0, ~flags[c]});
      add_model_read(7);
      ahb_issue();
      check_irq();
      register_write(ADDR_IRQ_ENABLE, {27'd0, ~flags[c]});
      check_irq();
      register_write(ADDR_IRQ_ENABLE, 32'h1F);
      check_irq();
      ahb_clear();
      add_write(ADDR_ERROR, {27'd0, flags[c]});
      add_model_read(7);
      ahb_issue();
      check_irq();
    end
  endtask

  task automatic run_hclk_reset();
    cycle_limit = 150000;

    // register port at idle
    phase = "register port at idle";
    ahb_clear();
    add_write(ADDR_IRQ_ENABLE, 32'hFFFF_FF15);
    add_read(ADDR_IRQ_ENABLE, 32'h15);
    add_write(ADDR_IRQ_ENABLE, 32'h0A);
    add_read(ADDR_IRQ_ENABLE, 32'h0A);
    add_write(ADDR_NOISE, 32'hFFFF_FFFF);
    add_read(ADDR_NOISE, 32'h0000_FFFF);
    add_write(ADDR_NOISE + 1, 32'hA5C3_123C, SIZE_BYTE);
    add_read(ADDR_NOISE, 32'h0000_12FF);
    add_write(ADDR_NOISE, 32'hA5C3_1234, SIZE_BYTE);
    add_read(ADDR_NOISE, 32'h0000_1234);
    add_write(ADDR_NOISE + 2, 32'hBEEF_5A5A, SIZE_HALF);
    add_write(ADDR_NOISE + 3, 32'h7700_0000, SIZE_BYTE);
    add_read(ADDR_NOISE, 32'h0000_1234);
    add_write(ADDR_NOISE, 32'h1111_5678, SIZE_HALF);
    add_write(ADDR_TONES + 1, 32'h0000_0300, SIZE_BYTE);
    add_write(ADDR_TONES, 32'h0000_00A8, SIZE_BYTE);
    add_write(ADDR_ID, 32'h0000_0000);
    add_write(ADDR_STATUS, 32'hFFFF_FFFF);
    add_write(ADDR_ERROR, 32'hFFFF_FFFF);
    add_write(12'h024, 32'hFFFF_FFFF);
    add_write(12'hFFC, 32'hFFFF_FFFF);
    ahb_issue();
    wait_config_idle();
    check_registers();

    // CONFIG_BUSY reads 1 in the transfer right after a single write
    ahb_clear();
    add_write(ADDR_LLR_SCALE, 32'h33);
    add_read(ADDR_STATUS, 32'h1, 32'h1);
    ahb_issue();
    wait_config_idle();

    // transfers to another subordinate, with wait states, beside the design's own
    ahb_clear();
    add_phantom(1'b1, 3);
    add_write(ADDR_IRQ_ENABLE, 32'h11);
    add_phantom(1'b0, 2);
    add_read(ADDR_IRQ_ENABLE, 32'h11);
    add_phantom(1'b1, 0);
    add_read(ADDR_IRQ_ENABLE, 32'h11);
    add_write(ADDR_IRQ_ENABLE, CHEST_LONG);
    add_phantom(1'b1, 1);
    add_read(ADDR_IRQ_ENABLE, CHEST_LONG);
    ahb_issue();

    // reset in mid-traffic, with an error flagged and enabled
    phase = "hresetn in mid-traffic";
    load_case("chest_long");
    start_case();
    while (stream_entry[0] < 1 || stream_entry[1] < 1 || stream_entry_beats[0] < entry_tones[1] / 2
           || stream_entry_beats[1] < entry_tones[1] / 2) begin
      @(negedge clk_core);
    end
    error_expect = CHEST_LONG;
    check_registers();
    check_irq();

    // A write of no bits to ERROR waits behind another subordinate's wait states,
    // under whose data phase hwdata holds ones.
    ahb_clear();
    add_phantom(1'b1, 3, 32'hFFFF_FFFF);
    add_write(ADDR_ERROR, 32'h0);
    add_model_read(7);
    ahb_issue();
    hclk_reset_assert();
    check_registers(1'b1);
    check_irq();
    wait_delivered("all symbols after the reset");

    // symbol 4 again on the last configuration, with no write
    phase = "symbol 4 on the last configuration";
    config_auto = 1'b0;
    keep_symbols(1);
    start_case();
    while (stream_entry[0] < 0 || stream_entry[1] < 0 || stream_entry_beats[0] < entry_tones[0] / 3
           || stream_entry_beats[1] < entry_tones[0] / 3) begin
      @(negedge clk_core);
    end
    hclk_reset_assert();
    ahb_clear();
    add_write(ADDR_IRQ_ENABLE, CHEST_LONG);
    add_read(ADDR_IRQ_ENABLE, CHEST_LONG);
    check_registers(1'b1, 1'b1);
    while (stream_next[1] < beat_count[1]) @(negedge clk_core);
    hclk_wait(30);
    error_expect = CHEST_LONG;
    check_registers();
    check_irq();
    ahb_clear();
    add_write(ADDR_ERROR, {27'd0, ~CHEST_LONG});
    add_model_read(7);
    add_write(ADDR_ERROR, {27'd0, CHEST_LONG});
    add_model_read(7);
    ahb_issue();
    check_irq();
    wait_delivered("symbol 4 on the last configuration");
    config_auto = 1'b1;
  endtask

  task automatic run_config_change();
    cycle_limit = 120000;
    phase = "configuration written early in the previous symbol";
    load_case("config");
    config_margin = 16;
    start_case();
    wait_delivered("all symbols");
    while (stream_next[0] < beat_count[0] || stream_next[1] < beat_count[1]) @(negedge clk_core);
    phase = "configuration written at the end of the previous symbol";
    config_margin = entry_tones[0] - 8;
    start_case();
    wait_delivered("all symbols");
  endtask

  task automatic run_backpressure();
    cycle_limit = 150000;
    phase = "random llr_ready";
    load_case("small");
    keep_symbols(3);
    llr_random_ready = 1'b1;
    start_case();
    check_lead(1, 200);
    wait_delivered("all symbols");
    llr_random_ready = 1'b0;
  endtask

  task automatic run_stalls();
    cycle_limit = 150000;
    phase = "input stalls";
    load_case("small");
    keep_symbols(3);
    stream_stalls[0] = 1'b1;
    stream_stall_from[0] = 0;
    stream_stall_to[0] = entry_start[0][1];
    stream_stalls[1] = 1'b1;
    stream_stall_from[1] = entry_start[1][1];
    stream_stall_to[1] = beat_count[1];
    start_case();
    check_lead(0, 200);
    wait_delivered("all symbols");
  endtask

  task automatic run_carrier_widths();
    cycle_limit = 100000;
    phase = "carrier widths back to back";
    load_case("widths");
    start_case();
    wait_delivered("all symbols");
  endtask

  // A one-window symbol delivers tone 255 of its window. It runs twice after power-up, so that the
  // second copy is lane 1's first window, and twice again after a core reset at idle that follows a
  // 300-tone symbol, whose padded last window leaves other soft values in lane 1.
  task automatic run_lane_start();
    cycle_limit = 100000;
    for (int round = 0; round < 2; round++) begin
      for (int copy = 0; copy < 2; copy++) begin
        phase = $sformatf("one-window symbol, round %0d, copy %0d", round, copy);
        load_case("widths");
        keep_symbols(1);
        if (entry_tones[0] != 256) stop_now("lane_start needs a first symbol of 256 tones in case widths");
        start_case();
        wait_delivered("its LLRs");
        while (stream_next[0] < beat_count[0] || stream_next[1] < beat_count[1]) @(negedge clk_core);
      end
      if (round == 0) begin
        phase = "two-window symbol before the core reset";
        load_case("widths");
        keep_symbols(2);
        start_case(1'b0, 1);
        wait_delivered("all symbols");
        while (stream_next[0] < beat_count[0] || stream_next[1] < beat_count[1]) @(negedge clk_core);
        wait_cycles(200);
        core_reset_assert();
        wait_cycles(16);
        core_reset_release();
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    power_up();
    if (test_name == "workload") run_workload();
    else if (test_name == "isolated") run_isolated();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "framing") run_framing();
    else if (test_name == "hclk_reset") run_hclk_reset();
    else if (test_name == "config_change") run_config_change();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "stalls") run_stalls();
    else if (test_name == "carrier_widths") run_carrier_widths();
    else if (test_name == "lane_start") run_lane_start();
    else stop_now({"unknown run '", test_name, "'"});
    finish_run();
  end

endmodule
