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
  localparam int SHARE_A_W = VARIANCE_W + 1;
  localparam int SHARE_P_W = 36;                  // shared product bits 44 down to 9
  localparam int TAG_BITS = 1 + 2 + 8 + 8;
  localparam int FIRST = 10;                      // demapper latency
  localparam int LAST = 26;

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
  logic [1:0]              share_load;
  logic [1:0][SHARE_A_W-1:0] share_a;
  logic [1:0][XE_W-1:0]    share_b;
  logic [1:0][SHARE_P_W-1:0] share_product;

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
    .TAG_BITS(TAG_BITS),
    .SHARE_A_W(SHARE_A_W),
    .SHARE_P_W(SHARE_P_W)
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
    .busy(demap_busy),
    .share_load(share_load),
    .share_a(share_a),
    .share_b(share_b),
    .share_product(share_product)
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
  logic                    late_clk;
  logic                    first_clk;
  logic                    second_clk;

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
    .enable(step[13] | ~rst_n),
    .test_enable(scan_en),
    .gclk(tag_clk)
  );

  icic_clock_gate u_late_gate (
    .clk(clk),
    .enable(step[20] | ~rst_n),
    .test_enable(scan_en),
    .gclk(late_clk)
  );

  icic_clock_gate u_first_gate (
    .clk(clk),
    .enable(step[24] | ~rst_n),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  icic_clock_gate u_second_gate (
    .clk(clk),
    .enable(step[25] | ~rst_n),
    .test_enable(scan_en),
    .gclk(second_clk)
  );

  // CONTROL FIELDS
  // The demapper's tag holds up to step 13, a copy from there to step 20, and a second copy of
  // what the last steps need from there to the write.
  logic [1:0]              chain_modulation;
  logic [1:0]              modulation;
  logic [VC_W-1:0]         var_floor;
  logic [7:0]              address;
  logic [1:0]              late_modulation;
  logic [VC_W-1:0]         code_least;
  logic                    code_qpsk;

  assign chain_modulation = step[15] ? modulation : demap_tag[17:16];

  always_ff @(posedge tag_clk) begin
    modulation <= demap_tag[17:16];
    var_floor <= demap_tag[15:8];
    address <= demap_tag[7:0];
  end

  always_ff @(posedge late_clk) begin
    soft_addr <= address;
    late_modulation <= modulation;
    code_least <= var_floor == '0 ? VC_W'(1) : var_floor;
    code_qpsk <= modulation == 2'd0;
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

  // NESTED LEVELS
  // One multiplier an axis forms round(t * y) in steps 12, 14 and 16, with the rounding constant
  // inside the product. Position 3 needs no product, because the inner mean is still 1.0.
  // Position p is a level only when p <= modulation, and its constant is a = 2^(modulation + 1 - p).
  logic [INNER_W-1:0]      inner [2];
  logic [SECOND_W-1:0]     second [2];
  logic signed [MEAN_W-1:0] rounded [2];
  logic [1:0]              level_shift;
  logic                    level_active;
  logic [SECOND_W+2:0]     level_square;
  logic [INNER_W:0]        level_constant;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      rounded[axis] <= MEAN_W'((tanh_bit[axis] * $signed({1'b0, inner[axis]}) + (1 <<< (T_FRAC - 1))) >>> T_FRAC);
    end
  end

  assign level_active = step[13] ? chain_modulation >= 2'd2 : chain_modulation != 2'd0;
  assign level_shift = step[13] ? chain_modulation - 2'd2 : chain_modulation - 2'd1;
  assign level_constant = (INNER_W+1)'(1 << T_FRAC) << ({1'b0, level_shift} + 3'd1);
  assign level_square = (SECOND_W+3)'(1 << T_FRAC) << (2 * ({1'b0, level_shift} + 3'd1));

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

  // PRODUCTS ON THE DEMAPPER'S MULTIPLIERS
  // The squares of the means go in step 18, the scaled mean of axis 0 and the variance code in
  // step 23 and the scaled mean of axis 1 in step 24, each loaded a cycle before. These phases of
  // the slot are free on the demapper's multipliers, and results come whole slots apart.
  logic signed [MEAN_W-1:0] mean [2];
  logic [VARIANCE_W-1:0]   variance [2];
  logic [15:0]             mean_scale;
  logic [15:0]             code_scale;

  always_comb begin
    case (late_modulation)
      2'd0: mean_scale = 16'd11585;
      2'd1: mean_scale = 16'd5181;
      2'd2: mean_scale = 16'd2528;
      default: mean_scale = 16'd1257;
    endcase
    case (late_modulation)
      2'd0: code_scale = 16'd16384;               // 2^17 / 8, the code shifts by 17 instead of 20
      2'd1: code_scale = 16'd26214;
      2'd2: code_scale = 16'd6242;
      default: code_scale = 16'd1542;
    endcase
  end

  assign share_load[0] = step[17] | step[22];
  assign share_load[1] = step[17] | step[22] | step[23];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      share_a[axis] = SHARE_A_W'(mean[axis]);
      share_b[axis] = mean_scale;
      if (step[17]) begin
        share_a[axis] = SHARE_A_W'(rounded[axis]);
        share_b[axis] = rounded[axis];
      end
    end
    if (step[22]) begin
      share_a[1] = SHARE_A_W'(variance[0]);
      share_b[1] = code_scale;
    end
  end

  // MEAN, SQUARE AND VARIANCE
  logic [SECOND_W:0]       square [2];
  logic signed [VARIANCE_W:0] difference [2];

  always_ff @(posedge mean_clk) begin
    mean <= rounded;
  end

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      square[axis] = (share_product[axis][SECOND_W:0] + 1'b1) >> 1;
      difference[axis] = $signed({1'b0, variance[axis]}) - $signed({1'b0, square[axis]});
    end
  end

  always_ff @(posedge variance_clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (step[16]) begin
        variance[axis] <= VARIANCE_W'(second[axis]);
      end else if (step[19]) begin
        variance[axis] <= difference[axis] < 0 ? '0 : VARIANCE_W'(difference[axis]);
      end
    end
    if (step[20]) begin
      variance[0] <= variance[0] + variance[1];
    end
  end

  // SCALED MEANS
  // round(mean * S_m / 2^14) from product bits 28 down to 13.
  logic signed [16:0]      scaled_rounded [2];
  logic signed [M_W-1:0]   scaled_value [2];
  logic signed [M_W-1:0]   scaled [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      scaled_rounded[axis] = ($signed(share_product[axis][19:4]) + 17'sd1) >>> 1;
      if (scaled_rounded[axis] > (2 ** (M_W - 1) - 1)) begin
        scaled_value[axis] = M_W'(2 ** (M_W - 1) - 1);
      end else if (scaled_rounded[axis] < -(2 ** (M_W - 1))) begin
        scaled_value[axis] = M_W'(-(2 ** (M_W - 1)));
      end else begin
        scaled_value[axis] = M_W'(scaled_rounded[axis]);
      end
    end
  end

  always_ff @(posedge first_clk) begin
    scaled[0] <= scaled_value[0];
  end

  always_ff @(posedge second_clk) begin
    scaled[1] <= scaled_value[1];
  end

  // VARIANCE CODE
  // round(sum * S_v / 2^20) from product bits 19 and up, or bits 16 and up for QPSK.
  logic [SHARE_P_W-7:0]    code_rounded;
  logic [VC_W-1:0]         code;

  assign code_rounded = code_qpsk ? (share_product[1][SHARE_P_W-1:7] + 1'b1) >> 1
                                  : (SHARE_P_W-6)'((share_product[1][SHARE_P_W-1:10] + 1'b1) >> 1);

  always_comb begin
    if (code_rounded > (2 ** VC_W - 1)) begin
      code = '1;
    end else if (code_rounded < code_least) begin
      code = code_least;
    end else begin
      code = VC_W'(code_rounded);
    end
  end

  always_ff @(posedge first_clk) begin
    soft_wdata[31:24] <= code;
  end

  assign soft_wdata[23:0] = {scaled[1], scaled[0]};

  // SOFT STORE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_we <= 1'b0;
    end else begin
      soft_we <= step[LAST-1];
    end
  end

endmodule
