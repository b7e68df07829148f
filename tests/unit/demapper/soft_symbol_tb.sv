// Testbench of the soft-symbol unit against the model's soft store words.
module soft_symbol_tb;
  import icic_pkg::*;

  localparam int WORD_W = 10 + 2 * XE_W + PE_W + 32;
  localparam int COUNT_MAX = 8192;
  localparam int LATENCY = 27;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [TAG_W-1:0]     in_tag;
  logic [2*XE_W-1:0]    in_xe;
  logic [PE_W-1:0]      in_rho;
  logic [1:0]           in_modulation;
  logic [VC_W-1:0]      in_var_floor;
  logic                 soft_we;
  logic [7:0]           soft_addr;
  logic [31:0]          soft_wdata;

  logic [WORD_W-1:0]    vectors [COUNT_MAX];
  int                   count;
  int                   errors = 0;
  int                   checked = 0;
  int                   issued_at [COUNT_MAX];
  int                   cycle = 0;
  int                   file;
  string                path;

  always #5 clk = ~clk;

  icic_soft_symbol u_dut (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_tag(in_tag), .in_xe(in_xe), .in_rho(in_rho),
    .in_modulation(in_modulation), .in_var_floor(in_var_floor), .soft_we(soft_we), .soft_addr(soft_addr),
    .soft_wdata(soft_wdata)
  );

  // CHECK
  // Writes come back in input order, so the address names the vector modulo 256.
  always @(posedge clk) begin
    if (in_valid) begin
      issued_at[in_tag] = cycle;
    end
    if (rst_n && soft_we) begin
      logic [31:0] want;
      want = vectors[checked][WORD_W-1 -: 32];
      if (soft_addr != 8'(checked)) begin
        $display("FAIL order: address %0d, expected %0d", soft_addr, 8'(checked));
        errors++;
      end
      if (soft_wdata !== want) begin
        if (errors < 10) begin
          $display("FAIL vector %0d: got %h want %h", checked, soft_wdata, want);
        end
        errors++;
      end
      if (cycle - issued_at[checked] != LATENCY) begin
        $display("FAIL latency of vector %0d: %0d cycles", checked, cycle - issued_at[checked]);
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
    in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      in_valid = 1'b1;
      in_tag = TAG_W'(index);
      in_modulation = vectors[index][1:0];
      in_var_floor = vectors[index][9:2];
      in_xe = vectors[index][10 +: 2*XE_W];
      in_rho = vectors[index][10 + 2*XE_W +: PE_W];
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_tag = 'x;
      in_xe = 'x;
      in_rho = 'x;
      in_modulation = 'x;
      in_var_floor = 'x;
      repeat (SLOT - 1 + (index % 5 == 2 ? index % 4 : 0)) @(posedge clk);
      #1;
    end
    repeat (LATENCY + 4) @(posedge clk);
    if (count == 0 || checked != count) begin
      $display("FAIL %0d of %0d vectors came out", checked, count);
      errors++;
    end
    $display("soft symbol: %0d vectors, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
