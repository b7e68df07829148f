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
@@ -1496,6 +1506,184 @@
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
+  function automatic void built_add(input int s, input int tones, input int number);
+    for (int t = 0; t < tones; t++) begin
+      int i;
+      int source;
+      i = built_end[s] + t;
+      source = entry_start[s][0] + t;
+      if (s == 0) begin
+        tone_words[i] = {3'b000, t == 0, 4'(number), tone_words[source][63:0]};
+      end else begin
+        chest_words[i] = {3'b000, t == 0, 4'(number), chest_words[source][95:0]};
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
+  task automatic run_core_reset_status();
+    int symbols;
+    int count;
+    int moved;
+    int number;
+    logic [47:0] reference [64];
+    logic [31:0] error;
+    cycle_limit = 250000;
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
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     power_up();
@@ -1508,6 +1696,7 @@
     else if (test_name == "backpressure") run_backpressure();
     else if (test_name == "stalls") run_stalls();
     else if (test_name == "carrier_widths") run_carrier_widths();
+    else if (test_name == "core_reset_status") run_core_reset_status();
     else if (test_name == "lane_start") run_lane_start();
     else if (test_name == "strong") run_strong();
     else if (test_name == "fullscale") run_fullscale();
