`timescale 1ns/1ps

// Four-state reset bench of the top: no control output may be unknown once a reset has acted.
module scilly_icic_reset_tb;

  localparam int IDLE_CYCLES = 300;             // core cycles with the inputs idle after each release

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TONES = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ADDR_UNUSED = 12'h024;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n;
  logic hresetn;

  always #0.5555 clk_core = ~clk_core;
  always #1.6665 hclk = ~hclk;

  // DESIGN PORTS
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         tone_valid;
  logic [63:0]  tone_data;
  logic         tone_first;
  logic [3:0]   tone_symbol;
  wire          tone_ready;
  logic         chest_valid;
  logic [95:0]  chest_data;
  logic         chest_first;
  logic [3:0]   chest_symbol;
  wire          chest_ready;
  wire          llr_valid;
  wire  [47:0]  llr_data;
  wire          llr_last;
  wire  [3:0]   llr_symbol;
  logic         llr_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;

  scilly_icic dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_first(tone_first),
    .tone_symbol(tone_symbol),
    .tone_ready(tone_ready),
    .chest_valid(chest_valid),
    .chest_data(chest_data),
    .chest_first(chest_first),
    .chest_symbol(chest_symbol),
    .chest_ready(chest_ready),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_symbol(llr_symbol),
    .llr_ready(llr_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // CHECKS
  int    errors = 0;
  bit    checking = 1'b0;
  string phase = "power-up";
  int    unknown_count [string];                // samples of each output found unknown, by phase

  task automatic fail(input string message);
    $display("FAIL %0.3f ns, %s: %s", $realtime, phase, message);
    errors++;
  endtask

  // Only the first unknown sample of an output in each phase is printed, the rest are counted.
  task automatic check_known(input string name, input logic [15:0] value);
    string key;
    if ($isunknown(value)) begin
      key = {phase, ": ", name};
      if (!unknown_count.exists(key)) begin
        unknown_count[key] = 0;
        fail($sformatf("%s is X or Z (%b)", name, value));
      end
      unknown_count[key]++;
    end
  endtask

  task automatic check_outputs();
    check_known("tone_ready", 16'(tone_ready));
    check_known("chest_ready", 16'(chest_ready));
    check_known("llr_valid", 16'(llr_valid));
    check_known("llr_last", 16'(llr_last));
    check_known("hreadyout", 16'(hreadyout));
    check_known("hresp", 16'(hresp));
    check_known("irq", 16'(irq));
    check_known("scan_out", scan_out);
  endtask

  // An unknown gate enable still clocks its registers in four states, since 0 to X counts as a rising
  // edge, so every gate's enable is checked at the edge on which its latch closes.
  task automatic gate_unknown(input string check_path, input logic enable, input logic test_enable);
    string gate;
    gate = check_path.substr(0, check_path.len() - 16);
    check_known({gate, " enable"}, 16'(enable | test_enable));
  endtask

  // Both clocks sample on their falling edge, away from the design's own edges.
  always @(negedge clk_core) begin
    if (checking) check_outputs();
  end

  always @(negedge hclk) begin
    if (checking) check_outputs();
  end

  // AHB DRIVER
  // The address phase is set just after a rising edge, and hrdata is read on the falling edge of
  // its data phase. Address, size, direction and write data are left unknown outside a transfer.
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #0.2;
    bus_idle();
    hwdata = data;
    @(posedge hclk);
    #0.2;
    hwdata = 'x;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #0.2;
    bus_idle();
    @(negedge hclk);
    data = hrdata;
  endtask

  // Every register and one unused address, against the values that the phase must leave.
  task automatic read_all(input logic [31:0] tones, input logic [31:0] irq_enable);
    logic [31:0] expected [10];
    logic [11:0] address;
    logic [31:0] data;
    expected = '{32'h1C1C_0001, tones, 32'h3, 32'h100, 32'h4, 32'h20, 32'h0, 32'h0, irq_enable, 32'h0};
    for (int register = 0; register < 10; register++) begin
      address = (register == 9) ? ADDR_UNUSED : 12'(4 * register);
      read(address, data);
      if ($isunknown(data)) fail($sformatf("hrdata of 0x%03h is %h", address, data));
      else if (data !== expected[register]) fail($sformatf("0x%03h reads %h, want %h", address, data, expected[register]));
    end
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic expect_idle_ports();
    @(negedge clk_core);
    if (tone_ready !== 1'b1 || chest_ready !== 1'b1) fail($sformatf("ready not back: tone_ready %b chest_ready %b", tone_ready, chest_ready));
    if (llr_valid !== 1'b0) fail($sformatf("llr_valid %b with no traffic", llr_valid));
  endtask

  // SEQUENCE
  initial begin
    // ALL UNKNOWN
    rst_core_n = 1'bx;
    hresetn = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    tone_valid = 1'bx;
    tone_data = 'x;
    tone_first = 1'bx;
    tone_symbol = 'x;
    chest_valid = 1'bx;
    chest_data = 'x;
    chest_first = 1'bx;
    chest_symbol = 'x;
    llr_ready = 1'bx;
    hsel = 1'bx;
    htrans = 'x;
    hready = 1'bx;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
    #20;

    // BOTH RESETS
    // Only the controls are set, and the data and scan inputs stay unknown throughout.
    phase = "both resets";
    test_mode = 1'b0;
    scan_en = 1'b0;
    tone_valid = 1'b0;
    chest_valid = 1'b0;
    llr_ready = 1'b1;
    hready = 1'b1;
    bus_idle();
    rst_core_n = 1'b0;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (8) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    #1.3;
    rst_core_n = 1'b1;

    phase = "after both resets";
    idle_core(IDLE_CYCLES);
    expect_idle_ports();
    read_all(32'hCCC, 32'h0);

    // HRESETN ALONE
    write(ADDR_TONES, 32'h140);
    write(ADDR_IRQ_ENABLE, 32'h1F);
    phase = "hresetn alone";
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    phase = "after hresetn alone";
    idle_core(IDLE_CYCLES);
    expect_idle_ports();
    read_all(32'hCCC, 32'h0);

    // RST_CORE_N ALONE
    write(ADDR_TONES, 32'h140);
    phase = "rst_core_n alone";
    idle_core(3);
    #0.3;
    rst_core_n = 1'b0;
    idle_core(20);
    #0.3;
    rst_core_n = 1'b1;
    phase = "after rst_core_n alone";
    idle_core(IDLE_CYCLES);
    expect_idle_ports();
    read_all(32'h140, 32'h0);

    checking = 1'b0;
    foreach (unknown_count[key]) $display("unknown samples, %s: %0d", key, unknown_count[key]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "reset bench failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL (time-out)");
    $fatal(1, "reset bench timed out");
  end

endmodule

// Enable check of every clock gate of the design.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  always @(posedge clk) begin
    if (scilly_icic_reset_tb.checking) scilly_icic_reset_tb.gate_unknown($sformatf("%m"), enable, test_enable);
  end

endmodule

bind icic_clock_gate clock_gate_check u_enable_check (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);
