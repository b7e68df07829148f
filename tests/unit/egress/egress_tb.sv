// Testbench of the LLR egress: two lanes on the grant, random back-pressure and a core reset.
module egress_tb;
  import icic_pkg::*;

  localparam int WORD_W = 160;
  localparam int COUNT_MAX = 2048;
  localparam int RESULT_LATENCY = 32;             // emit_issue to result_valid in a lane
  localparam int TIMEOUT = 200000;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      rst_async_n;
  logic [1:0]                grant;
  logic [1:0]                emit_issue;
  logic [1:0]                emit_issue_last;
  logic [1:0]                result_valid;
  logic [1:0][8*LLR_W-1:0]   result_llr;
  logic [1:0]                result_last;
  logic [1:0][SYMBOL_W-1:0]  result_symbol;
  logic [1:0][7:0]           result_scale;
  logic                      symbol_done;
  logic                      llr_valid;
  logic [47:0]               llr_data;
  logic                      llr_last;
  logic [SYMBOL_W-1:0]       llr_symbol;
  logic                      llr_ready;

  logic [WORD_W-1:0]         vectors [COUNT_MAX];
  int                        count;
  int                        file;
  string                     path;
  int                        errors = 0;
  int                        cycle = 0;

  // Windows of the running phase: first result and last result
  int                        window_first [$];
  int                        window_end [$];
  int                        phase = 0;
  logic                      running = 1'b0;

  // Lane state
  int                        lane_window [2];
  int                        lane_result [2];
  int                        lane_wait [2];
  int                        due_cycle [2][$];
  int                        due_index [2][$];
  int                        hold_left [2] = '{0, 0};
  int                        issued = 0;

  // Scoreboard
  int                        taken = 0;
  int                        taken_total = 0;
  int                        lasts_taken = 0;
  int                        symbols_done = 0;
  logic                      last_taken_before = 1'b0;
  logic                      holding = 1'b0;
  logic [52:0]               held_beat;
  int                        stalls = 0;
  logic                      reset_seen = 1'b0;

  always #5 clk = ~clk;

  icic_llr_egress u_dut (
    .clk(clk), .rst_n(rst_n), .rst_async_n(rst_async_n), .scan_en(1'b0), .grant(grant),
    .emit_issue(emit_issue), .emit_issue_last(emit_issue_last), .result_valid(result_valid),
    .result_llr(result_llr), .result_last(result_last), .result_symbol(result_symbol),
    .result_scale(result_scale), .symbol_done(symbol_done), .llr_valid(llr_valid), .llr_data(llr_data),
    .llr_last(llr_last), .llr_symbol(llr_symbol), .llr_ready(llr_ready)
  );

  function automatic int first_of_phase(input int which);
    for (int index = 0; index < count; index++) begin
      if (int'(vectors[index][110]) == which) begin
        return index;
      end
    end
    return count;
  endfunction

  task automatic load_phase(input int which);
    window_first.delete();
    window_end.delete();
    for (int index = first_of_phase(which); index < count && int'(vectors[index][110]) == which; index++) begin
      if (window_first.size() == window_end.size()) begin
        window_first.push_back(index);
      end
      if (vectors[index][109]) begin
        window_end.push_back(index);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_window[lane] = lane;
      lane_result[lane] = lane < window_first.size() ? window_first[lane] : 0;
      lane_wait[lane] = 0;
      due_cycle[lane].delete();
      due_index[lane].delete();
      hold_left[lane] = 0;
    end
    issued = first_of_phase(which);
    taken = first_of_phase(which);
  endtask

  // LANES AND BACK-PRESSURE
  // Driven on the falling edge from the grant that the rising edge left. A lane holds LLRs 2j and
  // 2j + 1 for 6 - j cycles after result_valid and the rest of the result for 3, as the
  // soft-symbol unit does, and then drives x.
  always @(negedge clk) begin
    emit_issue = 2'b00;
    emit_issue_last = 2'b00;
    result_valid = 2'b00;
    for (int lane = 0; lane < 2; lane++) begin
      if (running && lane_window[lane] < window_first.size() && lane_wait[lane] == 0 && grant[lane]
          && $urandom_range(0, 3) != 0) begin
        emit_issue[lane] = 1'b1;
        emit_issue_last[lane] = lane_result[lane] == window_end[lane_window[lane]];
      end
      if (due_cycle[lane].size() != 0 && due_cycle[lane][0] == cycle) begin
        logic [WORD_W-1:0] word;
        word = vectors[due_index[lane][0]];
        result_valid[lane] = 1'b1;
        result_llr[lane] = word[95:0];
        result_scale[lane] = word[103:96];
        result_last[lane] = word[104];
        result_symbol[lane] = word[108:105];
        hold_left[lane] = SLOT - 1;
        void'(due_cycle[lane].pop_front());
        void'(due_index[lane].pop_front());
      end else if (hold_left[lane] > 0) begin
        hold_left[lane]--;
        for (int j = 0; j < 4; j++) begin
          if (hold_left[lane] < j) begin
            result_llr[lane][2*j*LLR_W +: 2*LLR_W] = 'x;
          end
        end
        if (hold_left[lane] < 3) begin
          result_scale[lane] = 'x;
          result_last[lane] = 'x;
          result_symbol[lane] = 'x;
        end
      end else begin
        result_llr[lane] = 'x;
        result_scale[lane] = 'x;
        result_last[lane] = 'x;
        result_symbol[lane] = 'x;
      end
    end
    case ((cycle / 150) % 4)
      0: llr_ready = 1'b1;
      1: llr_ready = $urandom_range(0, 1) == 1;
      2: llr_ready = $urandom_range(0, 9) == 0;
      default: llr_ready = ((cycle / 20) % 2) == 1;
    endcase
  end

  // MONITOR AND SCOREBOARD
  always @(posedge clk) begin
    if (grant == 2'b11) begin
      $display("FAIL cycle %0d: both lanes granted", cycle);
      errors++;
    end
    if (reset_seen && grant != 2'b00) begin
      $display("FAIL cycle %0d: grant during reset", cycle);
      errors++;
    end
    reset_seen = !rst_n || !rst_async_n;
    for (int lane = 0; lane < 2; lane++) begin
      if (running && emit_issue[lane]) begin
        int window;
        window = lane_window[lane];
        if (lane_result[lane] == window_first[window] && issued != window_first[window]) begin
          $display("FAIL cycle %0d: window %0d of lane %0d started before window %0d ended", cycle,
                   window, lane, window - 1);
          errors++;
        end
        due_cycle[lane].push_back(cycle + RESULT_LATENCY);
        due_index[lane].push_back(lane_result[lane]);
        issued = lane_result[lane] + 1;
        lane_wait[lane] = SLOT - 1 + $urandom_range(0, 2);
        if (lane_result[lane] == window_end[window]) begin
          lane_window[lane] = window + 2;
          lane_result[lane] = window + 2 < window_first.size() ? window_first[window + 2] : 0;
        end else begin
          lane_result[lane]++;
        end
      end else if (lane_wait[lane] > 0) begin
        lane_wait[lane]--;
      end
    end

    if (rst_n && rst_async_n) begin
      if (symbol_done !== last_taken_before) begin
        $display("FAIL cycle %0d: symbol_done %0b after a last beat %0b", cycle, symbol_done, last_taken_before);
        errors++;
      end
      symbols_done += symbol_done;
      if (holding && (!llr_valid || {llr_symbol, llr_last, llr_data} !== held_beat)) begin
        $display("FAIL cycle %0d: a held beat changed or was withdrawn", cycle);
        errors++;
      end
      last_taken_before = 1'b0;
      holding = llr_valid && !llr_ready;
      held_beat = {llr_symbol, llr_last, llr_data};
      stalls += holding;
      if (llr_valid && llr_ready) begin
        logic [WORD_W-1:0] word;
        if (!running || taken >= count || int'(vectors[taken][110]) != phase) begin
          $display("FAIL cycle %0d: a beat with none expected", cycle);
          errors++;
        end else begin
          word = vectors[taken];
          if (llr_data !== word[158:111] || llr_last !== word[104] || llr_symbol !== word[108:105]) begin
            if (errors < 10) begin
              $display("FAIL cycle %0d: result %0d got %h last %0b symbol %0d, want %h last %0b symbol %0d",
                       cycle, taken, llr_data, llr_last, llr_symbol, word[158:111], word[104], word[108:105]);
            end
            errors++;
          end
        end
        taken++;
        taken_total++;
        lasts_taken += llr_last;
        last_taken_before = llr_last;
      end
    end
    cycle++;
  end

  // WATCHDOG
  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("FAIL: time-out after %0d cycles, %0d beats taken, %0d results issued", TIMEOUT, taken_total, issued);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    count = 0;
    while (count < COUNT_MAX && $fscanf(file, "%h\n", vectors[count]) == 1) begin
      count++;
    end
    $fclose(file);

    rst_n = 1'b0;
    rst_async_n = 1'b0;
    repeat (4) @(posedge clk);
    load_phase(0);
    rst_n = 1'b1;
    rst_async_n = 1'b1;
    running = 1'b1;

    // Core reset in mid-traffic, asserted between clock edges.
    wait (taken_total >= 30 && llr_valid);
    @(posedge clk);
    #2;
    rst_async_n = 1'b0;
    rst_n = 1'b0;
    running = 1'b0;
    #1;
    if (llr_valid !== 1'b0) begin
      $display("FAIL: llr_valid still high within the cycle of the reset");
      errors++;
    end
    repeat (3) @(posedge clk);
    phase = 1;
    load_phase(1);
    running = 1'b1;
    #1;
    rst_n = 1'b1;
    rst_async_n = 1'b1;
    @(posedge clk);
    #1;
    if (grant !== 2'b01) begin
      $display("FAIL: lane 0 not granted in the first cycle after the reset, grant %b", grant);
      errors++;
    end

    wait (taken >= count);
    repeat (30) @(posedge clk);
    if (taken != count) begin
      $display("FAIL: %0d of %0d results of the second phase came out", taken - first_of_phase(1),
               count - first_of_phase(1));
      errors++;
    end
    if (symbols_done != lasts_taken) begin
      $display("FAIL: %0d symbol_done pulses for %0d last beats", symbols_done, lasts_taken);
      errors++;
    end
    $display("egress: %0d beats taken, %0d stalled cycles, %0d symbols, %0d errors", taken_total, stalls,
             lasts_taken, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
