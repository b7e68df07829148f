// Max-log demapper that forms the eight LLRs of a symbol two at a time.
module icic_demapper
  import icic_pkg::*;
#(
  parameter int TAG_BITS = TAG_W
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,          // at most one every DEMAP_INTERVAL cycles
  input  logic [1:0]                in_modulation,
  input  logic [2*XE_W-1:0]         in_xe,
  input  logic [PE_W-1:0]           in_rho,
  input  logic [TAG_BITS-1:0]       in_tag,
  output logic                      out_valid,
  output logic [8*LLR_W-1:0]        out_llr,
  output logic [TAG_BITS-1:0]       out_tag
);

  localparam int STEP_W = 12;
  localparam int SHIFTED_W = XE_W + 3;
  localparam int WEIGHT_W = PE_W + STEP_W;
  localparam int ERROR_W = XE_W + 1;
  localparam int TERM_W = ERROR_W + 3;
  localparam int W_LOW = 14;
  localparam int W_HIGH = WEIGHT_W - W_LOW;
  localparam int T_LOW = 10;
  localparam int T_HIGH = TERM_W - T_LOW;
  localparam int PRODUCT_W = WEIGHT_W + TERM_W + 1;
  localparam int LLR_SHIFT = 2 * XE_FRAC + PE_FRAC - LLR_FRAC - 2;

  // Pipeline data registers load every cycle and only the valid bits are reset, which keeps
  // the enable nets small. Only the level stage holds its value while the four bits are formed.

  // INPUT STAGE
  logic                          input_valid;
  logic [1:0]                    input_modulation;
  logic signed [XE_W-1:0]        input_x [2];
  logic [PE_W-1:0]               input_rho;
  logic [TAG_BITS-1:0]           input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_modulation <= in_modulation;
    input_x[0] <= in_xe[XE_W-1:0];
    input_x[1] <= in_xe[2*XE_W-1:XE_W];
    input_rho <= in_rho;
    input_tag <= in_tag;
  end

  // LEVEL STEP
  function automatic logic [STEP_W-1:0] level_step(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 12'd2896;
      2'd1: return 12'd1295;
      2'd2: return 12'd632;
      default: return 12'd314;
    endcase
  endfunction

  // SHIFT AND WEIGHT HALVES
  // x + M*c, and rho times the two 6-bit halves of c.
  logic                          shift_valid;
  logic [1:0]                    shift_modulation;
  logic signed [XE_W-1:0]        shift_x [2];
  logic signed [SHIFTED_W-1:0]   shift_value [2];
  logic [PE_W+5:0]               shift_weight_low;
  logic [PE_W+5:0]               shift_weight_high;
  logic [STEP_W:0]               shift_pitch;
  logic [TAG_BITS-1:0]           shift_tag;
  logic [STEP_W-1:0]             input_step;
  logic [STEP_W+4:0]             input_offset;

  assign input_step = level_step(input_modulation);
  assign input_offset = {5'd0, input_step} << ({1'b0, input_modulation} + 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_modulation <= input_modulation;
    shift_tag <= input_tag;
    shift_pitch <= {input_step, 1'b0};
    shift_weight_low <= input_rho * input_step[5:0];
    shift_weight_high <= input_rho * input_step[11:6];
    for (int axis = 0; axis < 2; axis++) begin
      shift_x[axis] <= input_x[axis];
      shift_value[axis] <= SHIFTED_W'(input_x[axis]) + $signed({1'b0, input_offset});
    end
  end

  // NEAREST LEVEL
  // floor(shifted / 2c) by restoring division over two stages, clamped to the level count.
  logic                          divide_valid;
  logic [1:0]                    divide_modulation;
  logic signed [XE_W-1:0]        divide_x [2];
  logic [SHIFTED_W-1:0]          divide_remainder [2];
  logic [1:0]                    divide_quotient [2];
  logic                          divide_low [2];         // x below the lowest level's region
  logic                          divide_high [2];        // x past 16 level regions
  logic [STEP_W:0]               divide_pitch;
  logic [WEIGHT_W-1:0]           divide_weight;
  logic [TAG_BITS-1:0]           divide_tag;
  logic [SHIFTED_W-1:0]          upper_remainder [2][3];
  logic [1:0]                    upper_quotient [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      upper_remainder[axis][2] = shift_value[axis];
      for (int position = 1; position >= 0; position--) begin
        upper_quotient[axis][position] = upper_remainder[axis][position+1] >= (SHIFTED_W'(shift_pitch) << (position + 2));
        if (upper_quotient[axis][position]) begin
          upper_remainder[axis][position] = upper_remainder[axis][position+1] - (SHIFTED_W'(shift_pitch) << (position + 2));
        end else begin
          upper_remainder[axis][position] = upper_remainder[axis][position+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    divide_modulation <= shift_modulation;
    divide_tag <= shift_tag;
    divide_pitch <= shift_pitch;
    divide_weight <= WEIGHT_W'(shift_weight_high) * 64 + WEIGHT_W'(shift_weight_low);
    for (int axis = 0; axis < 2; axis++) begin
      divide_x[axis] <= shift_x[axis];
      divide_remainder[axis] <= upper_remainder[axis][0];
      divide_quotient[axis] <= upper_quotient[axis];
      divide_low[axis] <= shift_value[axis] < 0;
      divide_high[axis] <= shift_value[axis] >= $signed(SHIFTED_W'(shift_pitch) << 4);
    end
  end

  logic                          level_valid;
  logic [1:0]                    level_modulation;
  logic signed [XE_W-1:0]        level_x [2];
  logic [3:0]                    level_index [2];
  logic [WEIGHT_W-1:0]           level_weight;
  logic [TAG_BITS-1:0]           level_tag;
  logic [3:0]                    next_level [2];
  logic [3:0]                    divide_last;
  logic [SHIFTED_W-1:0]          lower_remainder [2][3];
  logic [3:0]                    quotient [2];

  assign divide_last = 4'((5'd2 << divide_modulation) - 5'd1);

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      lower_remainder[axis][2] = divide_remainder[axis];
      quotient[axis][3:2] = divide_quotient[axis];
      for (int position = 1; position >= 0; position--) begin
        quotient[axis][position] = lower_remainder[axis][position+1] >= (SHIFTED_W'(divide_pitch) << position);
        if (quotient[axis][position]) begin
          lower_remainder[axis][position] = lower_remainder[axis][position+1] - (SHIFTED_W'(divide_pitch) << position);
        end else begin
          lower_remainder[axis][position] = lower_remainder[axis][position+1];
        end
      end
      if (divide_low[axis]) begin
        next_level[axis] = 4'd0;
      end else if (divide_high[axis] || quotient[axis] > divide_last) begin
        next_level[axis] = divide_last;
      end else begin
        next_level[axis] = quotient[axis];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= divide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_valid) begin
      level_modulation <= divide_modulation;
      level_weight <= divide_weight;
      level_tag <= divide_tag;
      for (int axis = 0; axis < 2; axis++) begin
        level_x[axis] <= divide_x[axis];
        level_index[axis] <= next_level[axis];
      end
    end
  end

  // BIT SEQUENCE
  // Bit 0 is taken in the cycle that the level arrives, bits 1 to 3 in the next three.
  logic                          sequence_busy;
  logic [1:0]                    sequence_count;
  logic                          sequence_active;
  logic [1:0]                    sequence_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      sequence_count <= 2'd0;
    end else if (level_valid) begin
      sequence_busy <= 1'b1;
      sequence_count <= 2'd1;
    end else if (sequence_busy) begin
      sequence_busy <= sequence_count != 2'd3;
      sequence_count <= sequence_count + 2'd1;
    end
  end

  assign sequence_active = level_valid | sequence_busy;
  assign sequence_bit = level_valid ? 2'd0 : sequence_count;

  // TABLE READ
  logic                          pick_valid;
  logic [1:0]                    pick_bit;
  logic                          pick_unused;
  logic [6:0]                    pick_digits [2];
  logic signed [13:0]            pick_midpoint [2];
  logic signed [XE_W-1:0]        pick_x [2];
  logic [WEIGHT_W-1:0]           pick_weight;
  logic [TAG_BITS-1:0]           pick_tag;
  logic [6:0]                    table_digits [2];
  logic [13:0]                   table_midpoint [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_table
    icic_demapper_table u_table (
      .modulation(level_modulation),
      .level(level_index[axis]),
      .bit_index(sequence_bit),
      .digits(table_digits[axis]),
      .midpoint(table_midpoint[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= sequence_active;
    end
  end

  always_ff @(posedge clk) begin
    pick_bit <= sequence_bit;
    pick_unused <= sequence_bit > level_modulation;
    pick_weight <= level_weight;
    for (int axis = 0; axis < 2; axis++) begin
      pick_digits[axis] <= table_digits[axis];
      pick_midpoint[axis] <= table_midpoint[axis];
      pick_x[axis] <= level_x[axis];
    end
    if (sequence_active && sequence_bit == 2'd3) begin
      pick_tag <= level_tag;
    end
  end

  // SHIFTED ERRORS
  // e = x - sigma*c, and delta*e as the sum of two shifted copies of e, each negated in the
  // adder of the next stage by inverting it and adding one.
  logic                          copy_valid;
  logic [1:0]                    copy_bit;
  logic                          copy_unused;
  logic signed [TERM_W-1:0]      copy_first [2];
  logic signed [TERM_W-1:0]      copy_second [2];
  logic                          copy_negate [2];
  logic                          copy_subtract [2];
  logic [WEIGHT_W-1:0]           copy_weight;
  logic signed [ERROR_W-1:0]     pick_error [2];
  logic signed [TERM_W-1:0]      shifted_first [2];
  logic signed [TERM_W-1:0]      shifted_second [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      pick_error[axis] = ERROR_W'(pick_x[axis]) - ERROR_W'(pick_midpoint[axis]);
      shifted_first[axis] = TERM_W'(pick_error[axis]) <<< pick_digits[axis][6:5];
      shifted_second[axis] = TERM_W'(pick_error[axis]) <<< pick_digits[axis][3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_bit <= pick_bit;
    copy_unused <= pick_unused;
    copy_weight <= pick_weight;
    for (int axis = 0; axis < 2; axis++) begin
      copy_first[axis] <= shifted_first[axis];
      copy_second[axis] <= pick_digits[axis][1] ? shifted_second[axis] : '0;
      copy_negate[axis] <= pick_digits[axis][4];
      copy_subtract[axis] <= pick_digits[axis][1] & pick_digits[axis][0];
    end
  end

  // DISTANCE TERM
  logic                          term_valid;
  logic [1:0]                    term_bit;
  logic                          term_unused;
  logic signed [TERM_W-1:0]      term_value [2];
  logic [WEIGHT_W-1:0]           term_weight;
  logic [TAG_BITS-1:0]           term_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_bit <= copy_bit;
    term_unused <= copy_unused;
    term_weight <= copy_weight;
    for (int axis = 0; axis < 2; axis++) begin
      term_value[axis] <= (copy_first[axis] ^ {TERM_W{copy_negate[axis]}})
        + (copy_second[axis] ^ {TERM_W{copy_subtract[axis]}})
        + TERM_W'(copy_negate[axis]) + TERM_W'(copy_subtract[axis]);
    end
    if (copy_valid && copy_bit == 2'd3) begin
      term_tag <= pick_tag;
    end
  end

  // WEIGHTED PARTS
  // Weight and term are each cut in two, so that each of the four products fits one cycle.
  logic                          part_valid;
  logic [1:0]                    part_bit;
  logic                          part_unused;
  logic [W_LOW+T_LOW-1:0]        part_ll [2];
  logic signed [W_LOW+T_HIGH:0]  part_lh [2];
  logic [W_HIGH+T_LOW-1:0]       part_hl [2];
  logic signed [W_HIGH+T_HIGH:0] part_hh [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_bit <= term_bit;
    part_unused <= term_unused;
    for (int axis = 0; axis < 2; axis++) begin
      part_ll[axis] <= term_weight[W_LOW-1:0] * term_value[axis][T_LOW-1:0];
      part_lh[axis] <= $signed({1'b0, term_weight[W_LOW-1:0]}) * $signed(term_value[axis][TERM_W-1:T_LOW]);
      part_hl[axis] <= term_weight[WEIGHT_W-1:W_LOW] * term_value[axis][T_LOW-1:0];
      part_hh[axis] <= $signed({1'b0, term_weight[WEIGHT_W-1:W_LOW]}) * $signed(term_value[axis][TERM_W-1:T_LOW]);
    end
  end

  // PARTIAL SUMS
  logic                          pair_valid;
  logic [1:0]                    pair_bit;
  logic                          pair_unused;
  logic signed [PRODUCT_W-W_LOW-1:0] pair_high [2];    // weight high half times the term, at 2^W_LOW
  logic signed [W_LOW+TERM_W:0]  pair_low [2];           // weight low half times the term

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_bit <= part_bit;
    pair_unused <= part_unused;
    for (int axis = 0; axis < 2; axis++) begin
      pair_high[axis] <= ((PRODUCT_W-W_LOW)'(part_hh[axis]) <<< T_LOW) + (PRODUCT_W-W_LOW)'(part_hl[axis]);
      pair_low[axis] <= ((W_LOW+TERM_W+1)'(part_lh[axis]) <<< T_LOW) + (W_LOW+TERM_W+1)'(part_ll[axis]);
    end
  end

  // ROUND AND SATURATE
  logic signed [PRODUCT_W-1:0]   full_product [2];
  logic signed [PRODUCT_W-LLR_SHIFT-1:0] rounded [2];
  logic signed [LLR_W-1:0]       llr_value [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      full_product[axis] = (PRODUCT_W'(pair_high[axis]) <<< W_LOW) + PRODUCT_W'(pair_low[axis])
        + (PRODUCT_W'(1) <<< (LLR_SHIFT - 1));
      rounded[axis] = full_product[axis][PRODUCT_W-1:LLR_SHIFT];
      if (rounded[axis] > (2 ** (LLR_W - 1) - 1)) begin
        llr_value[axis] = LLR_W'(2 ** (LLR_W - 1) - 1);
      end else if (rounded[axis] < -(2 ** (LLR_W - 1))) begin
        llr_value[axis] = LLR_W'(-(2 ** (LLR_W - 1)));
      end else begin
        llr_value[axis] = LLR_W'(rounded[axis]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int axis = 0; axis < 2; axis++) begin
        out_llr[(2*pair_bit+axis)*LLR_W +: LLR_W] <= pair_unused ? '0 : llr_value[axis];
      end
      if (pair_bit == 2'd3) begin
        out_tag <= term_tag;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pair_valid && pair_bit == 2'd3;
    end
  end

endmodule
