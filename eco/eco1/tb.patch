--- a/tb/scilly_icic_tb.sv
+++ b/tb/scilly_icic_tb.sv
@@ -251,6 +251,13 @@
   bit llr_held = 1'b0;
   logic [52:0] llr_held_word = '0;
 
+  // ECO 1: the expected LLRs of a case whose rho_e release 1.1 clipped come from NAME_eco1/, which
+  // model/gen_cases.py writes in ECO 1's format; its inputs stay in the locked folder.
+  function automatic string llr_folder(input string name);
+    if (name == "workload" || name == "widths") return {"tests/cases/", name, "_eco1/"};
+    return {"tests/cases/", name, "/"};
+  endfunction
+
   // LOAD A CASE
   task automatic load_case(input string name);
     string folder;
@@ -276,7 +283,7 @@
     $readmemh({folder, "symbols.hex"}, symbol_words);
     $readmemh({folder, "tones.hex"}, tone_words);
     $readmemh({folder, "chest.hex"}, chest_words);
-    $readmemh({folder, "llr.hex"}, llr_words);
+    $readmemh({llr_folder(name), "llr.hex"}, llr_words);
 
     // every file holds exactly the counted tokens
     if (symbol_words[symbol_count*8-1] === '1 || (symbol_count < MAX_SYMBOLS && symbol_words[symbol_count*8] !== '1)) begin
@@ -289,7 +296,7 @@
       if (chest_words[i][103:101] != 3'b000) stop_now($sformatf("chest.hex of %s: token %0d unread or malformed", name, i));
     end
     for (int i = 0; i < llr_count; i++) begin
-      if (llr_words[i][55:53] != 3'b000) stop_now($sformatf("llr.hex of %s: token %0d unread or malformed", name, i));
+      if (llr_words[i][55:53] != 3'b000) stop_now($sformatf("%sllr.hex: token %0d unread or malformed", llr_folder(name), i));
     end
     if ((beat_count[0] < MAX_BEATS && tone_words[beat_count[0]] !== '1)
         || (beat_count[1] < MAX_BEATS && chest_words[beat_count[1]] !== '1)
@@ -344,8 +351,8 @@
         stop_now($sformatf("case %s: symbol entry %0d has LLRs but lacks a _first on a stream", name, e));
       end
     end
-    $display("INFO case %s: %0d symbols, %0d and %0d input beats, %0d LLR beats", name, symbol_count,
-             beat_count[0], beat_count[1], llr_count);
+    $display("INFO case %s: %0d symbols, %0d and %0d input beats, %0d LLR beats from %sllr.hex", name, symbol_count,
+             beat_count[0], beat_count[1], llr_count, llr_folder(name));
   endtask
 
   // Keeps the first symbols of a case only, to shorten a run.
@@ -1415,6 +1422,50 @@
     wait_delivered("all symbols");
   endtask
 
+  // ECO 1: two symbols whose rho_e reaches 1,024 on most tones, 256QAM and 64QAM at small LLR scales,
+  // so that the port LLRs show rho_e above release 1.1's limit.
+  task automatic run_strong();
+    cycle_limit = 100000;
+    phase = "strong tones";
+    load_case("strong");
+    start_case();
+    wait_delivered("all symbols");
+  endtask
+
+  // Starts a case whose symbols are shorter than a window. Each symbol's configuration is written
+  // only once every beat of the symbol before it has been taken. The automatic writer counts a stream
+  // held for 64 cycles as passed, and the padding of a short symbol's window holds both streams that
+  // long while the next symbol's first beat still waits in the input FIFO, before the snapshot.
+  task automatic start_short_symbols();
+    config_auto = 1'b0;
+    start_case(1'b1);
+    for (int e = 0; e < symbol_count; e++) begin
+      configure(e);
+      @(negedge clk_core);
+      for (int s = 0; s < 2; s++) begin
+        stream_stop[s] = beat_count[s];
+        for (int n = e + 1; n < symbol_count; n++) begin
+          if (entry_start[s][n] >= 0) begin
+            stream_stop[s] = entry_start[s][n];
+            break;
+          end
+        end
+      end
+      while (stream_next[0] < stream_stop[0] || stream_next[1] < stream_stop[1]) @(negedge clk_core);
+    end
+    config_auto = 1'b1;
+  endtask
+
+  // ECO 1: four 64-tone symbols with full-scale means and points beyond the constellation, whose
+  // internal LLRs reach 2^21 units and more, where only the widened rounding and saturation hold.
+  task automatic run_fullscale();
+    cycle_limit = 100000;
+    phase = "full-scale means";
+    load_case("fullscale");
+    start_short_symbols();
+    wait_delivered("all symbols");
+  endtask
+
   // A one-window symbol delivers tone 255 of its window. It runs twice after power-up, so that the
   // second copy is lane 1's first window, and twice again after a core reset at idle that follows a
   // 300-tone symbol, whose padded last window leaves other soft values in lane 1.
@@ -1458,6 +1509,8 @@
     else if (test_name == "stalls") run_stalls();
     else if (test_name == "carrier_widths") run_carrier_widths();
     else if (test_name == "lane_start") run_lane_start();
+    else if (test_name == "strong") run_strong();
+    else if (test_name == "fullscale") run_fullscale();
     else stop_now({"unknown run '", test_name, "'"});
     finish_run();
   end
