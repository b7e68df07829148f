// AHB-Lite register port on hclk with no wait states.
module icic_ahb_regs
  import icic_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // CROSSING
  output config_t     register_settings,
  output logic        config_write,
  input  logic        config_busy,
  input  logic        status_valid,             // the crossing hands over status this cycle
  input  logic [4:0]  error_events,
  input  logic [7:0]  symbols_added
);

  localparam logic [31:0] ID_VALUE = 32'h1C1C_0001;

  typedef enum logic [3:0] {
    ADDR_ID = 4'd0,
    ADDR_TONES = 4'd1,
    ADDR_MODULATION = 4'd2,
    ADDR_NOISE = 4'd3,
    ADDR_VAR_FLOOR = 4'd4,
    ADDR_LLR_SCALE = 4'd5,
    ADDR_STATUS = 4'd6,
    ADDR_ERROR = 4'd7,
    ADDR_IRQ_ENABLE = 4'd8
  } register_t;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  logic        transfer;
  logic [3:0]  lanes;
  logic        mapped;
  logic [3:0]  select;

  logic        write_active;
  logic        write_mapped;
  logic [3:0]  write_select;
  logic [3:0]  write_lanes;

  assign transfer = hsel & hready & htrans[1];
  assign mapped = haddr[11:6] == '0;
  assign select = haddr[5:2];

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_active <= 1'b0;
    end else begin
      write_active <= transfer & hwrite;
    end
  end

  logic        address_clk;

  icic_clock_gate u_address_gate (
    .clk(hclk),
    .enable(transfer | ~hresetn),
    .test_enable(scan_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_mapped <= mapped;
    write_select <= select;
    write_lanes <= lanes;
  end

  // DATA PHASE WRITE
  logic [31:0] byte_mask;
  logic        write_hit [9];

  assign byte_mask = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

  for (genvar register = 0; register < 9; register++) begin : g_hit
    assign write_hit[register] = write_active & write_mapped & (write_select == 4'(register));
  end

  assign config_write = write_hit[ADDR_TONES] | write_hit[ADDR_MODULATION] | write_hit[ADDR_NOISE]
                      | write_hit[ADDR_VAR_FLOOR] | write_hit[ADDR_LLR_SCALE];

  // REGISTERS
  // Every register has its next value here, so a read right behind a write returns the new value.
  logic [11:0] tones;
  logic [1:0]  modulation;
  logic [15:0] noise;
  logic [7:0]  var_floor;
  logic [7:0]  llr_scale;
  logic [4:0]  error;
  logic [4:0]  irq_enable;
  logic [15:0] symbols;

  logic [11:0] tones_written;
  logic [1:0]  modulation_written;
  logic [15:0] noise_written;
  logic [7:0]  var_floor_written;
  logic [7:0]  llr_scale_written;
  logic [4:0]  irq_enable_written;

  logic [11:0] tones_next;
  logic [1:0]  modulation_next;
  logic [15:0] noise_next;
  logic [7:0]  var_floor_next;
  logic [7:0]  llr_scale_next;
  logic [4:0]  error_next;
  logic [4:0]  irq_enable_next;
  logic [15:0] symbols_next;
  logic [4:0]  error_clear;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] mask, input logic [31:0] data);
    return (old_value & ~mask) | (data & mask);
  endfunction

  assign tones_written = 12'(merge(32'(tones), byte_mask, hwdata));
  assign modulation_written = 2'(merge(32'(modulation), byte_mask, hwdata));
  assign noise_written = 16'(merge(32'(noise), byte_mask, hwdata));
  assign var_floor_written = 8'(merge(32'(var_floor), byte_mask, hwdata));
  assign llr_scale_written = 8'(merge(32'(llr_scale), byte_mask, hwdata));
  assign irq_enable_written = 5'(merge(32'(irq_enable), byte_mask, hwdata));

  assign tones_next = write_hit[ADDR_TONES] ? tones_written : tones;
  assign modulation_next = write_hit[ADDR_MODULATION] ? modulation_written : modulation;
  assign noise_next = write_hit[ADDR_NOISE] ? noise_written : noise;
  assign var_floor_next = write_hit[ADDR_VAR_FLOOR] ? var_floor_written : var_floor;
  assign llr_scale_next = write_hit[ADDR_LLR_SCALE] ? llr_scale_written : llr_scale;
  assign irq_enable_next = write_hit[ADDR_IRQ_ENABLE] ? irq_enable_written : irq_enable;
  assign error_clear = write_hit[ADDR_ERROR] ? 5'(hwdata & byte_mask) : '0;
  assign error_next = (error & ~error_clear) | error_events;
  assign symbols_next = symbols + 16'(symbols_added);

  // REGISTER CLOCK GATES
  // A register's clock runs only for its own write or for hresetn, so the registers load without an
  // enable. ERROR and SYMBOLS share the status gate, which also opens for a clear of ERROR.
  logic tones_clk;
  logic modulation_clk;
  logic noise_clk;
  logic var_floor_clk;
  logic llr_scale_clk;
  logic irq_enable_clk;
  logic status_clk;

  icic_clock_gate u_tones_gate (
    .clk(hclk),
    .enable(write_hit[ADDR_TONES] | ~hresetn),
    .test_enable(scan_en),
    .gclk(tones_clk)
  );

  icic_clock_gate u_modulation_gate (
    .clk(hclk),
    .enable(write_hit[ADDR_MODULATION] | ~hresetn),
    .test_enable(scan_en),
    .gclk(modulation_clk)
  );

  icic_clock_gate u_noise_gate (
    .clk(hclk),
    .enable(write_hit[ADDR_NOISE] | ~hresetn),
    .test_enable(scan_en),
    .gclk(noise_clk)
  );

  icic_clock_gate u_var_floor_gate (
    .clk(hclk),
    .enable(write_hit[ADDR_VAR_FLOOR] | ~hresetn),
    .test_enable(scan_en),
    .gclk(var_floor_clk)
  );

  icic_clock_gate u_llr_scale_gate (
    .clk(hclk),
    .enable(write_hit[ADDR_LLR_SCALE] | ~hresetn),
    .test_enable(scan_en),
    .gclk(llr_scale_clk)
  );

  icic_clock_gate u_irq_enable_gate (
    .clk(hclk),
    .enable(write_hit[ADDR_IRQ_ENABLE] | ~hresetn),
    .test_enable(scan_en),
    .gclk(irq_enable_clk)
  );

  icic_clock_gate u_status_gate (
    .clk(hclk),
    .enable(status_valid | write_hit[ADDR_ERROR] | ~hresetn),
    .test_enable(scan_en),
    .gclk(status_clk)
  );

  // CONFIGURATION REGISTERS
  always_ff @(posedge tones_clk) begin
    if (!hresetn) begin
      tones <= 12'hCCC;
    end else begin
      tones <= tones_written;
    end
  end

  always_ff @(posedge modulation_clk) begin
    if (!hresetn) begin
      modulation <= 2'd3;
    end else begin
      modulation <= modulation_written;
    end
  end

  always_ff @(posedge noise_clk) begin
    if (!hresetn) begin
      noise <= 16'h0100;
    end else begin
      noise <= noise_written;
    end
  end

  always_ff @(posedge var_floor_clk) begin
    if (!hresetn) begin
      var_floor <= 8'h04;
    end else begin
      var_floor <= var_floor_written;
    end
  end

  always_ff @(posedge llr_scale_clk) begin
    if (!hresetn) begin
      llr_scale <= 8'h20;
    end else begin
      llr_scale <= llr_scale_written;
    end
  end

  // INTERRUPT AND STATUS
  always_ff @(posedge irq_enable_clk) begin
    if (!hresetn) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= irq_enable_written;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!hresetn) begin
      error <= '0;
      symbols <= '0;
    end else begin
      error <= error_next;
      symbols <= symbols_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_next & irq_enable_next);
    end
  end

  always_comb begin
    register_settings.tones = tones;
    register_settings.modulation = modulation_t'(modulation);
    register_settings.noise = noise;
    register_settings.var_floor = var_floor;
    register_settings.llr_scale = llr_scale;
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (select)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_TONES: read_value = 32'(tones_next);
        ADDR_MODULATION: read_value = 32'(modulation_next);
        ADDR_NOISE: read_value = 32'(noise_next);
        ADDR_VAR_FLOOR: read_value = 32'(var_floor_next);
        ADDR_LLR_SCALE: read_value = 32'(llr_scale_next);
        ADDR_STATUS: read_value = {symbols_next, 15'd0, config_busy | config_write};
        ADDR_ERROR: read_value = 32'(error_next);
        ADDR_IRQ_ENABLE: read_value = 32'(irq_enable_next);
        default: read_value = '0;
      endcase
    end
  end

  icic_clock_gate u_read_gate (
    .clk(hclk),
    .enable((transfer & ~hwrite) | ~hresetn),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_value;
    end
  end

endmodule
