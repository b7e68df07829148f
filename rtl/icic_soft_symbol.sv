// Soft-symbol unit: the lane's demapper for both passes and the soft mapping of pass 1 results.
module icic_soft_symbol
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SUBSTITUTION RESULTS
  input  logic                 in_valid,          // pass 1 result, whole slots apart
  input  logic [TAG_W-1:0]     in_tag,
  input  logic [1:0]           in_modulation,
  input  logic [VC_W-1:0]      in_var_floor,
  input  logic [2*XE_W-1:0]    late_xe,           // either pass, a cycle after its out_valid
  input  logic [PE_W-1:0]      late_rho,
  input  logic                 deliver_valid,     // pass 2 result for the egress, with late_xe
  input  logic                 deliver_last,
  input  logic [SYMBOL_W-1:0]  deliver_symbol,
  input  logic [9:0]           deliver_config,    // {llr_scale, modulation}

  // SOFT STORE
  output logic                 soft_we,
  output logic [7:0]           soft_addr,
  output logic [31:0]          soft_wdata,

  // EGRESS
  output logic                 result_valid,
  output logic [8*LLR_W-1:0]   result_llr,        // held for at least SLOT - 1 cycles
  output logic                 result_last,
  output logic [SYMBOL_W-1:0]  result_symbol,
  output logic [7:0]           result_scale,

  output logic                 busy
);

  localparam int T_FRAC = 10;
  localparam int SOFT_W = 12;                     // tanh(LLR/2), frac 10
  localparam int INNER_W = 15;                    // inner mean, 1.0 to 15.0 in frac 10
  localparam int SECOND_W = 18;                   // second moment, at most 225.0 in frac 10
  localparam int MEAN_W = 16;
  localparam int VARIANCE_W = SECOND_W + 1;       // sum over both axes
  localparam int HALF_W = 10;                     // low part of the variance sum in one product
  localparam int A_W = 15;
  localparam int B_W = 16;
  localparam int PRODUCT_W = A_W + B_W;
  localparam int CODE_W = VARIANCE_W + 16;
  localparam int TAG_BITS = 1 + 2 + 8 + 8;
  localparam int FIRST = 10;                      // demapper latency
  localparam int LAST = 24;

  // DEMAPPER FEED
  // Both passes enter the demapper a cycle after the substitution's out_valid, from the lane's
  // registered copy of the result, because the lane's pass 2 side information comes then. The
  // pass 1 address is kept from the cycle before. The tag carries {pass, modulation, floor or
  // LLR scale, address or {last, symbol}}.
  logic                    pass1_next;
  logic [7:0]              pass1_address;
  logic                    demap_in_valid;
  logic [1:0]              demap_in_modulation;
  logic [TAG_BITS-1:0]     demap_in_tag;
  logic                    demap_valid;
  logic [8*LLR_W-1:0]      demap_llr;
  logic [TAG_BITS-1:0]     demap_tag;
  logic                    demap_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_next <= 1'b0;
    end else begin
      pass1_next <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass1_address <= in_tag[7:0];
  end

  assign demap_in_valid = pass1_next | deliver_valid;
  assign demap_in_modulation = deliver_valid ? deliver_config[1:0] : in_modulation;
  assign demap_in_tag = deliver_valid
    ? {1'b1, deliver_config[1:0], deliver_config[9:2], 3'b000, deliver_last, deliver_symbol}
    : {1'b0, in_modulation, in_var_floor, pass1_address};

  icic_demapper #(
    .TAG_BITS(TAG_BITS)
  ) u_demapper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(demap_in_valid),
    .in_modulation(demap_in_modulation),
    .in_xe(late_xe),
    .in_rho(late_rho),
    .in_tag(demap_in_tag),
    .out_valid(demap_valid),
    .out_llr(demap_llr),
    .out_tag(demap_tag),
    .busy(demap_busy)
  );

  // EGRESS RESULTS
  assign result_valid = demap_valid & demap_tag[TAG_BITS-1];
  assign result_llr = demap_llr;
  assign result_scale = demap_tag[15:8];
  assign result_last = demap_tag[SYMBOL_W];
  assign result_symbol = demap_tag[SYMBOL_W-1:0];

  // STEP SEQUENCE
  // step[d] is high d cycles after the demapper's input, for pass 1 results only. The LLRs stay
  // on the demapper's output until its next result, at step 17 or later.
  logic [LAST:FIRST+1]     step;
  logic                    start;

  assign start = demap_valid & ~demap_tag[TAG_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[LAST-1:FIRST+1], start};
    end
  end

  assign busy = pass1_next | demap_busy | (|step);

  // CLOCK GATES
  logic                    chain_clk;
  logic                    variance_clk;
  logic                    mean_clk;
  logic                    tag_clk;
  logic                    scaled_clk;
  logic                    write_clk;

  icic_clock_gate u_chain_gate (
    .clk(clk),
    .enable(step[11] | step[13] | step[15] | ~rst_n),
    .test_enable(scan_en),
    .gclk(chain_clk)
  );

  icic_clock_gate u_variance_gate (
    .clk(clk),
    .enable(step[16] | step[19] | step[20] | ~rst_n),
    .test_enable(scan_en),
    .gclk(variance_clk)
  );

  icic_clock_gate u_mean_gate (
    .clk(clk),
    .enable(step[17] | ~rst_n),
    .test_enable(scan_en),
    .gclk(mean_clk)
  );

  icic_clock_gate u_tag_gate (
    .clk(clk),
    .enable(step[16] | ~rst_n),
    .test_enable(scan_en),
    .gclk(tag_clk)
  );

  icic_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(step[21] | ~rst_n),
    .test_enable(scan_en),
    .gclk(scaled_clk)
  );

  icic_clock_gate u_write_gate (
    .clk(clk),
    .enable(step[23] | ~rst_n),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  // CONTROL FIELDS
  // The demapper's tag serves the chain up to step 16, and a copy the steps after it.
  logic [1:0]              chain_modulation;
  logic [1:0]              modulation;
  logic [VC_W-1:0]         var_floor;
  logic [7:0]              address;

  assign chain_modulation = demap_tag[17:16];

  always_ff @(posedge tag_clk) begin
    modulation <= demap_tag[17:16];
    var_floor <= demap_tag[15:8];
    address <= demap_tag[7:0];
  end

  // SOFT BITS
  // Label positions 3, 2, 1 and 0 are read in steps 10, 11, 13 and 15, a cycle before their use.
  logic [1:0]              position;
  logic signed [LLR_W-1:0] read_llr [2];
  logic [LLR_W-1:0]        read_absolute [2];
  logic [7:0]              read_magnitude [2];
  logic [10:0]             table_value [2];
  logic signed [SOFT_W-1:0] tanh_bit [2];

  assign position = start ? 2'd3 : step[11] ? 2'd2 : step[13] ? 2'd1 : 2'd0;

  for (genvar axis = 0; axis < 2; axis++) begin : g_tanh
    assign read_llr[axis] = demap_llr[(2*position+axis)*LLR_W +: LLR_W];
    assign read_absolute[axis] = read_llr[axis] < 0 ? LLR_W'(-read_llr[axis]) : LLR_W'(read_llr[axis]);
    assign read_magnitude[axis] = read_absolute[axis] > 255 ? 8'd255 : read_absolute[axis][7:0];

    icic_soft_symbol_tanh u_tanh (
      .magnitude(read_magnitude[axis]),
      .value(table_value[axis])
    );
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      tanh_bit[axis] <= read_llr[axis] < 0 ? -$signed({1'b0, table_value[axis]}) : $signed({1'b0, table_value[axis]});
    end
  end

  // SHARED MULTIPLIERS
  // One multiplier an axis, a product a cycle at most, in steps 12, 14 and 16 for the nested
  // levels and the mean, 18 for the square, 20 for the scaled mean and 22 for the variance code.
  // These fall in six different phases of the slot, so results that come whole slots apart never
  // meet on a multiplier. Axis 0 takes the high part of the variance sum and axis 1 the low part.
  logic signed [A_W-1:0]   operand_a [2];
  logic signed [B_W-1:0]   operand_b [2];
  logic signed [PRODUCT_W-1:0] product [2];
  logic [INNER_W-1:0]      inner [2];
  logic signed [MEAN_W-1:0] mean [2];
  logic [VARIANCE_W-1:0]   variance [2];
  logic [15:0]             code_scale;

  always_comb begin
    case (modulation)
      2'd0: code_scale = 16'd16384;               // 2^17 / 8, shifted back after the product
      2'd1: code_scale = 16'd26214;
      2'd2: code_scale = 16'd6242;
      default: code_scale = 16'd1542;
    endcase
    for (int axis = 0; axis < 2; axis++) begin
      operand_a[axis] = A_W'(tanh_bit[axis]);
      operand_b[axis] = B_W'(inner[axis]);
      if (step[18]) begin
        operand_a[axis] = A_W'(mean[axis]);
        operand_b[axis] = mean[axis];
      end else if (step[20]) begin
        operand_a[axis] = A_W'(mean[axis]);
        case (modulation)
          2'd0: operand_b[axis] = 16'sd11585;
          2'd1: operand_b[axis] = 16'sd5181;
          2'd2: operand_b[axis] = 16'sd2528;
          default: operand_b[axis] = 16'sd1257;
        endcase
      end else if (step[22]) begin
        operand_a[axis] = axis == 0 ? A_W'(variance[0][VARIANCE_W-1:HALF_W]) : A_W'(variance[0][HALF_W-1:0]);
        operand_b[axis] = $signed(code_scale);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      product[axis] <= operand_a[axis] * operand_b[axis];
    end
  end

  // NESTED LEVELS
  // Position 3 needs no product, because the inner mean is still 1.0. Position p is a level only
  // when p <= modulation, and its constant is a = 2^(modulation + 1 - p).
  logic signed [PRODUCT_W-T_FRAC:0] rounded [2];
  logic [1:0]              level_shift;
  logic                    level_active;
  logic [SECOND_W+2:0]     level_square;
  logic [INNER_W:0]        level_constant;

  assign level_active = step[13] ? chain_modulation >= 2'd2 : chain_modulation != 2'd0;
  assign level_shift = step[13] ? chain_modulation - 2'd2 : chain_modulation - 2'd1;
  assign level_constant = (INNER_W+1)'(1 << T_FRAC) << ({1'b0, level_shift} + 3'd1);
  assign level_square = (SECOND_W+3)'(1 << T_FRAC) << (2 * ({1'b0, level_shift} + 3'd1));

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      rounded[axis] = (product[axis] + (1 <<< (T_FRAC - 1))) >>> T_FRAC;
    end
  end

  logic [SECOND_W-1:0]     second [2];

  always_ff @(posedge chain_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (step[11]) begin
        if (chain_modulation == 2'd3) begin
          inner[axis] <= INNER_W'(2048 - tanh_bit[axis]);
          second[axis] <= SECOND_W'(5120 - 4 * tanh_bit[axis]);
        end else begin
          inner[axis] <= INNER_W'(1 << T_FRAC);
          second[axis] <= SECOND_W'(1 << T_FRAC);
        end
      end else if (level_active) begin
        inner[axis] <= INNER_W'(level_constant - rounded[axis]);
        second[axis] <= SECOND_W'(level_square - (rounded[axis] <<< ({1'b0, level_shift} + 3'd2)) + second[axis]);
      end
    end
  end

  // MEAN, SQUARE AND VARIANCE
  always_ff @(posedge mean_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      mean[axis] <= MEAN_W'(rounded[axis]);
    end
  end

  always_ff @(posedge variance_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (step[16]) begin
        variance[axis] <= VARIANCE_W'(second[axis]);
      end else if (step[19]) begin
        variance[axis] <= variance[axis] > VARIANCE_W'(rounded[axis]) ? variance[axis] - VARIANCE_W'(rounded[axis]) : '0;
      end
    end
    if (step[20]) begin
      variance[0] <= variance[0] + variance[1];
    end
  end

  // SCALED MEAN
  logic signed [PRODUCT_W-14:0] scaled_rounded [2];
  logic signed [M_W-1:0]   scaled [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      scaled_rounded[axis] = (product[axis] + (1 <<< 13)) >>> 14;
    end
  end

  always_ff @(posedge scaled_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (scaled_rounded[axis] > (2 ** (M_W - 1) - 1)) begin
        scaled[axis] <= M_W'(2 ** (M_W - 1) - 1);
      end else if (scaled_rounded[axis] < -(2 ** (M_W - 1))) begin
        scaled[axis] <= M_W'(-(2 ** (M_W - 1)));
      end else begin
        scaled[axis] <= M_W'(scaled_rounded[axis]);
      end
    end
  end

  // VARIANCE CODE
  logic [CODE_W-1:0]       code_full;
  logic [CODE_W-1:0]       code_rounded;
  logic [VC_W-1:0]         code_least;
  logic [VC_W-1:0]         code;

  assign code_full = (CODE_W'(product[0]) << HALF_W) + CODE_W'(product[1]);
  assign code_rounded = modulation == 2'd0 ? (code_full + (1 << 16)) >> 17 : (code_full + (1 << 19)) >> 20;
  assign code_least = var_floor == '0 ? VC_W'(1) : var_floor;

  always_comb begin
    if (code_rounded > (2 ** VC_W - 1)) begin
      code = '1;
    end else if (code_rounded < code_least) begin
      code = code_least;
    end else begin
      code = VC_W'(code_rounded);
    end
  end

  // SOFT STORE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_we <= 1'b0;
    end else begin
      soft_we <= step[LAST-1];
    end
  end

  always_ff @(posedge write_clk) begin
    soft_addr <= address;
    soft_wdata[31:24] <= code;
  end

  assign soft_wdata[23:0] = {scaled[1], scaled[0]};

endmodule
