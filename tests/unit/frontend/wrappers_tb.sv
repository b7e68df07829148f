// Testbench of the memory wrappers, the clock gate and the reset synchronizer.
module wrappers_tb;

  logic         clk = 1'b0;
  logic         scan_en;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [63:0]  wdata;
  logic [63:0]  rdata;
  logic [127:0] rdata_wide;
  logic [31:0]  rdata_narrow;
  logic         gate_enable;
  logic         test_enable;
  logic         gclk;
  logic         rst_in_n;
  logic         test_mode;
  logic         rst_out_n;
  int           errors = 0;
  int           gclk_edges = 0;

  always #5 clk = ~clk;

  icic_sram_256x64 u_sram64 (
    .clk(clk), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata)
  );

  icic_sram_256x128 u_sram128 (
    .clk(clk), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata({~wdata, wdata}), .rdata(rdata_wide)
  );

  icic_sram_256x32 u_sram32 (
    .clk(clk), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata_narrow)
  );

  icic_clock_gate u_gate (
    .clk(clk), .enable(gate_enable), .test_enable(test_enable), .gclk(gclk)
  );

  icic_reset_sync u_reset (
    .clk(clk), .rst_in_n(rst_in_n), .test_mode(test_mode), .rst_out_n(rst_out_n)
  );

  always @(posedge gclk) gclk_edges++;

  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #1;
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  bit bad = 1'b0;

  function automatic logic [63:0] pattern(input int index);
    return {32'(index) * 32'h9E3779B9, ~(32'(index) * 32'h85EBCA6B)};
  endfunction

  initial begin
    scan_en = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    gate_enable = 1'b0;
    test_enable = 1'b0;
    rst_in_n = 1'b0;
    test_mode = 1'b0;
    bad = $test$plusargs("bad");
    @(posedge clk);
    #1;

    // WRITE THEN READ, OVERWRITING
    for (int i = 0; i < 256; i++) access(1'b1, 8'(i), '1);
    for (int i = 0; i < 256; i++) access(1'b1, 8'(i), pattern(i));
    for (int i = 0; i < 256; i++) begin
      access(1'b0, 8'(i), '0);
      if (i > 0) check("one cycle after the read", rdata, pattern(i - 1));
      @(posedge clk);
      #1;
      check("x64 read", rdata, pattern(i));
      check("x128 read", rdata_wide, {~pattern(i), pattern(i)});
      check("x32 read", rdata_narrow, {32'h0, pattern(i)[31:0]});
    end

    // DATA HELD ACROSS WRITES AND IDLE CYCLES
    access(1'b0, 8'd7, '0);
    @(posedge clk);
    access(1'b1, 8'd7, 64'h1234);
    repeat (3) @(posedge clk);
    #1;
    check("held after a write", rdata, pattern(7));
    access(1'b0, 8'd7, '0);
    @(posedge clk);
    #1;
    check("written word", rdata, bad ? 64'h1235 : 64'h1234);

    // SCAN GATING
    scan_en = 1'b1;
    access(1'b1, 8'd9, 64'hDEAD);
    scan_en = 1'b0;
    access(1'b0, 8'd9, '0);
    @(posedge clk);
    #1;
    check("write blocked by scan_en", rdata, pattern(9));

    // CLOCK GATE
    gclk_edges = 0;
    repeat (4) @(posedge clk);
    check("closed gate", 64'(gclk_edges), 0);
    @(negedge clk);
    gate_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check("open gate", 64'(gclk_edges), 4);
    @(negedge clk);
    gate_enable = 1'b0;
    test_enable = 1'b1;
    gclk_edges = 0;
    repeat (3) @(posedge clk);
    #1;
    check("test enable", 64'(gclk_edges), 3);

    // RESET SYNCHRONIZER
    check("reset held", 64'(rst_out_n), 0);
    @(negedge clk);
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    check("one edge after release", 64'(rst_out_n), 0);
    @(posedge clk);
    #1;
    check("two edges after release", 64'(rst_out_n), 1);
    #2;
    rst_in_n = 1'b0;
    #1;
    check("asynchronous assertion", 64'(rst_out_n), 0);
    test_mode = 1'b1;
    #1;
    rst_in_n = 1'b1;
    #1;
    check("test mode bypass", 64'(rst_out_n), 1);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
