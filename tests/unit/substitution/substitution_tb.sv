// Testbench of the substitution against the model's extrinsic values, sweep after sweep.
module substitution_tb;
  import icic_pkg::*;

  localparam int WORD_W = 50 + FACTOR_W + 2 * XE_W + PE_W;
  localparam int COUNT_MAX = 16384;
  localparam int LATENCY = P + 17;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [NOISE_W-1:0]    noise;
  logic                  feed_valid;
  logic                  feed_first;
  logic                  feed_pass;
  logic [TAG_W-1:0]      feed_tag;
  logic [FACTOR_W-1:0]   store_word;
  logic [31:0]           prior;
  logic                  out_valid;
  logic                  out_pass;
  logic [TAG_W-1:0]      out_tag;
  logic [2*XE_W-1:0]     xe;
  logic [PE_W-1:0]       rho_e;

  logic [WORD_W-1:0]     vectors [COUNT_MAX];
  int                    count;
  int                    file;
  string                 path;
  int                    errors = 0;
  int                    checked = 0;
  int                    cycle = 0;
  int                    issued_at [COUNT_MAX];

  always #5 clk = ~clk;

  icic_substitution u_dut (
    .clk(clk), .rst_n(rst_n), .noise(noise), .feed_valid(feed_valid), .feed_first(feed_first),
    .feed_pass(feed_pass), .feed_tag(feed_tag), .store_word(store_word), .soft_word(prior), .out_valid(out_valid),
    .out_pass(out_pass), .out_tag(out_tag), .xe(xe), .rho_e(rho_e)
  );

  // CHECK
  always @(posedge clk) begin
    if (feed_valid) begin
      issued_at[feed_tag] = cycle;
    end
    if (rst_n && out_valid) begin
      logic [2*XE_W+PE_W-1:0] want;
      want = vectors[checked][WORD_W-1 -: 2*XE_W+PE_W];
      if (out_tag != TAG_W'(checked) || out_pass != vectors[checked][1]) begin
        $display("FAIL order: tag %0d pass %0b, expected %0d", out_tag, out_pass, checked);
        errors++;
      end
      if ({rho_e, xe} !== want) begin
        if (errors < 10) begin
          $display("FAIL step %0d: got xe %h rho %h, want xe %h rho %h", checked, xe, rho_e,
                   want[2*XE_W-1:0], want[2*XE_W +: PE_W]);
        end
        errors++;
      end
      if (cycle - issued_at[checked] != LATENCY) begin
        $display("FAIL latency of step %0d: %0d cycles", checked, cycle - issued_at[checked]);
        errors++;
      end
      checked++;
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
    feed_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      feed_valid = 1'b1;
      feed_first = vectors[index][0];
      feed_pass = vectors[index][1];
      noise = vectors[index][17:2];
      prior = vectors[index][49:18];
      store_word = vectors[index][50 +: FACTOR_W];
      feed_tag = TAG_W'(index);
      @(posedge clk);
      #1;
      feed_valid = 1'b0;
      feed_first = 'x;
      feed_pass = 'x;
      prior = 'x;
      store_word = 'x;
      // Mostly the shortest spacing, some steps up to four cycles later, and now and then a
      // long pause inside a sweep, as when the egress holds a lane.
      repeat (SLOT - 1 + (index % 9 == 4 ? index % 5 : 0) + (index % 97 == 50 ? 40 : 0)) @(posedge clk);
      #1;
    end
    repeat (LATENCY + 4) @(posedge clk);
    if (count == 0 || checked != count) begin
      $display("FAIL %0d of %0d steps came out", checked, count);
      errors++;
    end
    $display("substitution: %0d steps, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
