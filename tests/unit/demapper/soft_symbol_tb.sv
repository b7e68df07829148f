// Testbench of the soft-symbol unit: pass 1 soft store words and pass 2 LLRs against the model.
module soft_symbol_tb;
  import icic_pkg::*;

  localparam int WORD_W = 164;
  localparam int COUNT_MAX = 8192;
  localparam int SOFT_LATENCY = 28;              // in_valid to soft_we
  localparam int RESULT_LATENCY = 10;            // deliver_valid to result_valid

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [TAG_W-1:0]     in_tag;
  logic [1:0]           in_modulation;
  logic [VC_W-1:0]      in_var_floor;
  logic [2*XE_W-1:0]    late_xe;
  logic [PE_W-1:0]      late_rho;
  logic                 deliver_valid;
  logic                 deliver_last;
  logic [SYMBOL_W-1:0]  deliver_symbol;
  logic [9:0]           deliver_config;
  logic                 soft_we;
  logic [7:0]           soft_addr;
  logic [31:0]          soft_wdata;
  logic                 result_valid;
  logic [8*LLR_W-1:0]   result_llr;
  logic                 result_last;
  logic [SYMBOL_W-1:0]  result_symbol;
  logic [7:0]           result_scale;
  logic                 busy;

  logic [WORD_W-1:0]    vectors [COUNT_MAX];
  int                   count;
  int                   errors = 0;
  int                   file;
  string                path;
  int                   cycle = 0;
  int                   issued_at [COUNT_MAX];
  int                   pass1 [$];
  int                   pass2 [$];
  int                   written = 0;
  int                   delivered = 0;
  int                   held_for = -1;
  logic [8*LLR_W+13-1:0] held;

  always #5 clk = ~clk;

  icic_soft_symbol u_dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_tag(in_tag),
    .in_modulation(in_modulation), .in_var_floor(in_var_floor), .late_xe(late_xe), .late_rho(late_rho),
    .deliver_valid(deliver_valid), .deliver_last(deliver_last), .deliver_symbol(deliver_symbol),
    .deliver_config(deliver_config), .soft_we(soft_we), .soft_addr(soft_addr), .soft_wdata(soft_wdata),
    .result_valid(result_valid), .result_llr(result_llr), .result_last(result_last),
    .result_symbol(result_symbol), .result_scale(result_scale), .busy(busy)
  );

  // CHECK
  // Writes and results come back in input order. LLRs 2j and 2j + 1 of a result must also stay
  // for 6 - j cycles after result_valid, and the rest of the result for 3.
  always @(posedge clk) begin
    if (rst_n && held_for > 0) begin
      int after;
      after = SLOT - held_for;
      if (after <= 3 && {result_last, result_symbol, result_scale} !== held[12:0]) begin
        $display("FAIL cycle %0d: pass 2 side information changed %0d cycles after result_valid", cycle, after);
        errors++;
      end
      for (int j = 0; j < 4; j++) begin
        if (after <= 6 - j && result_llr[2*j*LLR_W +: 2*LLR_W] !== held[13 + 2*j*LLR_W +: 2*LLR_W]) begin
          $display("FAIL cycle %0d: pass 2 LLRs of bit %0d changed %0d cycles after result_valid", cycle, j, after);
          errors++;
        end
      end
      held_for--;
    end
    if (rst_n && soft_we) begin
      int index;
      logic [31:0] want;
      if (pass1.size() == 0) begin
        $display("FAIL cycle %0d: a soft store write with no pass 1 result in flight", cycle);
        errors++;
      end else begin
        index = pass1.pop_front();
        want = vectors[index][66 +: 32];
        if (soft_addr != 8'(index)) begin
          $display("FAIL vector %0d: address %0d", index, soft_addr);
          errors++;
        end
        if (soft_wdata !== want) begin
          if (errors < 10) begin
            $display("FAIL vector %0d: soft word %h want %h", index, soft_wdata, want);
          end
          errors++;
        end
        if (cycle - issued_at[index] != SOFT_LATENCY) begin
          $display("FAIL vector %0d: written after %0d cycles", index, cycle - issued_at[index]);
          errors++;
        end
        written++;
      end
    end
    if (rst_n && result_valid) begin
      int index;
      logic [WORD_W-1:0] word;
      if (pass2.size() == 0) begin
        $display("FAIL cycle %0d: a pass 2 result with none in flight", cycle);
        errors++;
      end else begin
        index = pass2.pop_front();
        word = vectors[index];
        if (result_llr !== word[66 +: 8*LLR_W] || result_scale !== word[10:3]
            || {result_last, result_symbol} !== word[63:59]) begin
          if (errors < 10) begin
            $display("FAIL vector %0d: LLRs %h scale %h side %b, want %h %h %b", index, result_llr,
                     result_scale, {result_last, result_symbol}, word[66 +: 8*LLR_W], word[10:3], word[63:59]);
          end
          errors++;
        end
        if (cycle - issued_at[index] != RESULT_LATENCY) begin
          $display("FAIL vector %0d: result after %0d cycles", index, cycle - issued_at[index]);
          errors++;
        end
        delivered++;
        held_for = SLOT - 1;
        held = {result_llr, result_last, result_symbol, result_scale};
      end
    end
    // busy must hold from the cycle after in_valid or deliver_valid, when the lane's own gate
    // enable ends, up to the write or the result.
    if (rst_n && busy !== 1'b1 && ((pass1.size() != 0 && issued_at[pass1[0]] < cycle)
                                   || (pass2.size() != 0 && issued_at[pass2[0]] < cycle))) begin
      $display("FAIL cycle %0d: busy low with results in flight", cycle);
      errors++;
    end
    cycle++;
  end

  // STIMULUS
  // A pass 1 result gives its tag with in_valid and its value in the next cycle, and a pass 2
  // result gives everything with deliver_valid, so the demapper's inputs stay whole slots apart.
  // Every input is unknown outside its cycle.
  task automatic drive_idle();
    in_valid = 1'b0;
    deliver_valid = 1'b0;
    late_xe = 'x;
    late_rho = 'x;
    in_tag = 'x;
    deliver_last = 'x;
    deliver_symbol = 'x;
    deliver_config = 'x;
  endtask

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
    drive_idle();
    in_modulation = 'x;
    in_var_floor = 'x;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      logic [WORD_W-1:0] word;
      word = vectors[index];
      if (!word[0]) begin
        // Pass 1: the settings stay for the sweep and the result until the next one.
        in_valid = 1'b1;
        in_tag = TAG_W'(index);
        in_modulation = word[2:1];
        in_var_floor = word[10:3];
        issued_at[index] = cycle;
        pass1.push_back(index);
        @(posedge clk);
        #1;
        in_valid = 1'b0;
        in_tag = 'x;
        late_xe = word[11 +: 2*XE_W];
        late_rho = word[43 +: PE_W];
        @(posedge clk);
        #1;
        drive_idle();
        repeat (SLOT - 2) @(posedge clk);
      end else begin
        // Pass 2: taken in this cycle only, a cycle after a pass 1 result would have been.
        @(posedge clk);
        #1;
        deliver_valid = 1'b1;
        deliver_config = {word[10:3], word[2:1]};
        {deliver_last, deliver_symbol} = word[63:59];
        late_xe = word[11 +: 2*XE_W];
        late_rho = word[43 +: PE_W];
        issued_at[index] = cycle;
        pass2.push_back(index);
        @(posedge clk);
        #1;
        drive_idle();
        repeat (SLOT - 2) @(posedge clk);
      end
      #1;
      repeat (SLOT * int'(word[65:64])) @(posedge clk);
      #1;
    end
    repeat (SOFT_LATENCY + 4) @(posedge clk);
    if (count == 0 || pass1.size() != 0 || pass2.size() != 0 || written + delivered != count) begin
      $display("FAIL %0d writes and %0d results for %0d vectors", written, delivered, count);
      errors++;
    end
    $display("soft symbol: %0d soft words, %0d pass 2 results, %0d errors", written, delivered, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
