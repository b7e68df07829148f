// Soft-symbol unit that turns pass 1 results into the mean and variance code of each symbol.
module icic_soft_symbol
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,          // at most one a slot
  input  logic [TAG_W-1:0]     in_tag,
  input  logic [2*XE_W-1:0]    in_xe,
  input  logic [PE_W-1:0]      in_rho,
  input  logic [1:0]           in_modulation,
  input  logic [VC_W-1:0]      in_var_floor,
  output logic                 soft_we,
  output logic [7:0]           soft_addr,
  output logic [31:0]          soft_wdata
);

  localparam int T_FRAC = 10;
  localparam int BIT_W = 12;                     // tanh(LLR/2), frac 10
  localparam int INNER_W = 14;                   // inner mean, 1.0 to 15.0 in frac 10
  localparam int MEAN_W = 16;
  localparam int SECOND_W = 20;
  localparam int HALF_W = 7;
  localparam int CHAIN_W = BIT_W + INNER_W + 1;
  localparam int CONTROL_W = 8 + 2 + VC_W;
  localparam int STEPS = 14;

  // DEMAPPER
  // The control fields ride in the demapper's tag.
  logic                    demap_valid;
  logic [8*LLR_W-1:0]      demap_llr;
  logic [CONTROL_W-1:0]    demap_control;

  icic_demapper #(
    .TAG_BITS(CONTROL_W)
  ) u_demapper (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_modulation(in_modulation),
    .in_xe(in_xe),
    .in_rho(in_rho),
    .in_tag({in_var_floor, in_modulation, in_tag[7:0]}),
    .out_valid(demap_valid),
    .out_llr(demap_llr),
    .out_tag(demap_control)
  );

  // STEP SEQUENCE
  // step[k] is high k + 1 cycles after the demapper's output pulse.
  logic [STEPS-1:0]        step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], demap_valid};
    end
  end

  // CONTROL FIELDS
  logic [1:0]              modulation;
  logic [VC_W-1:0]         var_floor;
  logic [7:0]              address;
  logic [1:0]              late_modulation;
  logic [VC_W-1:0]         late_floor;
  logic [7:0]              late_address;

  always_ff @(posedge clk) begin
    if (demap_valid) begin
      var_floor <= demap_control[CONTROL_W-1 -: VC_W];
      modulation <= demap_control[9:8];
      address <= demap_control[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step[5]) begin
      late_modulation <= modulation;
      late_floor <= var_floor;
      late_address <= address;
    end
  end

  // TANH TABLE
  // The next input's LLRs overwrite label bits 0 and 1 four cycles after the output pulse and
  // the higher bits one cycle apart after that, so the bits are read from the top down at once.
  logic                    read_step;
  logic [1:0]              read_position;
  logic signed [LLR_W-1:0] read_llr [2];
  logic [LLR_W:0]          read_absolute [2];
  logic [7:0]              read_magnitude [2];
  logic [10:0]             table_value [2];
  logic signed [BIT_W-1:0] soft_bit [2][4];

  assign read_step = demap_valid | step[0] | step[1] | step[2];
  assign read_position = demap_valid ? 2'd3 : step[0] ? 2'd2 : step[1] ? 2'd1 : 2'd0;

  for (genvar axis = 0; axis < 2; axis++) begin : g_table
    assign read_llr[axis] = demap_llr[(2*read_position+axis)*LLR_W +: LLR_W];
    assign read_absolute[axis] = read_llr[axis] < 0 ? -(LLR_W+1)'(read_llr[axis]) : (LLR_W+1)'(read_llr[axis]);
    assign read_magnitude[axis] = read_absolute[axis] > 255 ? 8'd255 : read_absolute[axis][7:0];

    icic_soft_symbol_tanh u_tanh (
      .magnitude(read_magnitude[axis]),
      .value(table_value[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      for (int axis = 0; axis < 2; axis++) begin
        if (read_llr[axis] < 0) begin
          soft_bit[axis][read_position] <= -$signed({1'b0, table_value[axis]});
        end else begin
          soft_bit[axis][read_position] <= $signed({1'b0, table_value[axis]});
        end
      end
    end
  end

  // NESTED LEVELS AND MEAN
  // One multiplier an axis, two cycles a product: levels for label positions 3, 2 and 1 are
  // issued in steps 0, 2 and 4 and the mean in step 6. Each is split at bit HALF_W of the
  // inner mean, which is always positive.
  logic                           chain_issue;
  logic [1:0]                     chain_position;
  logic                           chain_active;
  logic [1:0]                     chain_shift;
  logic                           level_active;
  logic [1:0]                     level_shift;
  logic                           chain_mean;
  logic [INNER_W-1:0]             inner [2];
  logic signed [SECOND_W-1:0]     second [2];
  logic signed [BIT_W+HALF_W:0]   chain_low [2];
  logic signed [BIT_W+HALF_W:0]   chain_high [2];
  logic signed [CHAIN_W-1:0]     chain_sum [2];
  logic signed [SECOND_W-1:0]     chain_rounded [2];
  logic signed [SECOND_W-1:0]     level_constant;
  logic signed [SECOND_W-1:0]     level_square;
  logic signed [MEAN_W-1:0]       mean [2];

  assign chain_issue = step[0] | step[2] | step[4] | step[6];
  assign chain_position = step[0] ? 2'd3 : step[2] ? 2'd2 : step[4] ? 2'd1 : 2'd0;

  // Position p is a level only when p <= modulation; its constant is 2^(modulation + 1 - p).
  always_ff @(posedge clk) begin
    if (chain_issue) begin
      chain_active <= chain_position != 2'd0 && chain_position <= modulation;
      chain_shift <= modulation - chain_position;
      chain_mean <= chain_position == 2'd0;
      for (int axis = 0; axis < 2; axis++) begin
        chain_low[axis] <= soft_bit[axis][chain_position] * $signed({1'b0, inner[axis][HALF_W-1:0]});
        chain_high[axis] <= soft_bit[axis][chain_position] * $signed({1'b0, inner[axis][INNER_W-1:HALF_W]});
      end
    end
  end

  assign level_active = chain_active & (step[1] | step[3] | step[5]);
  assign level_shift = chain_shift;
  assign level_constant = SECOND_W'(1 << T_FRAC) <<< ({1'b0, level_shift} + 3'd1);
  assign level_square = SECOND_W'(1 << T_FRAC) <<< (2 * ({1'b0, level_shift} + 3'd1));

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      chain_sum[axis] = (CHAIN_W'(chain_high[axis]) <<< HALF_W) + CHAIN_W'(chain_low[axis]);
      chain_rounded[axis] = SECOND_W'((chain_sum[axis] + (1 <<< (T_FRAC - 1))) >>> T_FRAC);
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (demap_valid) begin
        inner[axis] <= INNER_W'(1 << T_FRAC);
        second[axis] <= SECOND_W'(1 << T_FRAC);
      end else if (level_active) begin
        inner[axis] <= INNER_W'(level_constant - chain_rounded[axis]);
        second[axis] <= level_square - (chain_rounded[axis] <<< ({1'b0, level_shift} + 3'd2)) + second[axis];
      end
      if (step[7]) begin
        mean[axis] <= MEAN_W'(chain_rounded[axis]);
      end
    end
  end

  // SQUARE AND SCALED MEAN
  logic [INNER_W-1:0]             magnitude [2];
  logic [INNER_W+HALF_W-1:0]      square_low [2];
  logic [INNER_W+HALF_W-1:0]      square_high [2];
  logic signed [MEAN_W+14:0]      scaled [2];
  logic signed [SECOND_W-1:0]     late_second [2];
  logic signed [SECOND_W-1:0]     square [2];
  logic signed [M_W-1:0]          mean_out [2];
  logic [2*INNER_W-1:0]           square_sum [2];
  logic signed [MEAN_W:0]         scaled_rounded [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      magnitude[axis] = mean[axis] < 0 ? INNER_W'(-mean[axis]) : INNER_W'(mean[axis]);
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      late_second <= second;
    end
    if (step[8]) begin
      for (int axis = 0; axis < 2; axis++) begin
        square_low[axis] <= magnitude[axis] * magnitude[axis][HALF_W-1:0];
        square_high[axis] <= magnitude[axis] * magnitude[axis][INNER_W-1:HALF_W];
        case (late_modulation)
          2'd0: scaled[axis] <= mean[axis] * $signed(15'd11585);
          2'd1: scaled[axis] <= mean[axis] * $signed(15'd5181);
          2'd2: scaled[axis] <= mean[axis] * $signed(15'd2528);
          default: scaled[axis] <= mean[axis] * $signed(15'd1257);
        endcase
      end
    end
  end

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      square_sum[axis] = (2*INNER_W)'(square_high[axis]) << HALF_W;
      square_sum[axis] = square_sum[axis] + (2*INNER_W)'(square_low[axis]);
      scaled_rounded[axis] = (MEAN_W+1)'((scaled[axis] + (1 <<< 13)) >>> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (step[9]) begin
      for (int axis = 0; axis < 2; axis++) begin
        square[axis] <= SECOND_W'((square_sum[axis] + (1 << (T_FRAC - 1))) >> T_FRAC);
        if (scaled_rounded[axis] > (2 ** (M_W - 1) - 1)) begin
          mean_out[axis] <= M_W'(2 ** (M_W - 1) - 1);
        end else if (scaled_rounded[axis] < -(2 ** (M_W - 1))) begin
          mean_out[axis] <= M_W'(-(2 ** (M_W - 1)));
        end else begin
          mean_out[axis] <= M_W'(scaled_rounded[axis]);
        end
      end
    end
  end

  // VARIANCE CODE
  logic [SECOND_W:0]       variance [2];
  logic [SECOND_W:0]       variance_sum;
  logic [SECOND_W+17:0]    code_product;
  logic [SECOND_W+17:0]    code_rounded;
  logic [VC_W-1:0]         code_least;
  logic [VC_W-1:0]         code;
  logic signed [M_W-1:0]   late_mean [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      variance[axis] = late_second[axis] > square[axis] ? (SECOND_W+1)'(late_second[axis] - square[axis]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (step[10]) begin
      variance_sum <= variance[0] + variance[1];
      late_mean <= mean_out;
    end
    if (step[11]) begin
      case (late_modulation)
        2'd0: code_product <= (SECOND_W+18)'(variance_sum) << 17;
        2'd1: code_product <= variance_sum * 15'd26214;
        2'd2: code_product <= variance_sum * 15'd6242;
        default: code_product <= variance_sum * 15'd1542;
      endcase
    end
  end

  assign code_rounded = (code_product + (1 << 19)) >> 20;
  assign code_least = late_floor == '0 ? VC_W'(1) : late_floor;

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
      soft_we <= step[12];
    end
  end

  always_ff @(posedge clk) begin
    if (step[12]) begin
      soft_addr <= late_address;
      soft_wdata <= {code, late_mean[1], late_mean[0]};
    end
  end

endmodule
