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
  output logic [8*LLR_W-1:0]   result_llr,        // LLRs 2j, 2j + 1 held 6 - j cycles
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
  localparam int LAST = 27;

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
  // step[d] is high d cycles after a pass 1 result enters the demapper. Its LLRs of bit j come
  // out in step 9 - j and stay until step 16 - j.
  logic [LAST:1]           step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[LAST-1:1], pass1_next};
    end
  end

  assign busy = pass1_next | demap_busy | (|step);

  // CLOCK GATES
  logic [1:0]              chain_clk;
  logic [1:0]              mean_clk;
  logic                    variance_clk;
  logic                    sum_clk;
  logic                    tag_clk;
  logic                    late_clk;
  logic                    scaled_clk;
  logic                    write_clk;

  icic_clock_gate u_chain0_gate (
    .clk(clk),
    .enable(step[9] | step[11] | step[13] | ~rst_n),
    .test_enable(scan_en),
    .gclk(chain_clk[0])
  );

  icic_clock_gate u_chain1_gate (
    .clk(clk),
    .enable(step[10] | step[12] | step[14] | ~rst_n),
    .test_enable(scan_en),
    .gclk(chain_clk[1])
  );

  icic_clock_gate u_mean0_gate (
    .clk(clk),
    .enable(step[15] | ~rst_n),
    .test_enable(scan_en),
    .gclk(mean_clk[0])
  );

  icic_clock_gate u_mean1_gate (
    .clk(clk),
    .enable(step[16] | ~rst_n),
    .test_enable(scan_en),
    .gclk(mean_clk[1])
  );

  icic_clock_gate u_variance_gate (
    .clk(clk),
    .enable(step[15] | step[17] | step[18] | ~rst_n),
    .test_enable(scan_en),
    .gclk(variance_clk)
  );

  icic_clock_gate u_sum_gate (
    .clk(clk),
    .enable(step[19] | ~rst_n),
    .test_enable(scan_en),
    .gclk(sum_clk)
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

  icic_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(step[24] | ~rst_n),
    .test_enable(scan_en),
    .gclk(scaled_clk)
  );

  icic_clock_gate u_write_gate (
    .clk(clk),
    .enable(step[26] | ~rst_n),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  // CONTROL FIELDS
  // The demapper's tag holds up to step 13, a copy from there to step 20, and a second copy of
  // what the last steps need from there to the write.
  logic [1:0]              modulation;
  logic [VC_W-1:0]         var_floor;
  logic [7:0]              address;
  logic [1:0]              late_modulation;
  logic [7:0]              late_address;
  logic [VC_W-1:0]         code_least;
  logic                    code_qpsk;
  logic [1:0]              chain_modulation;

  assign chain_modulation = step[14] ? modulation : demap_tag[17:16];

  always_ff @(posedge tag_clk) begin
    modulation <= demap_tag[17:16];
    var_floor <= demap_tag[15:8];
    address <= demap_tag[7:0];
  end

  always_ff @(posedge late_clk) begin
    late_address <= address;
    late_modulation <= modulation;
    code_least <= var_floor == '0 ? VC_W'(1) : var_floor;
    code_qpsk <= modulation == 2'd0;
  end

  // SOFT BITS
  // Axis 0 reads label positions 3, 2, 1 and 0 in steps 8, 9, 11 and 13, and axis 1 a step
  // later, each a step before its use.
  logic [1:0]              position [2];
  logic signed [LLR_W-1:0] read_llr [2];
  logic [LLR_W-1:0]        read_absolute [2];
  logic [7:0]              read_magnitude [2];
  logic [10:0]             table_value [2];
  logic signed [SOFT_W-1:0] tanh_bit [2];

  assign position[0] = step[8] ? 2'd3 : step[9] ? 2'd2 : step[11] ? 2'd1 : 2'd0;
  assign position[1] = step[9] ? 2'd3 : step[10] ? 2'd2 : step[12] ? 2'd1 : 2'd0;

  for (genvar axis = 0; axis < 2; axis++) begin : g_tanh
    assign read_llr[axis] = demap_llr[(2*position[axis]+axis)*LLR_W +: LLR_W];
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
  // One multiplier forms round(t * y) for axis 0 in steps 10, 12 and 14 and for axis 1 in steps
  // 11, 13 and 15, with the rounding constant inside the product, the last of each the mean.
  // Position 3 needs no product, because the inner mean is still 1.0. Position p is a level
  // only when p <= modulation, and its constant is a = 2^(modulation + 1 - p).
  // Packed, because each axis loads on its own gated clock, which a memory cannot model.
  logic [1:0][INNER_W-1:0] inner;
  logic [1:0][SECOND_W-1:0] second;
  logic                    chain_axis;
  logic signed [MEAN_W-1:0] rounded;
  logic [1:0]              level_shift;
  logic                    level_active;
  logic [SECOND_W+2:0]     level_square;
  logic [INNER_W:0]        level_constant;
  logic                    chain_start [2];
  logic                    chain_inner [2];

  // The axis select is a register of its own to keep the step decoding off the product path.
  always_ff @(posedge clk) begin
    chain_axis <= step[10] | step[12] | step[14];
  end

  always_ff @(posedge clk) begin
    rounded <= MEAN_W'((tanh_bit[chain_axis] * $signed({1'b0, inner[chain_axis]}) + (1 <<< (T_FRAC - 1)))
                       >>> T_FRAC);
  end

  // Position 2 is updated in steps 11 and 12, position 1 in steps 13 and 14.
  assign chain_start[0] = step[9];
  assign chain_start[1] = step[10];
  assign chain_inner[0] = step[11];
  assign chain_inner[1] = step[12];
  assign level_active = (step[11] | step[12]) ? chain_modulation >= 2'd2 : chain_modulation != 2'd0;
  assign level_shift = (step[11] | step[12]) ? chain_modulation - 2'd2 : chain_modulation - 2'd1;
  assign level_constant = (INNER_W+1)'(1 << T_FRAC) << ({1'b0, level_shift} + 3'd1);
  assign level_square = (SECOND_W+3)'(1 << T_FRAC) << (2 * ({1'b0, level_shift} + 3'd1));

  for (genvar axis = 0; axis < 2; axis++) begin : g_chain
    always_ff @(posedge chain_clk[axis]) begin
      if (chain_start[axis]) begin
        if (chain_modulation == 2'd3) begin
          inner[axis] <= INNER_W'(2048 - tanh_bit[axis]);
          second[axis] <= SECOND_W'(5120 - 4 * tanh_bit[axis]);
        end else begin
          inner[axis] <= INNER_W'(1 << T_FRAC);
          second[axis] <= SECOND_W'(1 << T_FRAC);
        end
      end else if (level_active) begin
        inner[axis] <= INNER_W'(level_constant - rounded);
        second[axis] <= SECOND_W'(level_square - (rounded <<< ({1'b0, level_shift} + 3'd2)) + second[axis]);
      end
    end
  end

  // PRODUCTS ON THE DEMAPPER'S MULTIPLIERS
  // Each is loaded a step before: the squares in steps 16 (axis 0 multiplier) and 17 (axis 1),
  // the scaled means in steps 18 (axis 1 mean, axis 0 multiplier) and 23 (axis 0 mean, axis 1
  // multiplier), and the variance code in step 25. These phases of the slot are free on the
  // demapper's multipliers, and results come whole slots apart.
  logic [1:0][MEAN_W-1:0]  mean;                   // signed, packed as inner
  logic [VARIANCE_W-1:0]   variance [2];
  logic [VARIANCE_W-1:0]   variance_sum;
  logic [15:0]             mean_scale;
  logic [15:0]             code_scale;

  always_comb begin
    case (step[17] ? modulation : late_modulation)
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

  assign share_load[0] = step[15] | step[17];
  assign share_load[1] = step[16] | step[22] | step[24];

  always_comb begin
    share_a[0] = SHARE_A_W'(rounded);
    share_b[0] = rounded;
    if (step[17]) begin
      share_a[0] = SHARE_A_W'($signed(mean[1]));
      share_b[0] = mean_scale;
    end
    share_a[1] = SHARE_A_W'(rounded);
    share_b[1] = rounded;
    if (step[22]) begin
      share_a[1] = SHARE_A_W'($signed(mean[0]));
      share_b[1] = mean_scale;
    end else if (step[24]) begin
      share_a[1] = SHARE_A_W'(variance_sum);
      share_b[1] = code_scale;
    end
  end

  // MEAN, SQUARE AND VARIANCE
  logic [SECOND_W:0]       square [2];
  logic signed [VARIANCE_W:0] difference [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_mean
    always_ff @(posedge mean_clk[axis]) begin
      mean[axis] <= rounded;
    end
  end

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      square[axis] = (share_product[axis][SECOND_W:0] + 1'b1) >> 1;
      difference[axis] = $signed({1'b0, variance[axis]}) - $signed({1'b0, square[axis]});
    end
  end

  // Square 0 is on the axis 0 multiplier in step 17 and square 1 on axis 1 in step 18.
  always_ff @(posedge variance_clk) begin
    if (step[15]) begin
      for (int axis = 0; axis < 2; axis++) begin
        variance[axis] <= VARIANCE_W'(second[axis]);
      end
    end
    if (step[17]) begin
      variance[0] <= difference[0] < 0 ? '0 : VARIANCE_W'(difference[0]);
    end
    if (step[18]) begin
      variance[1] <= difference[1] < 0 ? '0 : VARIANCE_W'(difference[1]);
    end
  end

  // SCALED MEANS
  // round(mean * S_m / 2^14) from product bits 28 down to 13: axis 1 in step 19 from the axis 0
  // multiplier, axis 0 in step 24 from the axis 1 multiplier.
  logic signed [16:0]      scaled_rounded [2];
  logic signed [M_W-1:0]   scaled_value [2];
  logic signed [M_W-1:0]   scaled_i;

  always_comb begin
    for (int source = 0; source < 2; source++) begin
      scaled_rounded[source] = ($signed(share_product[source][19:4]) + 17'sd1) >>> 1;
      if (scaled_rounded[source] > (2 ** (M_W - 1) - 1)) begin
        scaled_value[source] = M_W'(2 ** (M_W - 1) - 1);
      end else if (scaled_rounded[source] < -(2 ** (M_W - 1))) begin
        scaled_value[source] = M_W'(-(2 ** (M_W - 1)));
      end else begin
        scaled_value[source] = M_W'(scaled_rounded[source]);
      end
    end
  end

  logic signed [M_W-1:0]   scaled_q;

  // The variance sum and the scaled mean of axis 1 come in the same step.
  always_ff @(posedge sum_clk) begin
    variance_sum <= variance[0] + variance[1];
    scaled_q <= scaled_value[0];
  end

  always_ff @(posedge scaled_clk) begin
    scaled_i <= scaled_value[1];
  end

  // VARIANCE CODE
  // round(sum * S_v / 2^20) from product bits 19 and up, or bits 16 and up for QPSK, in step 26.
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

  // SOFT STORE WRITE
  always_ff @(posedge write_clk) begin
    soft_addr <= late_address;
    soft_wdata <= {code, scaled_q, scaled_i};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_we <= 1'b0;
    end else begin
      soft_we <= step[LAST-1];
    end
  end

endmodule
