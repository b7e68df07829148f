// Testbench of the factor engine: replays a row stream and compares every store word with the model's.
`timescale 1ns / 1ps
module tb_factor;
  import icic_pkg::*;

  localparam int MAX_ROWS = 8192;
  localparam int ROW_BITS = 2 * B_W + P * 2 * A_W + A_W + TAG_W + 16;

  // ROW FIELDS
  // b lowest, then a_off, a_diag, the tag, and 4-bit fields for reset and first, and the gap in 8 bits.
  localparam int DIAG_AT = 2 * B_W + P * 2 * A_W;
  localparam int TAG_AT = DIAG_AT + A_W;
  localparam int RESET_AT = TAG_AT + TAG_W;
  localparam int FIRST_AT = RESET_AT + 4;
  localparam int GAP_AT = FIRST_AT + 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic row_valid = 1'b0;
  logic row_first = 1'b0;
  logic [TAG_W-1:0] row_tag = '0;
  logic [A_W-1:0] a_diag = '0;
  logic [P*2*A_W-1:0] a_off = '0;
  logic [2*B_W-1:0] b = '0;
  logic store_valid;
  logic [TAG_W-1:0] store_tag;
  logic [FACTOR_W-1:0] store_word;

  icic_factor dut (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_tag(row_tag),
    .a_diag(a_diag),
    .a_off(a_off),
    .b(b),
    .store_valid(store_valid),
    .store_tag(store_tag),
    .store_word(store_word)
  );

  always #5 clk = ~clk;

  logic [ROW_BITS-1:0] rows [MAX_ROWS];
  logic [TAG_W+FACTOR_W-1:0] expected [MAX_ROWS];
  logic [31:0] counts [5];
  int unsigned issued_at [1 << TAG_W];
  int unsigned cycle = 0;
  int checked = 0;
  int mismatches = 0;
  int late = 0;
  int extra = 0;
  int short_gaps = 0;
  int reset_stores = 0;
  bit reset_active = 1'b0;
  int latency_seen = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (row_valid) begin
      issued_at[row_tag] <= cycle;
    end
    if (store_valid) begin
      if (checked >= int'(counts[1])) begin
        extra++;
      end else begin
        if ({store_tag, store_word} !== expected[checked]) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("MISMATCH store %0d tag %h word %h, expected tag %h word %h", checked, store_tag, store_word,
                     expected[checked][TAG_W+FACTOR_W-1:FACTOR_W], expected[checked][FACTOR_W-1:0]);
          end
        end
        if (cycle - issued_at[store_tag] != counts[2]) begin
          late++;
        end
        latency_seen = cycle - issued_at[store_tag];
        checked++;
      end
    end
  end

  int unknown_valid = 0;

  // store_valid is control state and must be known from the first cycle after reset.
  always @(posedge clk) begin
    if (rst_n && store_valid !== 1'b0 && store_valid !== 1'b1) begin
      unknown_valid++;
    end
  end

  // A reset must never be followed by a store of a row issued before it.
  always @(posedge clk) begin
    if (!rst_n && reset_active && store_valid && cycle - issued_at[store_tag] > counts[2]) begin
      reset_stores++;
    end
  end

  initial begin
    logic [ROW_BITS-1:0] line;
    int gap;
    $readmemh("counts.hex", counts);
    // A missing or empty stream would compare nothing and pass.
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[1] == 0) begin
      $display("no row stream in counts.hex");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh("rows.hex", rows, 0, counts[0] - 1);
    $readmemh("expected.hex", expected, 0, counts[1] - 1);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < int'(counts[0]); i++) begin
      line = rows[i];
      gap = int'(line[GAP_AT +: 8]);
      if (gap < SLOT) begin
        short_gaps++;
      end
      for (int k = 1; k < gap; k++) begin
        @(negedge clk);
        row_valid = 1'b0;
        if (line[RESET_AT] && k == int'(counts[3])) begin
          rst_n = 1'b0;
          reset_active = 1'b1;
        end
        if (line[RESET_AT] && k == int'(counts[3] + counts[4])) begin
          rst_n = 1'b1;
        end
      end
      @(negedge clk);
      row_valid = 1'b1;
      row_first = line[FIRST_AT];
      row_tag = line[TAG_AT +: TAG_W];
      a_diag = line[DIAG_AT +: A_W];
      a_off = line[2*B_W +: P*2*A_W];
      b = line[0 +: 2*B_W];
    end
    @(negedge clk);
    row_valid = 1'b0;
    repeat (3 * int'(counts[2])) @(negedge clk);
    $display("rows %0d, store words %0d of %0d, mismatches %0d, wrong latency %0d, extra %0d, short gaps %0d, unknown valid %0d",
             counts[0], checked, counts[1], mismatches, late, extra, short_gaps, unknown_valid);
    $display("FIGURE factor_latency %0d", latency_seen);
    if (checked == int'(counts[1]) && mismatches == 0 && late == 0 && extra == 0 && short_gaps == 0 && reset_stores == 0
        && unknown_valid == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
