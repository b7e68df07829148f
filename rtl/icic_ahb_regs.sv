// AHB-Lite register port on hclk with no wait states.
module icic_ahb_regs
  import icic_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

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

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_mapped <= mapped;
      write_select <= select;
      write_lanes <= lanes;
    end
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

  assign tones_next = write_hit[ADDR_TONES] ? 12'(merge(32'(tones), byte_mask, hwdata)) : tones;
  assign modulation_next = write_hit[ADDR_MODULATION] ? 2'(merge(32'(modulation), byte_mask, hwdata)) : modulation;
  assign noise_next = write_hit[ADDR_NOISE] ? 16'(merge(32'(noise), byte_mask, hwdata)) : noise;
  assign var_floor_next = write_hit[ADDR_VAR_FLOOR] ? 8'(merge(32'(var_floor), byte_mask, hwdata)) : var_floor;
  assign llr_scale_next = write_hit[ADDR_LLR_SCALE] ? 8'(merge(32'(llr_scale), byte_mask, hwdata)) : llr_scale;
  assign irq_enable_next = write_hit[ADDR_IRQ_ENABLE] ? 5'(merge(32'(irq_enable), byte_mask, hwdata)) : irq_enable;
  assign error_clear = write_hit[ADDR_ERROR] ? 5'(hwdata & byte_mask) : '0;
  assign error_next = (error & ~error_clear) | error_events;
  assign symbols_next = symbols + 16'(symbols_added);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tones <= 12'hCCC;
      modulation <= 2'd3;
      noise <= 16'h0100;
      var_floor <= 8'h04;
      llr_scale <= 8'h20;
      error <= '0;
      irq_enable <= '0;
      symbols <= '0;
      irq <= 1'b0;
    end else begin
      tones <= tones_next;
      modulation <= modulation_next;
      noise <= noise_next;
      var_floor <= var_floor_next;
      llr_scale <= llr_scale_next;
      error <= error_next;
      irq_enable <= irq_enable_next;
      symbols <= symbols_next;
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

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer & ~hwrite) begin
      hrdata <= read_value;
    end
  end

endmodule
