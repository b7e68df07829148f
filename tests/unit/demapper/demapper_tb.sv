// Testbench of the demapper against the model's LLRs.
module demapper_tb;
  import icic_pkg::*;

  localparam int WORD_W = 2 + 2 * XE_W + PE_W + 8 * LLR_W;
  localparam int COUNT_MAX = 8192;
  localparam int LATENCY = 10;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [1:0]           in_modulation;
  logic [2*XE_W-1:0]    in_xe;
  logic [PE_W-1:0]      in_rho;
  logic [TAG_W-1:0]     in_tag;
  logic                 out_valid;
  logic [8*LLR_W-1:0]   out_llr;
  logic [TAG_W-1:0]     out_tag;
  logic                 busy;
  logic [8*LLR_W-1:0]   held_llr;
  logic [TAG_W-1:0]     held_tag;
  logic                 holding = 1'b0;
  int                   held_cycles;

  logic [WORD_W-1:0]    vectors [COUNT_MAX];
  int                   count;
  int                   errors = 0;
  int                   checked = 0;
  int                   issued_at [COUNT_MAX];
  int                   cycle = 0;
  string                path;
  int                   file;

  always #5 clk = ~clk;


  icic_demapper u_dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_modulation(in_modulation),
    .in_xe(in_xe), .in_rho(in_rho), .in_tag(in_tag), .out_valid(out_valid), .out_llr(out_llr),
    .out_tag(out_tag), .busy(busy), .share_load(2'b00), .share_a('0), .share_b('0), .share_product()
  );

  // CHECK
  // The LLRs of bit j must also stay on out_llr for 6 - j cycles after out_valid, and the tag
  // for 3.
  always @(posedge clk) begin
    if (in_valid) begin
      issued_at[in_tag] = cycle;
    end
    if (rst_n && holding && !out_valid) begin
      held_cycles++;
      for (int j = 0; j < 4; j++) begin
        if (held_cycles <= 6 - j && out_llr[2*j*LLR_W +: 2*LLR_W] !== held_llr[2*j*LLR_W +: 2*LLR_W]) begin
          $display("FAIL cycle %0d: bit %0d of vector %0d changed %0d cycles after out_valid", cycle, j,
                   held_tag, held_cycles);
          errors++;
          holding = 1'b0;
        end
      end
      if (held_cycles <= 3 && out_tag !== held_tag) begin
        $display("FAIL cycle %0d: tag of vector %0d changed %0d cycles after out_valid", cycle, held_tag,
                 held_cycles);
        errors++;
        holding = 1'b0;
      end
    end
    if (rst_n && busy !== 1'b1 && checked < count && issued_at[checked] >= 0
        && cycle > issued_at[checked] && cycle - issued_at[checked] <= LATENCY) begin
      $display("FAIL cycle %0d: busy low with vector %0d inside", cycle, checked);
      errors++;
    end
    if (rst_n && out_valid) begin
      logic [8*LLR_W-1:0] want;
      want = vectors[out_tag][WORD_W-1 -: 8*LLR_W];
      if (out_tag != TAG_W'(checked)) begin
        $display("FAIL order: got tag %0d, expected %0d", out_tag, checked);
        errors++;
      end
      if (out_llr !== want) begin
        if (errors < 10) begin
          $display("FAIL vector %0d: got %h want %h", out_tag, out_llr, want);
        end
        errors++;
      end
      if (cycle - issued_at[out_tag] != LATENCY) begin
        $display("FAIL latency of vector %0d: %0d cycles", out_tag, cycle - issued_at[out_tag]);
        errors++;
      end
      checked++;
      holding = 1'b1;
      held_cycles = 0;
      held_llr = out_llr;
      held_tag = out_tag;
    end
    cycle++;
  end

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
    for (int index = 0; index < COUNT_MAX; index++) begin
      issued_at[index] = -1;
    end
    in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      in_valid = 1'b1;
      in_modulation = vectors[index][1:0];
      in_xe = vectors[index][2 +: 2*XE_W];
      in_rho = vectors[index][2 + 2*XE_W +: PE_W];
      in_tag = TAG_W'(index);
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_modulation = 'x;
      in_xe = 'x;
      in_rho = 'x;
      // Mostly back to back, with some longer gaps that need not be whole slots.
      repeat (SLOT - 1 + (index % 7 == 3 ? index % 5 : 0)) @(posedge clk);
      #1;
    end
    repeat (LATENCY + 4) @(posedge clk);
    if (count == 0 || checked != count) begin
      $display("FAIL %0d of %0d vectors came out", checked, count);
      errors++;
    end
    $display("demapper: %0d vectors, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
