// Unit testbench of icic_gram against the rows of the bit-accurate model.
`timescale 1ns/1ps
module icic_gram_tb;
  import icic_pkg::*;

  localparam int GAP_W = 16;
  localparam int CONTROL_W = 8;
  localparam int FEED_W = 32 + 64 + COLUMN_W + NOISE_W + TAG_W + CONTROL_W + GAP_W;
  localparam int ROW_W = 2 * B_W + P * 2 * A_W + A_W + TAG_W + 4;
  localparam int MAX_FEEDS = 4096;
  localparam int MAX_ROWS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [NOISE_W-1:0] noise;
  logic feed_valid;
  logic feed_first;
  logic feed_pass;
  logic feed_down;
  logic feed_live;
  logic feed_emit;
  logic [TAG_W-1:0] feed_tag;
  logic [COLUMN_W-1:0] column;
  logic [63:0] tone;
  logic [31:0] soft_word;
  logic row_valid;
  logic row_first;
  logic [TAG_W-1:0] row_tag;
  logic [A_W-1:0] a_diag;
  logic [P*2*A_W-1:0] a_off;
  logic [2*B_W-1:0] b;

  logic [FEED_W-1:0] feeds [MAX_FEEDS];
  logic [ROW_W-1:0] rows [MAX_ROWS];
  logic [31:0] counts [2];

  icic_gram dut (
    .clk(clk),
    .rst_n(rst_n),
    .noise(noise),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_pass(feed_pass),
    .feed_down(feed_down),
    .feed_live(feed_live),
    .feed_emit(feed_emit),
    .feed_tag(feed_tag),
    .column(column),
    .tone(tone),
    .soft_word(soft_word),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_tag(row_tag),
    .a_diag(a_diag),
    .a_off(a_off),
    .b(b)
  );

  always #0.5 clk = ~clk;

  // CHECK ROWS
  int cycle = 0;
  int received = 0;
  int mismatches = 0;
  int latency = -1;
  int latency_errors = 0;
  int resets = 0;
  int emit_cycles [$];
  logic [ROW_W-1:0] actual;

  int unknown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && $isunknown(row_valid)) begin
      unknown++;
    end
    if (row_valid) begin
      actual = {4'(row_first), row_tag, a_diag, a_off, b};
      if (received >= counts[1]) begin
        mismatches++;
        $display("extra row %0d at cycle %0d: %h", received, cycle, actual);
      end else if (actual !== rows[received]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("row %0d mismatch at cycle %0d", received, cycle);
          $display("  expected %h", rows[received]);
          $display("  actual   %h", actual);
        end
      end
      if (emit_cycles.size() == 0) begin
        latency_errors++;
      end else begin
        if (latency < 0) begin
          latency = cycle - emit_cycles[0];
        end else if (cycle - emit_cycles[0] != latency) begin
          latency_errors++;
        end
        void'(emit_cycles.pop_front());
      end
      received++;
    end
  end

  // DRIVE FEEDS
  task automatic idle_inputs(input logic [FEED_W-1:0] record);
    // Idle cycles carry the last feed's data inverted, which the unit must ignore.
    feed_valid <= 1'b0;
    {feed_first, feed_pass, feed_down, feed_live, feed_emit} <= 5'b11111;
    feed_tag <= ~feed_tag;
    noise <= ~noise;
    column <= ~record[96 +: COLUMN_W];
    tone <= ~record[32 +: 64];
    soft_word <= ~record[0 +: 32];
  endtask

  initial begin
    string path;
    logic [FEED_W-1:0] record;
    logic [CONTROL_W-1:0] control;
    int gap;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors=DIR");
      $finish;
    end
    $readmemh({path, "/counts.hex"}, counts);
    $readmemh({path, "/feeds.hex"}, feeds, 0, counts[0] - 1);
    $readmemh({path, "/rows.hex"}, rows, 0, counts[1] - 1);

    feed_valid = 1'b0;
    feed_tag = '0;
    noise = '0;
    idle_inputs('0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int n = 0; n < counts[0]; n++) begin
      record = feeds[n];
      gap = int'(record[FEED_W-GAP_W +: GAP_W]);
      repeat (gap) @(negedge clk);
      control = record[FEED_W-GAP_W-CONTROL_W +: CONTROL_W];

      // A reset of two cycles, with the feed in the first cycle after it.
      if (control[5]) begin
        rst_n <= 1'b0;
        repeat (2) @(negedge clk);
        rst_n <= 1'b1;
        emit_cycles.delete();
        resets++;
      end

      feed_valid <= 1'b1;
      feed_first <= control[0];
      feed_pass <= control[1];
      feed_down <= control[2];
      feed_live <= control[3];
      feed_emit <= control[4];
      feed_tag <= record[96 + COLUMN_W + NOISE_W +: TAG_W];
      noise <= record[96 + COLUMN_W +: NOISE_W];
      column <= record[96 +: COLUMN_W];
      tone <= record[32 +: 64];
      soft_word <= record[0 +: 32];
      if (control[6]) begin
        emit_cycles.push_back(cycle);
      end
      @(negedge clk);
      idle_inputs(record);
    end

    repeat (40) @(negedge clk);
    $display("rows: %0d expected, %0d received, %0d mismatched, %0d resets", counts[1], received, mismatches, resets);
    $display("latency: %0d cycles from the emitting feed to row_valid, %0d deviations", latency, latency_errors);
    $display("unknown: row_valid unknown in %0d cycles out of reset", unknown);
    if (mismatches == 0 && received == counts[1] && latency_errors == 0 && unknown == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
