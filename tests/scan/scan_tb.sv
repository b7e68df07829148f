`timescale 1ns/1ps

// Scan shift bench of the laid-out top: a pseudo-random stream through every chain at once.
module scilly_icic_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;               // bits checked past the longest chain

  // CLOCKS
  // Both clocks run in phase at the shift period. Inputs change and outputs are sampled on the
  // falling edge, half a period away from every capture.
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  always #5 clk_core = ~clk_core;
  always #5 hclk = ~hclk;

  // DESIGN PORTS
  logic                rst_core_n;
  logic                hresetn;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  wire                 tone_ready;
  wire                 chest_ready;
  wire                 llr_valid;
  wire  [47:0]         llr_data;
  wire                 llr_last;
  wire  [3:0]          llr_symbol;
  wire                 hreadyout;
  wire                 hresp;
  wire  [31:0]         hrdata;
  wire                 irq;

  scilly_icic dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(1'b0),
    .tone_data(64'd0),
    .tone_first(1'b0),
    .tone_symbol(4'd0),
    .tone_ready(tone_ready),
    .chest_valid(1'b0),
    .chest_data(96'd0),
    .chest_first(1'b0),
    .chest_symbol(4'd0),
    .chest_ready(chest_ready),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_symbol(llr_symbol),
    .llr_ready(1'b0),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // CHAINS FROM THE TRACE
  int    length [CHAINS];
  int    parity [CHAINS];
  string clock [CHAINS];
  int    cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_parity_%0d=%%d", chain), parity[chain])
          || !$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), clock[chain])) begin
        $display("BENCH FAIL  no length, parity or clock given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1) begin
        $display("BENCH FAIL  chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] + EXTRA_BITS > cycles) begin
        cycles = length[chain] + EXTRA_BITS;
      end
    end
  end

  // PATTERN
  // One 32-bit Galois LFSR a chain, each from its own seed.
  logic [CHAINS-1:0] pattern [];

  task automatic make_pattern();
    logic [31:0] state [CHAINS];
    pattern = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = state[chain][0];
        state[chain] = (state[chain] >> 1) ^ (state[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // SHIFT
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int failed;
    logic expected;

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #1;
    make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Both resets are pulsed with the pins driving them directly, as test mode sets it up, and held
    // inactive through the shift.
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(negedge clk_core);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[cycle - length[chain]][chain] ^ parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    // RESULTS
    failed = 0;
    $display("chain  clock     length  parity  result  checked  wrong  first wrong cycle");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= EXTRA_BITS) begin
        $display("%5d  %8s  %6d  %6d  PASS    %7d  %5d  -", chain, clock[chain], length[chain], parity[chain],
                 checked[chain], wrong[chain]);
      end else begin
        failed++;
        $display("%5d  %8s  %6d  %6d  FAIL    %7d  %5d  %0d (expected %b, saw %b)", chain, clock[chain],
                 length[chain], parity[chain], checked[chain], wrong[chain], first_wrong[chain],
                 first_expected[chain], first_seen[chain]);
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS  %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("BENCH FAIL  %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
