--- a/tb/scilly_icic_tb.sv
+++ b/tb/scilly_icic_tb.sv
@@ -241,6 +241,10 @@
   int beats_wrong = 0;
   int symbols_dropped = 0;
   int symbols_since_hreset = 0;                 // llr_last beats taken with hresetn high since its release
+  bit capture_on = 1'b0;                        // LLR beats are kept in order, not checked
+  logic [52:0] capture_words [MAX_BEATS];
+  int capture_count = 0;
+  int capture_symbols = 0;                      // llr_last beats among them
 
   // OUTPUT READY PATTERN
   bit llr_random_ready = 1'b0;
@@ -608,6 +612,12 @@
     int index;
     logic [52:0] want;
     if (got[52] && hresetn) symbols_since_hreset++;
+    if (capture_on) begin
+      if (capture_count < MAX_BEATS) capture_words[capture_count] = got;
+      capture_count++;
+      if (got[52]) capture_symbols++;
+      return;
+    end
     if (expect_head >= expect_length) begin
       fail($sformatf("unexpected LLR beat (symbol %0d, last %0d, data %h) after every expected beat",
                      got[51:48], got[52], got[47:0]));
@@ -1030,8 +1040,7 @@
   endtask
 
   // FINAL CHECKS
-  task automatic finish_run();
-    phase = "final checks";
+  task automatic check_settled();
     wait_cycles(400);
     if (expect_head < expect_length) begin
       fail($sformatf("%0d of %0d expected symbols of %s never completed (entry %0d stopped after %0d beats)",
@@ -1045,6 +1054,11 @@
     hclk_wait(20);
     check_registers();
     check_irq();
+  endtask
+
+  task automatic finish_run();
+    phase = "final checks";
+    check_settled();
     $display("INFO run %s: %0d LLR beats checked, %0d wrong, %0d symbols dropped by resets, %0d configuration writes, %0d core cycles",
              test_name, beats_checked, beats_wrong, symbols_dropped, config_writes, cycle);
     $display("INFO run %s: LLR beats waited %0d cycles for llr_ready", test_name, llr_waiting_cycles);
@@ -1229,6 +1243,15 @@
 
     // Which stream skips which symbol after a reset is left open, so ERROR is not compared.
     error_known = 1'b0;
+    phase = "core reset, settled";
+    check_settled();
+
+    // ERROR is cleared before the ECO 2 sequences and compared again from then on, because the early
+    // tone_first steps expect TONE_SHORT alone.
+    register_write(ADDR_ERROR, {27'd0, 5'h1F});
+    error_known = 1'b1;
+    check_core_reset_status();
+    check_core_reset_config();
   endtask
 
   task automatic run_framing();
@@ -1370,6 +1393,10 @@
     check_irq();
     wait_delivered("symbol 4 on the last configuration");
     config_auto = 1'b1;
+    phase = "hclk reset, settled";
+    check_settled();
+    check_hclk_reset_status();
+    check_hclk_reset_config();
   endtask
 
   task automatic run_config_change();
@@ -1496,6 +1523,562 @@
     end
   endtask
 
+  // BUILT SYMBOLS
+  // The first tones of the loaded case's first symbol are copied past the case's own beats, with a
+  // symbol number of the caller's, and offered from there with no configuration gate.
+  localparam int BUILT_BASE = 8192;
+  localparam int RESET_SWEEP = 30;              // core cycles swept after an event
+  localparam int EARLY_TONES = 40;              // tones before an early tone_first
+  localparam int EARLY_REACH = 1;               // edges after the move until the skid buffer has it
+  int built_end [2];
+
+  // Streams must be idle, with every beat offered taken.
+  function automatic void built_clear();
+    for (int s = 0; s < 2; s++) begin
+      built_end[s] = BUILT_BASE;
+      stream_next[s] = BUILT_BASE;
+      stream_stop[s] = BUILT_BASE;
+      beat_count[s] = BUILT_BASE;
+      stream_current[s] = -1;
+      stream_run[s] = 1'b1;
+    end
+    capture_count = 0;
+    capture_symbols = 0;
+  endfunction
+
+  function automatic void built_add(input int s, input int tones, input int number, input bit first = 1'b1);
+    for (int t = 0; t < tones; t++) begin
+      int i;
+      int source;
+      i = built_end[s] + t;
+      source = entry_start[s][0] + t;
+      if (s == 0) begin
+        tone_words[i] = {3'b000, first && t == 0, 4'(number), tone_words[source][63:0]};
+      end else begin
+        chest_words[i] = {3'b000, first && t == 0, 4'(number), chest_words[source][95:0]};
+      end
+      beat_entry[s][i] = -2;
+    end
+    built_end[s] += tones;
+    stream_stop[s] = built_end[s];
+    beat_count[s] = built_end[s];
+  endfunction
+
+  task automatic built_drain();
+    while (stream_next[0] < stream_stop[0] || stream_next[1] < stream_stop[1]) @(negedge clk_core);
+  endtask
+
+  // First beat and length of captured symbol p, counted by llr_last; -1 if it is not complete.
+  function automatic void captured_symbol(input int p, output int first, output int length);
+    int symbol;
+    symbol = 0;
+    first = 0;
+    length = -1;
+    for (int b = 0; b < capture_count && b < MAX_BEATS; b++) begin
+      if (capture_words[b][52]) begin
+        if (symbol == p) begin
+          length = b + 1 - first;
+          return;
+        end
+        symbol++;
+        first = b + 1;
+      end
+    end
+  endfunction
+
+  function automatic void add_config(input int tones, input int modulation, input int noise, input int var_floor,
+                                     input int scale);
+    add_write(ADDR_TONES, tones);
+    add_write(ADDR_MODULATION, modulation);
+    add_write(ADDR_NOISE, noise);
+    add_write(ADDR_VAR_FLOOR, var_floor);
+    add_write(ADDR_LLR_SCALE, scale);
+    config_writes++;
+  endfunction
+
+  // Called on a falling clk_core edge, so the reset falls before the next rising one.
+  task automatic core_reset_pulse(input real offset_ns, input real low_ns);
+    #(offset_ns);
+    rst_core_n = 1'b0;
+    #(low_ns);
+    rst_core_n = 1'b1;
+  endtask
+
+  task automatic wait_inputs_ready();
+    int waited;
+    waited = 0;
+    while (!tone_ready || !chest_ready) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > 2000) stop_now("tone_ready and chest_ready stay low 2,000 cycles after the core reset");
+    end
+  endtask
+
+  task automatic read_symbols(output int symbols);
+    logic [31:0] status;
+    register_read(ADDR_STATUS, status);
+    if (status[15:0] !== '0) fail($sformatf("STATUS reads %h with no configuration write pending", status));
+    symbols = int'(status[31:16]);
+  endtask
+
+  // CORE RESET AFTER STATUS EVENTS
+  // A 64-tone symbol whose llr_last moves at edge E, then a core reset between edges E+k and E+k+1 for
+  // each k of the sweep. Every delivered symbol must be counted once. The same sweep then follows an
+  // early tone_first, whose TONE_SHORT must reach ERROR.
+  task automatic check_core_reset_status();
+    int symbols;
+    int count;
+    int moved;
+    int number;
+    logic [47:0] reference [64];
+    logic [31:0] error;
+    cycle_limit = cycle + 250000;
+    load_case("small");
+    config_auto = 1'b0;
+    capture_on = 1'b1;
+    ahb_clear();
+    add_config(64, 0, 32'h200, 4, 20);
+    ahb_issue();
+    wait_config_idle();
+    read_symbols(symbols);
+
+    // delivered symbols
+    for (int k = 0; k <= RESET_SWEEP; k++) begin
+      phase = $sformatf("core reset %0d cycles after llr_last", k);
+      number = k % 14;
+      built_clear();
+      built_add(0, 64, number);
+      built_add(1, 64, number);
+      while (capture_symbols == 0) @(negedge clk_core);
+      moved = cycle - 1;
+      while (cycle < moved + k + 1) @(negedge clk_core);
+      core_reset_pulse(0.1 * (k % 4 + 1), 2.0 + 0.9 * (k % 6));
+      wait_inputs_ready();
+      hclk_wait(100);
+      read_symbols(count);
+      if (count != symbols + 1) begin
+        stop_now($sformatf("k = %0d: SYMBOLS went from %0d to %0d over one delivered symbol", k, symbols, count));
+      end
+      symbols = count;
+
+      // shape, and the same LLRs every time
+      if (capture_count != 64 || capture_symbols != 1) begin
+        stop_now($sformatf("k = %0d: %0d LLR beats in %0d symbols, expected one symbol of 64", k, capture_count,
+                           capture_symbols));
+      end
+      for (int b = 0; b < 64; b++) begin
+        if (capture_words[b][52] !== (b == 63) || capture_words[b][51:48] !== 4'(number)) begin
+          stop_now($sformatf("k = %0d: LLR beat %0d has last %b and symbol %0d, expected symbol %0d", k, b,
+                             capture_words[b][52], capture_words[b][51:48], number));
+        end
+        if (k == 0) begin
+          reference[b] = capture_words[b][47:0];
+        end else if (capture_words[b][47:0] !== reference[b]) begin
+          stop_now($sformatf("k = %0d: LLR beat %0d is %h, the first copy's was %h", k, b, capture_words[b][47:0],
+                             reference[b]));
+        end
+      end
+    end
+
+    $display("INFO cycle %0d: %0d symbols counted once each, core resets 0 to %0d cycles after llr_last", cycle,
+             RESET_SWEEP + 1, RESET_SWEEP);
+
+    // The early tone_first stands in the port register until the next edge takes it into the skid
+    // buffer, where the framing sees it. A reset before that edge may drop it with its symbol.
+    for (int k = 0; k <= RESET_SWEEP; k++) begin
+      phase = $sformatf("core reset %0d cycles after an early tone_first", k);
+      number = (2 * k + 1) % 14;
+      built_clear();
+      built_add(0, EARLY_TONES, number);
+      built_add(1, 64, number);
+      built_drain();
+      wait_cycles(20);
+      built_add(0, 1, (number + 1) % 14);
+      while (stream_next[0] < stream_stop[0]) @(negedge clk_core);
+      moved = cycle - 1;
+      while (cycle < moved + k + 1) @(negedge clk_core);
+      core_reset_pulse(0.1 * ((k + 2) % 4 + 1), 2.0 + 0.9 * ((k + 3) % 6));
+      wait_inputs_ready();
+      hclk_wait(100);
+      register_read(ADDR_ERROR, error);
+      if (k >= EARLY_REACH && error !== {27'd0, TONE_SHORT}) begin
+        stop_now($sformatf("k = %0d: ERROR reads %h after an early tone_first, expected %h", k, error, TONE_SHORT));
+      end
+      if (k < EARLY_REACH) begin
+        if ((error & ~{27'd0, TONE_SHORT}) != 0) stop_now($sformatf("k = %0d: ERROR reads %h", k, error));
+        $display("INFO k = %0d: ERROR reads %h after a reset with the early tone_first in the port register", k, error);
+      end
+      register_write(ADDR_ERROR, {27'd0, TONE_SHORT});
+      read_symbols(count);
+      if (count != symbols || capture_count != 0) begin
+        stop_now($sformatf("k = %0d: %0d LLR beats of the cut symbol came out, SYMBOLS %0d, expected %0d", k,
+                           capture_count, count, symbols));
+      end
+    end
+    $display("INFO cycle %0d: TONE_SHORT kept through core resets %0d to %0d cycles after the early tone_first", cycle,
+             EARLY_REACH, RESET_SWEEP);
+  endtask
+
+  // CONFIGURATION WRITTEN DURING A CORE RESET
+  // Configuration A is written and one symbol runs on it. rst_core_n then falls, configuration B is
+  // written while it is low, and a 199-tone symbol is offered before it rises. The symbol must run on B,
+  // so its LLRs must equal those of the same symbol sent again right after it. Steps 1, 3 and 4 keep
+  // TONES, so a symbol run on A has the right length and no error, and only its LLRs show it.
+  task automatic check_core_reset_config();
+    int config_a [5][5];
+    real low_ns [5];
+    int write_start [5];
+    int config_b [5];
+    int number;
+    int waited;
+    int first [3];
+    int length [3];
+    real fell;
+    logic [31:0] error;
+    bit differs;
+    config_a = '{'{97, 1, 32'h280, 4, 30}, '{199, 2, 32'h200, 6, 30}, '{97, 1, 32'h280, 4, 30},
+               '{199, 1, 32'h200, 6, 24}, '{199, 2, 32'h200, 6, 30}};
+    low_ns = '{150.0, 170.0, 200.0, 185.0, 160.0};
+    write_start = '{8, 12, 16, 10, 14};
+    config_b = '{199, 2, 32'h200, 6, 24};
+    cycle_limit = cycle + 150000;
+    load_case("small");
+    config_auto = 1'b0;
+    capture_on = 1'b1;
+    for (int step = 0; step < 5; step++) begin
+      phase = $sformatf("configuration written during a core reset, step %0d", step);
+      number = (3 * step) % 14;
+      ahb_clear();
+      add_config(config_a[step][0], config_a[step][1], config_a[step][2], config_a[step][3], config_a[step][4]);
+      ahb_issue();
+      wait_config_idle();
+      built_clear();
+      built_add(0, config_a[step][0], number);
+      built_add(1, config_a[step][0], number);
+      while (capture_symbols == 0) @(negedge clk_core);
+      wait_cycles(20);
+
+      // reset, with B written inside it and the symbol offered at once
+      @(negedge clk_core);
+      #0.3;
+      rst_core_n = 1'b0;
+      fell = $realtime;
+      hclk_wait(write_start[step] - 1);
+      ahb_clear();
+      add_config(config_b[0], config_b[1], config_b[2], config_b[3], config_b[4]);
+      ahb_issue();
+      if ($realtime - fell > low_ns[step] - 5.0) stop_now("the writes outlast the core reset");
+      for (int copy = 1; copy <= 2; copy++) begin
+        built_add(0, config_b[0], (number + copy) % 14);
+        built_add(1, config_b[0], (number + copy) % 14);
+      end
+      #(fell + low_ns[step] - $realtime);
+      rst_core_n = 1'b1;
+      waited = 0;
+      while (capture_symbols < 3) begin
+        @(negedge clk_core);
+        waited++;
+        if (waited > SYMBOL_TIME) begin
+          stop_now($sformatf("%0d of 2 symbols out %0d cycles after the core reset", capture_symbols - 1, SYMBOL_TIME));
+        end
+      end
+      hclk_wait(30);
+      register_read(ADDR_ERROR, error);
+
+      // length, errors, then LLRs against the repeat
+      for (int p = 0; p < 3; p++) captured_symbol(p, first[p], length[p]);
+      if (length[0] != config_a[step][0]) begin
+        stop_now($sformatf("the symbol before the reset came out as %0d LLR beats, expected %0d", length[0],
+                           config_a[step][0]));
+      end
+      if (length[1] != config_b[0] || length[2] != config_b[0]) begin
+        stop_now($sformatf("the symbol after the core reset came out as %0d LLR beats and its repeat as %0d, expected %0d (ERROR %h)",
+                           length[1], length[2], config_b[0], error));
+      end
+      if (error !== '0) stop_now($sformatf("ERROR reads %h after the symbols", error));
+      for (int p = 0; p < 3; p++) begin
+        for (int b = 0; b < length[p]; b++) begin
+          if (capture_words[first[p] + b][51:48] !== 4'((number + p) % 14)) begin
+            stop_now($sformatf("LLR beat %0d of symbol %0d of the step has symbol %0d", b, p,
+                               capture_words[first[p] + b][51:48]));
+          end
+        end
+      end
+      for (int b = 0; b < config_b[0]; b++) begin
+        if (capture_words[first[1] + b][47:0] !== capture_words[first[2] + b][47:0]) begin
+          stop_now($sformatf("LLR beat %0d of the first symbol after the core reset is %h, the repeat's is %h", b,
+                             capture_words[first[1] + b][47:0], capture_words[first[2] + b][47:0]));
+        end
+      end
+
+      // a step whose A keeps TONES must see A's LLRs differ from B's
+      if (config_a[step][0] == config_b[0]) begin
+        differs = 1'b0;
+        for (int b = 0; b < config_b[0]; b++) begin
+          if (capture_words[first[0] + b][47:0] !== capture_words[first[2] + b][47:0]) differs = 1'b1;
+        end
+        if (!differs) stop_now("A and B give the same LLRs, so the step shows nothing");
+      end
+      $display("INFO step %0d: reset low %.0f ns, writes from hclk cycle %0d, symbol on B matches its repeat", step,
+               low_ns[step], write_start[step]);
+      check_registers();
+    end
+  endtask
+
+  // HRESETN PULSES
+  localparam int STATUS_SWEEP = 40;             // core cycles swept after a status event
+  localparam int FETCH_SWEEP = 60;              // core cycles swept after a core reset release
+  localparam int READY_LIMIT = 300;             // core cycles from hresetn release to both readies
+  localparam int AFTER_RELEASE = 10;            // three hclk cycles, rounded up to core cycles
+
+  // Called on a falling clk_core edge, which never meets an hclk edge. hresetn is low over the given
+  // number of rising hclk edges and rises just after the last.
+  task automatic hclk_reset_pulse(input int edges);
+    hresetn = 1'b0;
+    registers_to_default();
+    symbols_since_hreset = 0;
+    repeat (edges) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+  endtask
+
+  task automatic wait_captured(input int symbols, input string what);
+    int waited;
+    waited = 0;
+    while (capture_symbols < symbols) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > SYMBOL_TIME) stop_now($sformatf("%s: %0d of %0d symbols out after %0d cycles", what, capture_symbols,
+                                                   symbols, SYMBOL_TIME));
+    end
+  endtask
+
+  // Captured symbol p must have the given number and 64 beats.
+  task automatic check_captured(input int p, input int number, input string what);
+    int first;
+    int length;
+    captured_symbol(p, first, length);
+    if (length != 64) stop_now($sformatf("%s came out as %0d LLR beats, expected 64", what, length));
+    for (int b = 0; b < 64; b++) begin
+      if (capture_words[first + b][51:48] !== 4'(number)) begin
+        stop_now($sformatf("LLR beat %0d of %s has symbol %0d, expected %0d", b, what, capture_words[first + b][51:48],
+                           number));
+      end
+    end
+  endtask
+
+  // HRESETN AROUND STATUS IN FLIGHT
+  // A 64-tone symbol whose llr_last moves at edge E, or an extra tone beat after a finished symbol
+  // (TONE_LONG) at edge E, then hresetn falls after edge E+k. The symbol and the error may or may not
+  // survive, but a symbol after the release must be counted exactly once. The first pass holds hresetn
+  // over one rising hclk edge for even k, the second over two for odd k, so each pass meets every hclk
+  // edge of the sweep.
+  task automatic check_hclk_reset_status();
+    int count;
+    int moved;
+    int released;
+    int number;
+    int counted_both;
+    int error_kept;
+    int steps;
+    logic [31:0] error;
+    cycle_limit = cycle + 600000;
+    load_case("small");
+    config_auto = 1'b0;
+    capture_on = 1'b1;
+    ahb_clear();
+    add_config(64, 0, 32'h200, 4, 20);
+    ahb_issue();
+    wait_config_idle();
+    number = 0;
+    counted_both = 0;
+    error_kept = 0;
+    steps = 0;
+    for (int edges = 1; edges <= 2; edges++) begin
+      for (int k = edges - 1; k <= STATUS_SWEEP; k += 2) begin
+        steps++;
+
+        // Two symbols go in back to back, and the lanes send the second about 450 cycles after the
+        // first, well clear of the release.
+        phase = $sformatf("hresetn over %0d hclk edges, %0d cycles after llr_last", edges, k);
+        built_clear();
+        for (int copy = 0; copy < 2; copy++) begin
+          built_add(0, 64, (number + copy) % 14);
+          built_add(1, 64, (number + copy) % 14);
+        end
+        wait_captured(1, "the symbol before hresetn");
+        moved = cycle - 1;
+        while (cycle < moved + k + 1) @(negedge clk_core);
+        hclk_reset_pulse(edges);
+        released = cycle;
+        if (capture_symbols > 1) stop_now($sformatf("k = %0d: the second symbol came out before hresetn rose", k));
+        wait_captured(2, "the symbol after hresetn");
+        if (cycle - 1 < released + AFTER_RELEASE) begin
+          stop_now($sformatf("k = %0d: the second symbol came out %0d cycles after hresetn rose", k,
+                             cycle - 1 - released));
+        end
+        hclk_wait(100);
+        read_symbols(count);
+        register_read(ADDR_ERROR, error);
+        if (count < 1 || count > 2) begin
+          stop_now($sformatf("k = %0d: SYMBOLS reads %0d, expected 1 or 2 for a symbol before hresetn and one after it",
+                             k, count));
+        end
+        if (error !== '0) stop_now($sformatf("k = %0d: ERROR reads %h with no error event", k, error));
+        if (capture_count != 128) begin
+          stop_now($sformatf("k = %0d: %0d LLR beats, expected two symbols of 64", k, capture_count));
+        end
+        check_captured(0, number, "the symbol before hresetn");
+        check_captured(1, (number + 1) % 14, "the symbol after hresetn");
+        if (count == 2) counted_both++;
+        symbols_since_hreset = count;
+        number = (number + 2) % 14;
+
+        // The extra beat follows the 64 tones of the symbol just counted.
+        phase = $sformatf("hresetn over %0d hclk edges, %0d cycles after a TONE_LONG beat", edges, k);
+        built_clear();
+        built_add(0, 1, (number + 13) % 14, 1'b0);
+        while (stream_next[0] < stream_stop[0]) @(negedge clk_core);
+        moved = cycle - 1;
+        while (cycle < moved + k + 1) @(negedge clk_core);
+        hclk_reset_pulse(edges);
+        hclk_wait(3);
+        built_add(0, 64, number);
+        built_add(1, 64, number);
+        wait_captured(1, "the symbol after hresetn");
+        hclk_wait(100);
+        read_symbols(count);
+        register_read(ADDR_ERROR, error);
+        if (count != 1) begin
+          stop_now($sformatf("k = %0d: SYMBOLS reads %0d, expected 1 for the one symbol after hresetn", k, count));
+        end
+        if ((error & ~{27'd0, TONE_LONG}) != 0) begin
+          stop_now($sformatf("k = %0d: ERROR reads %h after a TONE_LONG event", k, error));
+        end
+        if (capture_count != 64) begin
+          stop_now($sformatf("k = %0d: %0d LLR beats, expected one symbol of 64", k, capture_count));
+        end
+        check_captured(0, number, "the symbol after hresetn");
+        if (error != 0) begin
+          error_kept++;
+          register_write(ADDR_ERROR, {27'd0, TONE_LONG});
+        end
+        symbols_since_hreset = count;
+        number = (number + 1) % 14;
+      end
+    end
+    $display("INFO cycle %0d: hresetn 0 to %0d cycles after llr_last, the symbol counted in %0d of %0d steps", cycle,
+             STATUS_SWEEP, counted_both, steps);
+    $display("INFO cycle %0d: hresetn 0 to %0d cycles after a TONE_LONG beat, the bit kept in %0d of %0d steps", cycle,
+             STATUS_SWEEP, error_kept, steps);
+  endtask
+
+  // HRESETN WHILE THE CORE FETCHES
+  // Configuration A is written, then B during a core reset, and hresetn falls k cycles after the core
+  // reset rises, over one to three hclk edges. Both readies must rise within READY_LIMIT cycles of
+  // hresetn rising. The configuration that the core then holds is not checked, because the reset
+  // values make a 3,276-tone symbol. A 64-tone symbol after a fresh write of C must give C's LLRs.
+  task automatic check_hclk_reset_config();
+    int config_a [5];
+    int config_b [5];
+    int config_c [5];
+    logic [47:0] reference [2][64];
+    int first;
+    int length;
+    int number;
+    int waited;
+    int released;
+    real fell;
+    real low_ns;
+    logic [31:0] error;
+    config_a = '{97, 1, 32'h280, 4, 30};
+    config_b = '{64, 2, 32'h200, 6, 24};
+    config_c = '{64, 1, 32'h300, 5, 28};
+    cycle_limit = cycle + 450000;
+    load_case("small");
+    config_auto = 1'b0;
+    capture_on = 1'b1;
+
+    // B and C references
+    phase = "hresetn during the fetch, references";
+    number = 0;
+    for (int r = 0; r < 2; r++) begin
+      ahb_clear();
+      if (r == 0) add_config(config_b[0], config_b[1], config_b[2], config_b[3], config_b[4]);
+      else add_config(config_c[0], config_c[1], config_c[2], config_c[3], config_c[4]);
+      ahb_issue();
+      wait_config_idle();
+      built_clear();
+      built_add(0, 64, number);
+      built_add(1, 64, number);
+      wait_captured(1, "the reference symbol");
+      check_captured(0, number, "the reference symbol");
+      for (int b = 0; b < 64; b++) reference[r][b] = capture_words[b][47:0];
+      number = (number + 1) % 14;
+    end
+    if (reference[0] == reference[1]) stop_now("B and C give the same LLRs, so the steps show nothing");
+
+    for (int k = 0; k <= FETCH_SWEEP; k++) begin
+      phase = $sformatf("hresetn %0d cycles after a core reset with a write in it", k);
+      ahb_clear();
+      add_config(config_a[0], config_a[1], config_a[2], config_a[3], config_a[4]);
+      ahb_issue();
+      wait_config_idle();
+
+      // core reset with B written inside it
+      low_ns = 150.0 + 10.0 * (k % 6);
+      @(negedge clk_core);
+      #0.3;
+      rst_core_n = 1'b0;
+      fell = $realtime;
+      hclk_wait(8 + k % 8);
+      ahb_clear();
+      add_config(config_b[0], config_b[1], config_b[2], config_b[3], config_b[4]);
+      ahb_issue();
+      if ($realtime - fell > low_ns - 5.0) stop_now("the writes outlast the core reset");
+      #(fell + low_ns - $realtime);
+      rst_core_n = 1'b1;
+      released = cycle;
+
+      // hresetn, then both readies
+      while (cycle < released + k + 1) @(negedge clk_core);
+      hclk_reset_pulse(1 + k % 3);
+      waited = 0;
+      while (!tone_ready || !chest_ready) begin
+        @(negedge clk_core);
+        waited++;
+        if (waited > READY_LIMIT) begin
+          stop_now($sformatf("k = %0d: tone_ready %b and chest_ready %b, %0d cycles after hresetn rose", k, tone_ready,
+                             chest_ready, READY_LIMIT));
+        end
+      end
+
+      // fresh write of C, then a symbol on it
+      ahb_clear();
+      add_config(config_c[0], config_c[1], config_c[2], config_c[3], config_c[4]);
+      ahb_issue();
+      wait_config_idle();
+      built_clear();
+      built_add(0, 64, number);
+      built_add(1, 64, number);
+      wait_captured(1, $sformatf("k = %0d: the symbol after the write of C", k));
+      check_captured(0, number, "the symbol after the write of C");
+      captured_symbol(0, first, length);
+      for (int b = 0; b < 64; b++) begin
+        if (capture_words[first + b][47:0] !== reference[1][b]) begin
+          stop_now($sformatf("k = %0d: LLR beat %0d of the symbol after the write of C is %h, C's reference has %h", k,
+                             b, capture_words[first + b][47:0], reference[1][b]));
+        end
+      end
+      number = (number + 1) % 14;
+      hclk_wait(30);
+      register_read(ADDR_ERROR, error);
+      if (error !== '0) stop_now($sformatf("k = %0d: ERROR reads %h", k, error));
+    end
+    $display("INFO cycle %0d: hresetn 0 to %0d cycles after a core reset, both readies up and C's symbol right each time",
+             cycle, FETCH_SWEEP);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     power_up();
