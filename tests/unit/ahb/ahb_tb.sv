`timescale 1ns/1ps

// Testbench of the register port and the configuration crossing.
module ahb_tb;
  import icic_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] TONES = 12'h004;
  localparam logic [11:0] MODULATION = 12'h008;
  localparam logic [11:0] NOISE = 12'h00C;
  localparam logic [11:0] VAR_FLOOR = 12'h010;
  localparam logic [11:0] LLR_SCALE = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] ERROR = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE = 12'h020;

  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] HALF = 3'd1;
  localparam logic [2:0] WORD = 3'd2;

  // DUT
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  config_t     register_settings;
  logic        config_write;
  logic        config_busy;
  logic        crossing_status;
  logic [4:0]  crossing_events;
  logic [4:0]  injected_events;
  logic [7:0]  symbols_added;

  logic        clk = 1'b0;
  logic        rst_core_n;
  logic        rst_n;
  config_t     settings;
  logic        config_valid;
  logic [4:0]  core_errors;
  logic        symbol_done;

  always #1.6665 hclk = ~hclk;
  always #0.5555 clk = ~clk;

  icic_reset_sync u_reset (
    .clk(clk),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  icic_ahb_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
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
    .irq(irq),
    .register_settings(register_settings),
    .config_write(config_write),
    .config_busy(config_busy),
    .status_valid(crossing_status | (injected_events != '0)),
    .error_events(crossing_events | injected_events),
    .symbols_added(symbols_added)
  );

  icic_config_crossing u_crossing (
    .hclk(hclk),
    .hresetn(hresetn),
    .register_settings(register_settings),
    .config_write(config_write),
    .config_busy(config_busy),
    .status_valid(crossing_status),
    .error_events(crossing_events),
    .symbols_added(symbols_added),
    .clk(clk),
    .rst_n(rst_n),
    .settings(settings),
    .config_valid(config_valid),
    .core_errors(core_errors),
    .symbol_done(symbol_done)
  );

  int errors = 0;
  bit bad = 1'b0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  // AHB DRIVER
  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = WORD;
  endtask

  task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = WORD);
    address_phase(1'b1, address, size);
    @(posedge hclk);
    #0.2;
    idle();
    hwdata = data;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("FAIL write data phase: hreadyout %b hresp %b", hreadyout, hresp);
      errors++;
    end
    @(posedge hclk);
    #0.2;
    hwdata = 'x;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = WORD);
    address_phase(1'b0, address, size);
    @(posedge hclk);
    #0.2;
    idle();
    #1.0;
    data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("FAIL read data phase: hreadyout %b hresp %b", hreadyout, hresp);
      errors++;
    end
    @(posedge hclk);
    #0.2;
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read(address, data);
    check(what, data, want);
  endtask

  // Write, then read in the write's data phase, so the read must see the new value.
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                                 input logic [11:0] read_address, output logic [31:0] result);
    address_phase(1'b1, address, size);
    @(posedge hclk);
    #0.2;
    address_phase(1'b0, read_address, WORD);
    hwdata = data;
    @(posedge hclk);
    #0.2;
    idle();
    hwdata = 'x;
    #1.0;
    result = hrdata;
    @(posedge hclk);
    #0.2;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read(STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) begin
      $display("FAIL %s: CONFIG_BUSY stays 1", what);
      errors++;
    end
  endtask

  task automatic core_pulse(input logic [4:0] error_bits, input bit done);
    @(posedge clk);
    #0.1;
    core_errors = error_bits;
    symbol_done = done;
    @(posedge clk);
    #0.1;
    core_errors = '0;
    symbol_done = 1'b0;
  endtask

  function automatic logic [45:0] config_word(input logic [11:0] tones, input logic [1:0] modulation,
                                             input logic [15:0] noise, input logic [7:0] floor, input logic [7:0] scale);
    return {tones, modulation, noise, floor, scale};
  endfunction

  logic [31:0] data;
  logic [31:0] previous;
  int          wait_cycles;

  initial begin
    bad = $test$plusargs("bad");
    idle();
    hready = 1'b1;
    hwdata = '0;
    injected_events = '0;
    core_errors = '0;
    symbol_done = 1'b0;
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.3;
    rst_core_n = 1'b1;

    // FIRST CYCLE AFTER HRESETN
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    write(IRQ_ENABLE, 32'h0000_0015);
    expect_read("IRQ_ENABLE written in the first cycle after hresetn", IRQ_ENABLE, 32'h15);
    write(IRQ_ENABLE, 32'h0);

    // RESET VALUES
    expect_read("ID", ID, bad ? 32'h1C1C_0002 : 32'h1C1C_0001);
    expect_read("TONES reset", TONES, 32'h0000_0CCC);
    expect_read("MODULATION reset", MODULATION, 32'h3);
    expect_read("NOISE reset", NOISE, 32'h100);
    expect_read("VAR_FLOOR reset", VAR_FLOOR, 32'h4);
    expect_read("LLR_SCALE reset", LLR_SCALE, 32'h20);
    expect_read("ERROR reset", ERROR, 32'h0);
    expect_read("IRQ_ENABLE reset", IRQ_ENABLE, 32'h0);
    check("irq after reset", 32'(irq), 0);
    wait_idle("fetch after the first core reset");
    expect_read("STATUS reset", STATUS, 32'h0);
    check("configuration after the first fetch", 32'(config_valid), 1);
    check("fetched settings", 32'(settings[45:32]), 32'(config_word(12'hCCC, 2'd3, 16'h100, 8'h4, 8'h20) >> 32));
    check("fetched settings, low word", settings[31:0], config_word(12'hCCC, 2'd3, 16'h100, 8'h4, 8'h20) & 32'hFFFF_FFFF);

    // WORD WRITES AND FIELD WIDTHS
    write(TONES, 32'hFFFF_FFFF);
    expect_read("TONES all ones", TONES, 32'hFFF);
    write(MODULATION, 32'hFFFF_FFFE);
    expect_read("MODULATION all ones", MODULATION, 32'h2);
    write(NOISE, 32'hFFFF_1234);
    expect_read("NOISE", NOISE, 32'h1234);
    write(VAR_FLOOR, 32'hFFFF_FF00);
    expect_read("VAR_FLOOR zero", VAR_FLOOR, 32'h0);
    write(LLR_SCALE, 32'h1234_56A5);
    expect_read("LLR_SCALE", LLR_SCALE, 32'hA5);
    write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read("IRQ_ENABLE all ones", IRQ_ENABLE, 32'h1F);
    write(IRQ_ENABLE, 32'h0);

    // READ-ONLY AND UNUSED ADDRESSES
    write(ID, 32'h0);
    expect_read("ID after a write", ID, 32'h1C1C_0001);
    write(STATUS, 32'hFFFF_FFFF);
    wait_idle("after the field writes");
    expect_read("STATUS after a write", STATUS, 32'h0);
    write(12'h024, 32'hFFFF_FFFF);
    write(12'h040, 32'hFFFF_FFFF);
    write(12'hFFC, 32'hFFFF_FFFF);
    expect_read("0x024", 12'h024, 32'h0);
    expect_read("0x03C", 12'h03C, 32'h0);
    expect_read("0x040", 12'h040, 32'h0);
    expect_read("0x404", 12'h404, 32'h0);
    expect_read("0xFFC", 12'hFFC, 32'h0);
    expect_read("TONES after unused writes", TONES, 32'hFFF);
    expect_read("NOISE after unused writes", NOISE, 32'h1234);

    // BYTE AND HALFWORD WRITES
    write(NOISE, 32'h0000_AB00, BYTE);
    expect_read("NOISE byte 0 write", NOISE, 32'h1200);
    write(NOISE + 12'd1, 32'h0000_CD00, BYTE);
    expect_read("NOISE byte 1 write", NOISE, 32'hCD00);
    write(NOISE + 12'd2, 32'hFFFF_0000, HALF);
    expect_read("NOISE upper halfword write", NOISE, 32'hCD00);
    write(NOISE, 32'hFFFF_5678, HALF);
    expect_read("NOISE lower halfword write", NOISE, 32'h5678);
    write(TONES + 12'd1, 32'h0000_0300, BYTE);
    expect_read("TONES byte 1 write", TONES, 32'h3FF);
    write(TONES + 12'd3, 32'hFF00_0000, BYTE);
    expect_read("TONES byte 3 write", TONES, 32'h3FF);
    write(TONES, 32'h0000_0040, BYTE);
    expect_read("TONES byte 0 write", TONES, 32'h340);
    write(IRQ_ENABLE + 12'd1, 32'h0000_FF00, BYTE);
    expect_read("IRQ_ENABLE byte 1 write", IRQ_ENABLE, 32'h0);

    // ADDRESS PHASE WITHOUT HREADY
    hready = 1'b0;
    write(LLR_SCALE, 32'h11);
    hready = 1'b1;
    expect_read("write while hready is low", LLR_SCALE, 32'hA5);

    // READ RIGHT BEHIND A WRITE
    write_then_read(LLR_SCALE, 32'h5A, WORD, LLR_SCALE, data);
    check("read in the data phase of a write", data, 32'h5A);
    wait_idle("before the busy check");
    write_then_read(VAR_FLOOR, 32'h0000_0700, HALF, STATUS, data);
    check("CONFIG_BUSY right after a write", data[0], 1'b1);

    // CONFIGURATION ROUND TRIP
    wait_idle("after a configuration write");
    check("core tones", 32'(settings.tones), 32'h340);
    check("core modulation", 32'(settings.modulation), 32'h2);
    check("core noise", 32'(settings.noise), 32'h5678);
    check("core floor", 32'(settings.var_floor), 32'h0);
    check("core scale", 32'(settings.llr_scale), 32'h5A);

    // WRITES WHILE BUSY
    write(TONES, 32'd300);
    write(MODULATION, 32'd1);
    write(NOISE, 32'd77);
    expect_read("STATUS while busy", STATUS, 32'h1);
    write(VAR_FLOOR, 32'd9);
    write(LLR_SCALE, 32'd200);
    wait_idle("after writes while busy");
    check("last values reach the core", settings, config_word(12'd300, 2'd1, 16'd77, 8'd9, 8'd200));

    // ERROR EVENTS AND IRQ
    core_pulse(5'b00101, 1'b0);
    repeat (12) @(posedge hclk);
    expect_read("ERROR after events", ERROR, 32'h05);
    check("irq with no enable", 32'(irq), 0);
    write(IRQ_ENABLE, 32'h4);
    check("irq once enabled", 32'(irq), 1);
    write(ERROR, 32'h1);
    expect_read("ERROR after clearing bit 0", ERROR, 32'h04);
    check("irq with bit 2 still set", 32'(irq), 1);
    write(ERROR, 32'h4, BYTE);
    expect_read("ERROR after clearing bit 2", ERROR, 32'h0);
    check("irq after the clear", 32'(irq), 0);
    core_pulse(5'b11000, 1'b0);
    core_pulse(5'b00010, 1'b0);
    repeat (20) @(posedge hclk);
    expect_read("ERROR after two bursts", ERROR, 32'h1A);
    write(ERROR, 32'h1F);
    expect_read("ERROR cleared", ERROR, 32'h0);

    // EVENT AND CLEAR IN ONE CYCLE
    injected_events = 5'b00011;
    @(posedge hclk);
    #0.2;
    injected_events = '0;
    expect_read("ERROR after injected events", ERROR, 32'h03);
    address_phase(1'b1, ERROR, WORD);
    @(posedge hclk);
    #0.2;
    idle();
    hwdata = 32'h0000_0003;
    injected_events = 5'b00001;
    @(posedge hclk);
    #0.2;
    injected_events = '0;
    expect_read("event beats a clear of its bit, the other bit clears", ERROR, 32'h01);
    write(ERROR, 32'h1F);

    // SYMBOL COUNT
    for (int symbol = 0; symbol < 5; symbol++) begin
      core_pulse(5'b0, 1'b1);
      repeat (3) @(posedge clk);
    end
    core_pulse(5'b0, 1'b1);
    core_pulse(5'b0, 1'b1);
    repeat (20) @(posedge hclk);
    expect_read("SYMBOLS", STATUS, 32'h0007_0000);

    // HRESETN ALONE
    write(TONES, 32'd1000);
    wait_idle("before hresetn");
    check("core tones before hresetn", 32'(settings.tones), 32'd1000);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    core_pulse(5'b00100, 1'b1);
    repeat (12) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    expect_read("TONES after hresetn", TONES, 32'hCCC);
    expect_read("MODULATION after hresetn", MODULATION, 32'h3);
    expect_read("NOISE after hresetn", NOISE, 32'h100);
    expect_read("VAR_FLOOR after hresetn", VAR_FLOOR, 32'h4);
    expect_read("LLR_SCALE after hresetn", LLR_SCALE, 32'h20);
    expect_read("IRQ_ENABLE after hresetn", IRQ_ENABLE, 32'h0);
    expect_read("ERROR after hresetn, event during reset lost", ERROR, 32'h0);
    expect_read("STATUS after hresetn, symbol during reset lost", STATUS, 32'h0);
    repeat (30) @(posedge hclk);
    check("core keeps its configuration after hresetn", 32'(settings.tones), 32'd1000);
    check("core configuration still valid", 32'(config_valid), 1);
    core_pulse(5'b0, 1'b1);
    repeat (20) @(posedge hclk);
    expect_read("SYMBOLS counts from 0 after hresetn", STATUS, 32'h0001_0000);
    write(LLR_SCALE, 32'd99);
    wait_idle("first write after hresetn");
    check("core takes the registers after the next write", settings, config_word(12'hCCC, 2'd3, 16'h100, 8'd4, 8'd99));

    // HRESETN WITH NO STATUS IN FLIGHT
    // Only the reset opens the status gate here, so ERROR and SYMBOLS must clear without a transfer.
    core_pulse(5'b10010, 1'b1);
    repeat (20) @(posedge hclk);
    write(IRQ_ENABLE, 32'h10);
    expect_read("ERROR before the quiet hresetn", ERROR, 32'h12);
    expect_read("STATUS before the quiet hresetn", STATUS, 32'h0002_0000);
    check("irq before the quiet hresetn", 32'(irq), 1);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    check("irq after the quiet hresetn", 32'(irq), 0);
    check("hrdata after the quiet hresetn", hrdata, 32'h0);
    expect_read("ERROR after the quiet hresetn", ERROR, 32'h0);
    expect_read("STATUS after the quiet hresetn", STATUS, 32'h0);
    expect_read("IRQ_ENABLE after the quiet hresetn", IRQ_ENABLE, 32'h0);
    write(LLR_SCALE, 32'd99);
    wait_idle("write after the quiet hresetn");

    // CORE RESET ALONE
    write(TONES, 32'd2000);
    wait_idle("before the core reset");
    @(posedge clk);
    #0.3;
    rst_core_n = 1'b0;
    @(posedge clk);
    #0.1;
    check("config_valid drops with the core reset", 32'(config_valid), 0);
    repeat (10) @(posedge clk);
    #0.3;
    rst_core_n = 1'b1;
    wait_cycles = 0;
    while (!config_valid && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    check("core fetches after its reset", 32'(config_valid), 1);
    check("fetched tones", 32'(settings.tones), 32'd2000);
    $display("configuration arrived %0d core cycles after the core reset", wait_cycles);
    expect_read("TONES kept through a core reset", TONES, 32'd2000);
    expect_read("LLR_SCALE kept through a core reset", LLR_SCALE, 32'd99);

    // CORE RESET DURING A TRANSFER
    write(TONES, 32'd2100);
    repeat (2) @(posedge clk);
    #0.3;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.3;
    rst_core_n = 1'b1;
    wait_idle("core reset during a transfer");
    repeat (10) @(posedge hclk);
    check("config after a reset during a transfer", 32'(config_valid), 1);
    check("tones after a reset during a transfer", 32'(settings.tones), 32'd2100);

    // HRESETN DURING A TRANSFER
    write(TONES, 32'd2200);
    repeat (2) @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    write(TONES, 32'd2300);
    wait_idle("hresetn during a transfer");
    repeat (10) @(posedge hclk);
    check("tones after hresetn during a transfer", 32'(settings.tones), 32'd2300);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // irq is registered beside ERROR and IRQ_ENABLE, so it matches them in every cycle
  always @(posedge hclk) begin
    if (hresetn && (irq !== |(u_regs.error & u_regs.irq_enable))) begin
      $display("FAIL irq %b against ERROR %b and IRQ_ENABLE %b", irq, u_regs.error, u_regs.irq_enable);
      errors++;
    end
  end

  initial begin
    #200000;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
