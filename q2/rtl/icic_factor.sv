// Banded LDL^H factor and forward substitution of one lane at Q = 2, one Gram row every SLOT cycles or more.
module icic_factor
  import icic_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                row_valid,
  input  logic                row_first,
  input  logic [TAG_W-1:0]    row_tag,
  input  logic [A_W-1:0]      a_diag,
  input  logic [P*2*A_W-1:0]  a_off,
  input  logic [2*B_W-1:0]    b,
  output logic                store_valid,
  output logic [TAG_W-1:0]    store_tag,
  output logic [FACTOR_W-1:0] store_word
);

  // The schedule below is written for the bandwidth P = 4 of Q = 2.
  if (Q != 2) begin : g_unsupported
    icic_factor_builds_q2_only unsupported ();
  end

  // INTERNAL FORMATS
  localparam int U_W = 20;                      // u terms, frac 16
  localparam int ACC_W = 25;                    // partial sum of a u term, frac 16
  localparam int WS_W = 24;                     // pre-shifted cross term, frac 18
  localparam int GS_W = 27;                     // pre-shifted squared magnitude, frac 18, unsigned
  localparam int PD_W = 26;                     // pivot, frac 18, unsigned
  localparam int PD_FRAC = 18;
  localparam int PS_W = 42;                     // pair unit products and their sum
  localparam int MX_W = 28;                     // mantissa unit operand
  localparam int MS_W = 46;                     // mantissa unit sum
  localparam int LOOP_W = 29;                   // loop term, frac 18
  localparam int C_W = B_W + 3;                 // forward partial sum, frac 16
  localparam int TERM_SHIFT = L_FRAC + Z_FRAC - 16;
  localparam int Z_SHIFT = 16 - Z_FRAC;
  localparam int F_W = C_W + TERM_SHIFT + 2;    // forward unit sum
  localparam int L_SHIFT = 32 - L_FRAC;         // L = round(u * M * 2^E / 2^L_SHIFT)
  localparam int LAST = 25;

  // Rounding constants of the forward unit: a term, and z on top of the last term.
  localparam int TERM_HALF = (TERM_SHIFT > 0) ? (1 << (TERM_SHIFT - 1)) - 1 : 0;
  localparam int Z_HALF = 1 << (TERM_SHIFT + Z_SHIFT - 1);

  if (TERM_SHIFT < 0) begin : g_term_shift
    icic_factor_needs_l_frac_of_4_or_more unsupported ();
  end

  if (Z_SHIFT < 1) begin : g_z_shift
    icic_factor_needs_z_frac_below_16 unsupported ();
  end

  // STAGES
  // A row enters stage 0 the cycle after row_valid. A unit serves a row at stages within a span of seven,
  // so two rows never meet in a unit when they come SLOT cycles or more apart. Each unit loads its
  // operands at the stage before its work, picked by the stage that holds a row.
  //   pair A           1 C43 real, 2 C43 imag, 3 C42 real, 4 C42 imag, 5 C41 real, 6 C41 imag, 7 |u4|^2
  //   mantissa A       3 T43 real, 4 T43 imag, 5 T42 real, 6 T42 imag, 7 T41 real, 8 T41 imag, 9 Q4
  //   pair B           6 C32 real, 7 C32 imag, 8 C31 real, 9 C31 imag, 10 |u3|^2, 11 C21 real, 12 C21 imag
  //   mantissa B       8 T32 real, 9 T32 imag, 10 T31 real, 11 T31 imag, 12 Q3, 13 T21 real, 14 T21 imag
  //   pair C           10 L4 real, 11 L4 imag, 12 L3 real, 13 |u2|^2, 14 L3 imag, 16 |u1|^2
  //   mantissa C       16 Q2, 17 L2 real, 18 L2 imag, 19 Q1 (pivot loop), 20 L1 real, 21 L1 imag
  //   pivot loop       18 M(t-1) loaded, 19 product, 20 subtract, 21 normalize (E), 22 table, 23 and 24 interpolate (M)
  //   forward unit     17 F4, 19 F3, 21 F2, 23 F1, z at 24
  //   store word       25
  // Ckm is u(t, t-k) * conj(u(t-m, t-k)) and Tkm its term of u(t, t-m), both with r(t-k). Qk is the pivot
  // term of u(t, t-k), Lk is L(t, t-k) and Fk is the forward term L(t, t-k) z(t-k). A pair unit's sum is
  // shifted and saturated in the stage after it, and a mantissa unit's result is taken in the stage after.
  // Pair C's squares are registered once more before mantissa unit C takes them.

  // SIGNED HELPERS
  function automatic logic signed [U_W-1:0] saturate_u(input logic signed [A_W-1:0] value);
    if (value[A_W-1:U_W-1] != '0 && value[A_W-1:U_W-1] != '1) begin
      return {value[A_W-1], {(U_W-1){~value[A_W-1]}}};
    end
    return U_W'(value);
  endfunction

  function automatic logic signed [U_W-1:0] saturate_term(input logic signed [MS_W-19:0] value);
    if (value[MS_W-19:U_W-1] != '0 && value[MS_W-19:U_W-1] != '1) begin
      return {value[MS_W-19], {(U_W-1){~value[MS_W-19]}}};
    end
    return U_W'(value);
  endfunction

  // A pivot term is never negative, so the partial pivot may be held at 0 after every term, as the final one.
  function automatic logic [PD_W-1:0] clamp_pivot(input logic signed [MS_W-17:0] value);
    return value[MS_W-17] ? '0 : PD_W'(value);
  endfunction

  // Shift codes: a pre-shift (14 - E) and an L shift (L_SHIFT - E), each plus 4 in a pair unit, whose
  // sum is widened by 4 bits for the left shifts of a pre-shift.
  function automatic logic [5:0] pre_code(input logic signed [RE_W-1:0] exponent);
    return 6'(7'(18) - 7'(exponent));
  endfunction

  function automatic logic [5:0] l_code(input logic signed [RE_W-1:0] exponent, input int offset);
    return 6'(7'(L_SHIFT + offset) - 7'(exponent));
  endfunction

  function automatic logic signed [PS_W-1:0] pair_half(input logic [5:0] code);
    if (code <= 6'd4) begin
      return '0;
    end
    return PS_W'(1) << (code - 6'd5);
  endfunction

  // A operand of a mantissa unit: a u term less round(ws * M / 2^18), or a pivot less round(gs * M / 2^16).
  function automatic logic signed [MS_W-1:0] term_base(input logic signed [ACC_W-1:0] partial);
    return (MS_W'(partial) <<< 18) + MS_W'((1 << 17) - 1);
  endfunction

  function automatic logic signed [MS_W-1:0] pivot_base(input logic [PD_W-1:0] partial);
    return (MS_W'({1'b0, partial}) <<< 16) + MS_W'((1 << 15) - 1);
  endfunction

  // CONTROL
  // Rows come SLOT cycles or more apart, so stages 0 to 6, 7 to 13, 14 to 20 and 21 to 25 hold one row
  // each at most. The row of each group carries its place in the history rings and the number of rows
  // before it in its sweep.
  typedef struct packed {
    logic [1:0] index;                          // ring place, the row count modulo 4
    logic [2:0] depth;                          // rows before it in its sweep, up to P
  } slot_t;

  logic [LAST:0] valid_q;                       // a row sits in stage s
  logic [1:0] index_count_q;
  logic [2:0] depth_count_q;
  slot_t slot_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      index_count_q <= '0;
      depth_count_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:0], row_valid};
      if (row_valid) begin
        index_count_q <= index_count_q + 2'd1;
        if (row_first) begin
          depth_count_q <= 3'd1;
        end else if (depth_count_q != 3'(P)) begin
          depth_count_q <= depth_count_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      slot_q[0].index <= index_count_q;
      slot_q[0].depth <= row_first ? 3'd0 : depth_count_q;
    end
    if (valid_q[6]) begin
      slot_q[1] <= slot_q[0];
    end
    if (valid_q[13]) begin
      slot_q[2] <= slot_q[1];
    end
    if (valid_q[20]) begin
      slot_q[3] <= slot_q[2];
    end
  end

  // ROW INPUTS
  // The inputs hold until stage 6. u4, a1 imaginary, a0, b and the tag are copied on for later stages.
  logic signed [U_W-1:0] a_re_q [1:4];
  logic signed [U_W-1:0] a_im_q [1:4];
  logic [A_W-1:0] a0_q;
  logic signed [B_W-1:0] b_re_q;
  logic signed [B_W-1:0] b_im_q;
  logic [TAG_W-1:0] tag_q;
  logic signed [U_W-1:0] u4_re_q;               // stages 7 to 13
  logic signed [U_W-1:0] u4_im_q;
  logic signed [B_W-1:0] b_re_middle_q;         // stages 7 to 13
  logic signed [B_W-1:0] b_im_middle_q;
  logic signed [B_W-1:0] b_re_late_q;           // stages 14 to 20
  logic signed [B_W-1:0] b_im_late_q;
  logic [TAG_W-1:0] tag_middle_q;
  logic [TAG_W-1:0] tag_late_q;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int k = 1; k <= P; k++) begin
        a_re_q[k] <= saturate_u(a_off[(k-1)*2*A_W +: A_W]);
        a_im_q[k] <= saturate_u(a_off[(k-1)*2*A_W+A_W +: A_W]);
      end
      a0_q <= a_diag;
      b_re_q <= b[0 +: B_W];
      b_im_q <= b[B_W +: B_W];
      tag_q <= row_tag;
    end
    if (valid_q[6]) begin
      u4_re_q <= a_re_q[4];
      u4_im_q <= a_im_q[4];
      b_re_middle_q <= b_re_q;
      b_im_middle_q <= b_im_q;
      tag_middle_q <= tag_q;
    end
    if (valid_q[13]) begin
      b_re_late_q <= b_re_middle_q;
      b_im_late_q <= b_im_middle_q;
      tag_late_q <= tag_middle_q;
    end
  end

  // HISTORY
  // M, E, z and u(t, t-1) of the last four rows sit in rings by the row count modulo 4, u(t, t-2) and
  // u(t, t-3) of the last two by parity. A row writes each of them after every reader of the value it
  // replaces. Values of rows outside the sweep are read as zero.
  logic [RM_W-1:0] m_q [4];
  logic signed [RE_W-1:0] e_q [4];
  logic signed [Z_W-1:0] z_re_q [4];
  logic signed [Z_W-1:0] z_im_q [4];
  logic signed [U_W-1:0] u1_re_q [4];
  logic signed [U_W-1:0] u1_im_q [4];
  logic signed [U_W-1:0] u2_re_q [2];
  logic signed [U_W-1:0] u2_im_q [2];
  logic signed [U_W-1:0] u3_re_q [2];
  logic signed [U_W-1:0] u3_im_q [2];

  function automatic logic [1:0] back(input slot_t slot, input int k);
    return slot.index - 2'(k);
  endfunction

  function automatic logic present(input slot_t slot, input int k);
    return slot.depth >= 3'(k);
  endfunction

  function automatic logic [RM_W-1:0] older_m(input slot_t slot, input int k);
    return present(slot, k) ? m_q[back(slot, k)] : '0;
  endfunction

  function automatic logic signed [RE_W-1:0] older_e(input slot_t slot, input int k);
    return present(slot, k) ? e_q[back(slot, k)] : '0;
  endfunction

  // Terms of older rows that the cross products take, u(t-m, t-k) as vkm, by the group that reads them.
  logic signed [U_W-1:0] v31_re, v31_im;        // u(t-3, t-4), stages 0 and 1
  logic signed [U_W-1:0] v22_re, v22_im;        // u(t-2, t-4), stages 2 and 3
  logic signed [U_W-1:0] v13_re, v13_im;        // u(t-1, t-4), stages 4 and 5
  logic signed [U_W-1:0] v21_re, v21_im;        // u(t-2, t-3), stages 5 and 6
  logic signed [U_W-1:0] v12_re, v12_im;        // u(t-1, t-3), stages 7 and 8
  logic signed [U_W-1:0] v11_re, v11_im;        // u(t-1, t-2), stages 10 and 11

  always_comb begin
    v31_re = present(slot_q[0], 3) ? u1_re_q[back(slot_q[0], 3)] : '0;
    v31_im = present(slot_q[0], 3) ? u1_im_q[back(slot_q[0], 3)] : '0;
    v22_re = present(slot_q[0], 2) ? u2_re_q[slot_q[0].index[0]] : '0;
    v22_im = present(slot_q[0], 2) ? u2_im_q[slot_q[0].index[0]] : '0;
    v13_re = present(slot_q[0], 1) ? u3_re_q[~slot_q[0].index[0]] : '0;
    v13_im = present(slot_q[0], 1) ? u3_im_q[~slot_q[0].index[0]] : '0;
    v21_re = present(slot_q[0], 2) ? u1_re_q[back(slot_q[0], 2)] : '0;
    v21_im = present(slot_q[0], 2) ? u1_im_q[back(slot_q[0], 2)] : '0;
    v12_re = present(slot_q[1], 1) ? u2_re_q[~slot_q[1].index[0]] : '0;
    v12_im = present(slot_q[1], 1) ? u2_im_q[~slot_q[1].index[0]] : '0;
    v11_re = present(slot_q[1], 1) ? u1_re_q[back(slot_q[1], 1)] : '0;
    v11_im = present(slot_q[1], 1) ? u1_im_q[back(slot_q[1], 1)] : '0;
  end

  // The row's own u terms, by group.
  logic signed [U_W-1:0] u3_early_re, u3_early_im;   // stages 5 and 6
  logic signed [U_W-1:0] u3_re, u3_im;               // stages 7 to 13
  logic signed [U_W-1:0] u2_re, u2_im;               // stages 10 to 13
  logic signed [U_W-1:0] u2_late_re, u2_late_im;     // stages 14 to 20
  logic signed [U_W-1:0] u1_re, u1_im;               // stages 14 to 20

  always_comb begin
    u3_early_re = u3_re_q[slot_q[0].index[0]];
    u3_early_im = u3_im_q[slot_q[0].index[0]];
    u3_re = u3_re_q[slot_q[1].index[0]];
    u3_im = u3_im_q[slot_q[1].index[0]];
    u2_re = u2_re_q[slot_q[1].index[0]];
    u2_im = u2_im_q[slot_q[1].index[0]];
    u2_late_re = u2_re_q[slot_q[2].index[0]];
    u2_late_im = u2_im_q[slot_q[2].index[0]];
    u1_re = u1_re_q[slot_q[2].index];
    u1_im = u1_im_q[slot_q[2].index];
  end

  // PAIR UNITS
  // Each forms x0 * y0 + h and x1 * y1 in one stage, h being the rounding half of the shift that follows,
  // and in the next adds the two, shifts by its code and saturates to a pre-shifted cross term (ws), a
  // pre-shifted square (gs) or an L term. A cross term u * conj(v) takes (x, y) = (ur, vr), (ui, vi) for its
  // real part, and (ui, vr), (-ur, vi) for its imaginary part. An L term takes (u, M), (0, 0).
  // x1 is negated as it is loaded, to keep a subtraction out of the sum, and is one bit wider for -(-2^19).
  typedef enum logic [1:0] {
    KIND_WS,
    KIND_GS,
    KIND_L
  } kind_t;

  localparam int PAIR_A = 0;
  localparam int PAIR_B = 1;
  localparam int PAIR_C = 2;

  logic signed [U_W-1:0] pair_x0_q [3];
  logic signed [U_W:0] pair_x1_q [3];
  logic signed [U_W-1:0] pair_y0_q [3];
  logic signed [U_W-1:0] pair_y1_q [3];
  logic [5:0] pair_code_q [3];
  kind_t pair_kind_q [3];
  logic signed [PS_W-1:0] pair_p0_q [3];
  logic signed [PS_W-1:0] pair_p1_q [3];
  logic [5:0] pair_shift_q [3];
  kind_t pair_format_q [3];
  logic [PS_W+3:0] pair_limit_q [3];
  logic signed [MX_W-1:0] pair_result [3];      // ws and gs widened to the mantissa operand
  logic signed [L_W-1:0] pair_l [3];

  // Saturation is found from the unshifted sum, against a mask of the bits that must equal its sign (or be
  // 0 for gs) after the shift. The mask is decoded from the code a stage ahead, so that the check runs
  // beside the shifter rather than after it. The top bit is always in the mask.
  localparam logic [PS_W+3:0] PAIR_TOP = {1'b1, {(PS_W+3){1'b0}}};
  localparam logic [MS_W-1:0] MANTISSA_TOP = {1'b1, {(MS_W-1){1'b0}}};

  function automatic logic [PS_W+3:0] pair_limit(input logic [5:0] code, input kind_t kind);
    logic [6:0] first;
    unique case (kind)
      KIND_GS: first = 7'(GS_W) + 7'(code);
      KIND_WS: first = 7'(WS_W - 1) + 7'(code);
      default: first = 7'(L_W - 1) + 7'(code);
    endcase
    return ({(PS_W+4){1'b1}} << first) | PAIR_TOP;
  endfunction

  for (genvar unit = 0; unit < 3; unit++) begin : g_pair
    logic signed [PS_W-1:0] product0;
    logic signed [PS_W-1:0] product1;
    logic signed [PS_W-1:0] sum;
    logic signed [PS_W+3:0] shifted;
    logic signed [PS_W+3:0] shifted_l;          // an L term has no second product
    logic [PS_W+3:0] extended;
    logic [PS_W+3:0] extended_l;
    logic [PS_W+3:0] reference;
    logic over;
    logic over_l;

    assign product0 = pair_x0_q[unit] * pair_y0_q[unit];
    assign product1 = pair_x1_q[unit] * pair_y1_q[unit];

    always_ff @(posedge clk) begin
      pair_p0_q[unit] <= product0 + pair_half(pair_code_q[unit]);
      pair_p1_q[unit] <= product1;
      pair_shift_q[unit] <= pair_code_q[unit];
      pair_format_q[unit] <= pair_kind_q[unit];
      pair_limit_q[unit] <= pair_limit(pair_code_q[unit], pair_kind_q[unit]);
    end

    always_comb begin
      sum = pair_p0_q[unit] + pair_p1_q[unit];
      extended = {sum, 4'b0};
      extended_l = {pair_p0_q[unit], 4'b0};
      shifted = $signed(extended) >>> pair_shift_q[unit];
      shifted_l = $signed(extended_l) >>> pair_shift_q[unit];
      reference = (pair_format_q[unit] == KIND_GS) ? '0 : {(PS_W+4){extended[PS_W+3]}};
      over = ((extended ^ reference) & pair_limit_q[unit]) != '0;
      over_l = ((extended_l ^ {(PS_W+4){extended_l[PS_W+3]}}) & pair_limit_q[unit]) != '0;
      if (pair_format_q[unit] == KIND_GS) begin
        pair_result[unit] = over ? MX_W'({GS_W{1'b1}}) : MX_W'(shifted[GS_W-1:0]);
      end else if (over) begin
        pair_result[unit] = MX_W'($signed({extended[PS_W+3], {(WS_W-1){~extended[PS_W+3]}}}));
      end else begin
        pair_result[unit] = MX_W'($signed(shifted[WS_W-1:0]));
      end
      if (over_l) begin
        pair_l[unit] = {extended_l[PS_W+3], {(L_W-1){~extended_l[PS_W+3]}}};
      end else begin
        pair_l[unit] = L_W'(shifted_l);
      end
    end
  end

  // PAIR A LOADS, stages 0 to 6: level 4 with u4 = A(t, t-4) and r(t-4)
  logic signed [RE_W-1:0] e4_early;

  assign e4_early = older_e(slot_q[0], 4);

  always_ff @(posedge clk) begin
    pair_code_q[PAIR_A] <= pre_code(e4_early);
    pair_kind_q[PAIR_A] <= valid_q[6] ? KIND_GS : KIND_WS;
    case (1'b1)
      valid_q[1], valid_q[3], valid_q[5]: begin
        pair_x0_q[PAIR_A] <= a_im_q[4];
        pair_x1_q[PAIR_A] <= -(U_W+1)'(a_re_q[4]);
      end
      default: begin
        pair_x0_q[PAIR_A] <= a_re_q[4];
        pair_x1_q[PAIR_A] <= (U_W+1)'(a_im_q[4]);
      end
    endcase
    case (1'b1)
      valid_q[1]: begin
        pair_y0_q[PAIR_A] <= v31_re;
        pair_y1_q[PAIR_A] <= v31_im;
      end
      valid_q[2]: begin
        pair_y0_q[PAIR_A] <= v22_re;
        pair_y1_q[PAIR_A] <= v22_im;
      end
      valid_q[3]: begin
        pair_y0_q[PAIR_A] <= v22_re;
        pair_y1_q[PAIR_A] <= v22_im;
      end
      valid_q[4]: begin
        pair_y0_q[PAIR_A] <= v13_re;
        pair_y1_q[PAIR_A] <= v13_im;
      end
      valid_q[5]: begin
        pair_y0_q[PAIR_A] <= v13_re;
        pair_y1_q[PAIR_A] <= v13_im;
      end
      valid_q[6]: begin
        pair_y0_q[PAIR_A] <= a_re_q[4];
        pair_y1_q[PAIR_A] <= a_im_q[4];
      end
      default: begin
        pair_y0_q[PAIR_A] <= v31_re;
        pair_y1_q[PAIR_A] <= v31_im;
      end
    endcase
  end

  // PAIR B LOADS, stages 5 to 11: level 3 with u3 and r(t-3), then C21 with u2 and r(t-2)
  // u3 imaginary and u2 imaginary are taken from mantissa units A and B in the cycle they are formed.
  logic signed [RE_W-1:0] e3_early;
  logic signed [RE_W-1:0] e3;
  logic signed [RE_W-1:0] e2;
  logic signed [U_W-1:0] mantissa_u [3];

  always_comb begin
    e3_early = older_e(slot_q[0], 3);
    e3 = older_e(slot_q[1], 3);
    e2 = older_e(slot_q[1], 2);
  end

  always_ff @(posedge clk) begin
    case (1'b1)
      valid_q[5]: begin
        pair_x0_q[PAIR_B] <= u3_early_re;
        pair_x1_q[PAIR_B] <= mantissa_u[0];
        pair_y0_q[PAIR_B] <= v21_re;
        pair_y1_q[PAIR_B] <= v21_im;
        pair_code_q[PAIR_B] <= pre_code(e3_early);
        pair_kind_q[PAIR_B] <= KIND_WS;
      end
      valid_q[6]: begin
        pair_x0_q[PAIR_B] <= u3_early_im;
        pair_x1_q[PAIR_B] <= -(U_W+1)'(u3_early_re);
        pair_y0_q[PAIR_B] <= v21_re;
        pair_y1_q[PAIR_B] <= v21_im;
        pair_code_q[PAIR_B] <= pre_code(e3_early);
        pair_kind_q[PAIR_B] <= KIND_WS;
      end
      valid_q[7]: begin
        pair_x0_q[PAIR_B] <= u3_re;
        pair_x1_q[PAIR_B] <= u3_im;
        pair_y0_q[PAIR_B] <= v12_re;
        pair_y1_q[PAIR_B] <= v12_im;
        pair_code_q[PAIR_B] <= pre_code(e3);
        pair_kind_q[PAIR_B] <= KIND_WS;
      end
      valid_q[8]: begin
        pair_x0_q[PAIR_B] <= u3_im;
        pair_x1_q[PAIR_B] <= -(U_W+1)'(u3_re);
        pair_y0_q[PAIR_B] <= v12_re;
        pair_y1_q[PAIR_B] <= v12_im;
        pair_code_q[PAIR_B] <= pre_code(e3);
        pair_kind_q[PAIR_B] <= KIND_WS;
      end
      valid_q[9]: begin
        pair_x0_q[PAIR_B] <= u3_re;
        pair_x1_q[PAIR_B] <= u3_im;
        pair_y0_q[PAIR_B] <= u3_re;
        pair_y1_q[PAIR_B] <= u3_im;
        pair_code_q[PAIR_B] <= pre_code(e3);
        pair_kind_q[PAIR_B] <= KIND_GS;
      end
      valid_q[10]: begin
        pair_x0_q[PAIR_B] <= u2_re;
        pair_x1_q[PAIR_B] <= mantissa_u[1];
        pair_y0_q[PAIR_B] <= v11_re;
        pair_y1_q[PAIR_B] <= v11_im;
        pair_code_q[PAIR_B] <= pre_code(e2);
        pair_kind_q[PAIR_B] <= KIND_WS;
      end
      default: begin
        pair_x0_q[PAIR_B] <= u2_im;
        pair_x1_q[PAIR_B] <= -(U_W+1)'(u2_re);
        pair_y0_q[PAIR_B] <= v11_re;
        pair_y1_q[PAIR_B] <= v11_im;
        pair_code_q[PAIR_B] <= pre_code(e2);
        pair_kind_q[PAIR_B] <= KIND_WS;
      end
    endcase
  end

  // PAIR C LOADS, stages 9 to 13 and 15: L4, L3 and the squares of u2 and u1
  // u1 imaginary is taken from mantissa unit B in the cycle it is formed.
  logic [RM_W-1:0] m4;
  logic [RM_W-1:0] m3;
  logic signed [RE_W-1:0] e4;
  logic signed [RE_W-1:0] e1;

  always_comb begin
    m4 = older_m(slot_q[1], 4);
    m3 = older_m(slot_q[1], 3);
    e4 = older_e(slot_q[1], 4);
    e1 = older_e(slot_q[2], 1);
  end

  always_ff @(posedge clk) begin
    pair_x1_q[PAIR_C] <= '0;
    pair_y1_q[PAIR_C] <= '0;
    pair_kind_q[PAIR_C] <= KIND_L;
    case (1'b1)
      valid_q[9]: begin
        pair_x0_q[PAIR_C] <= u4_re_q;
        pair_y0_q[PAIR_C] <= U_W'({1'b0, m4});
        pair_code_q[PAIR_C] <= l_code(e4, 4);
      end
      valid_q[10]: begin
        pair_x0_q[PAIR_C] <= u4_im_q;
        pair_y0_q[PAIR_C] <= U_W'({1'b0, m4});
        pair_code_q[PAIR_C] <= l_code(e4, 4);
      end
      valid_q[11]: begin
        pair_x0_q[PAIR_C] <= u3_re;
        pair_y0_q[PAIR_C] <= U_W'({1'b0, m3});
        pair_code_q[PAIR_C] <= l_code(e3, 4);
      end
      valid_q[12]: begin
        pair_x0_q[PAIR_C] <= u2_re;
        pair_x1_q[PAIR_C] <= u2_im;
        pair_y0_q[PAIR_C] <= u2_re;
        pair_y1_q[PAIR_C] <= u2_im;
        pair_code_q[PAIR_C] <= pre_code(e2);
        pair_kind_q[PAIR_C] <= KIND_GS;
      end
      valid_q[13]: begin
        pair_x0_q[PAIR_C] <= u3_im;
        pair_y0_q[PAIR_C] <= U_W'({1'b0, m3});
        pair_code_q[PAIR_C] <= l_code(e3, 4);
      end
      default: begin
        pair_x0_q[PAIR_C] <= u1_re;
        pair_x1_q[PAIR_C] <= mantissa_u[1];
        pair_y0_q[PAIR_C] <= u1_re;
        pair_y1_q[PAIR_C] <= mantissa_u[1];
        pair_code_q[PAIR_C] <= pre_code(e1);
        pair_kind_q[PAIR_C] <= KIND_GS;
      end
    endcase
  end

  // L4 and L3 are held for the forward unit and the store word.
  logic signed [L_W-1:0] l4_re_q;
  logic signed [L_W-1:0] l4_im_q;
  logic signed [L_W-1:0] l3_re_q;
  logic signed [L_W-1:0] l3_im_q;

  always_ff @(posedge clk) begin
    if (valid_q[11]) begin
      l4_re_q <= pair_l[PAIR_C];
    end
    if (valid_q[12]) begin
      l4_im_q <= pair_l[PAIR_C];
    end
    if (valid_q[13]) begin
      l3_re_q <= pair_l[PAIR_C];
    end
    if (valid_q[15]) begin
      l3_im_q <= pair_l[PAIR_C];
    end
  end

  // MANTISSA UNITS
  // Each forms A - x * M in one stage. A term of a u term is (a * 2^18 + 2^17 - 1 - ws * M) >> 18, that is
  // a - round(ws * M / 2^18), and a pivot term (d * 2^16 + 2^15 - 1 - gs * M) >> 16. Unit C also forms
  // the L terms of u2 and u1 as h - (-u) * M, with h the rounding half of their shift.
  localparam int MANTISSA_A = 0;
  localparam int MANTISSA_B = 1;
  localparam int MANTISSA_C = 2;

  logic signed [MX_W-1:0] mantissa_x_q [3];
  logic [RM_W-1:0] mantissa_m_q [3];
  logic signed [MS_W-1:0] mantissa_a_q [3];
  logic signed [MS_W-1:0] mantissa_q [3];

  for (genvar unit = 0; unit < 3; unit++) begin : g_mantissa
    logic signed [MS_W-1:0] product;

    assign product = mantissa_x_q[unit] * $signed({1'b0, mantissa_m_q[unit]});

    always_ff @(posedge clk) begin
      mantissa_q[unit] <= mantissa_a_q[unit] - product;
    end

    assign mantissa_u[unit] = saturate_term(mantissa_q[unit][MS_W-1:18]);
  end

  // Partial sums. a1 imaginary and a0 start their sums at stage 6, while the inputs still hold them.
  logic signed [ACC_W-1:0] acc2_re_q;
  logic signed [ACC_W-1:0] acc2_im_q;
  logic signed [ACC_W-1:0] acc1_re_q;
  logic signed [ACC_W-1:0] acc1_im_q;
  logic [PD_W-1:0] pivot_early_q;               // a0 less Q4, stages 7 to 13
  logic [PD_W-1:0] pivot_middle_q;              // less Q3, stages 14 to 15
  logic [PD_W-1:0] pivot_a_q;                   // less Q2, for the pivot loop

  // MANTISSA A LOADS, stages 2 to 8: x from pair A, M(t-4) held from stage 2
  logic [RM_W-1:0] m4_early;

  assign m4_early = older_m(slot_q[0], 4);

  always_ff @(posedge clk) begin
    mantissa_x_q[MANTISSA_A] <= pair_result[PAIR_A];
    if (valid_q[2]) begin
      mantissa_m_q[MANTISSA_A] <= m4_early;
    end
    case (1'b1)
      valid_q[2]: mantissa_a_q[MANTISSA_A] <= term_base(ACC_W'(a_re_q[3]));
      valid_q[3]: mantissa_a_q[MANTISSA_A] <= term_base(ACC_W'(a_im_q[3]));
      valid_q[4]: mantissa_a_q[MANTISSA_A] <= term_base(ACC_W'(a_re_q[2]));
      valid_q[5]: mantissa_a_q[MANTISSA_A] <= term_base(ACC_W'(a_im_q[2]));
      valid_q[6]: mantissa_a_q[MANTISSA_A] <= term_base(ACC_W'(a_re_q[1]));
      valid_q[7]: mantissa_a_q[MANTISSA_A] <= term_base(acc1_im_q);
      default: mantissa_a_q[MANTISSA_A] <= pivot_base(pivot_early_q);
    endcase
  end

  // MANTISSA B LOADS, stages 7 to 13: x from pair B, M(t-3) then M(t-2)
  logic [RM_W-1:0] m2;

  assign m2 = older_m(slot_q[1], 2);

  always_ff @(posedge clk) begin
    mantissa_x_q[MANTISSA_B] <= pair_result[PAIR_B];
    if (valid_q[7]) begin
      mantissa_m_q[MANTISSA_B] <= m3;
    end
    if (valid_q[12]) begin
      mantissa_m_q[MANTISSA_B] <= m2;
    end
    case (1'b1)
      valid_q[7]: mantissa_a_q[MANTISSA_B] <= term_base(acc2_re_q);
      valid_q[8]: mantissa_a_q[MANTISSA_B] <= term_base(acc2_im_q);
      valid_q[9], valid_q[12]: mantissa_a_q[MANTISSA_B] <= term_base(acc1_re_q);
      valid_q[10], valid_q[13]: mantissa_a_q[MANTISSA_B] <= term_base(acc1_im_q);
      default: mantissa_a_q[MANTISSA_B] <= pivot_base(pivot_early_q);
    endcase
  end

  // MANTISSA C LOADS, stages 15 to 20: Q2, L2, Q1 and L1
  // The squares from pair C are registered on their own, so that no operand mux follows its shifter.
  logic signed [MX_W-1:0] square_q;             // gs2 at 15, gs1 at 18
  logic [RM_W-1:0] m2_late;
  logic [RM_W-1:0] m1;
  logic signed [RE_W-1:0] e2_late;
  logic [5:0] l_code_c;
  logic [5:0] mantissa_code_q;
  logic [5:0] mantissa_shift_q;
  logic [MS_W-1:0] mantissa_limit_q;            // as pair_limit, for L
  logic [RM_W-1:0] recip_mantissa;
  logic signed [RE_W-1:0] recip_exponent;

  always_comb begin
    m2_late = older_m(slot_q[2], 2);
    m1 = older_m(slot_q[2], 1);
    e2_late = older_e(slot_q[2], 2);
    l_code_c = (valid_q[16] || valid_q[17]) ? l_code(e2_late, 0) : l_code(e1, 0);
  end

  always_ff @(posedge clk) begin
    square_q <= pair_result[PAIR_C];
    case (1'b1)
      valid_q[16], valid_q[17]: begin
        mantissa_x_q[MANTISSA_C] <= -MX_W'(valid_q[16] ? u2_late_re : u2_late_im);
        mantissa_m_q[MANTISSA_C] <= m2_late;
      end
      valid_q[18]: begin
        mantissa_x_q[MANTISSA_C] <= square_q;
        mantissa_m_q[MANTISSA_C] <= m1;
      end
      valid_q[19], valid_q[20]: begin
        mantissa_x_q[MANTISSA_C] <= -MX_W'(valid_q[19] ? u1_re : u1_im);
        mantissa_m_q[MANTISSA_C] <= m1;
      end
      default: begin
        mantissa_x_q[MANTISSA_C] <= square_q;
        mantissa_m_q[MANTISSA_C] <= m2_late;
      end
    endcase
    case (1'b1)
      valid_q[18]: mantissa_a_q[MANTISSA_C] <= MS_W'((1 << 15) - 1);
      valid_q[16], valid_q[17], valid_q[19], valid_q[20]: mantissa_a_q[MANTISSA_C] <= MS_W'(1) << (l_code_c - 6'd1);
      default: mantissa_a_q[MANTISSA_C] <= pivot_base(pivot_middle_q);
    endcase
    mantissa_code_q <= l_code_c;
    mantissa_shift_q <= mantissa_code_q;
    mantissa_limit_q <= ({MS_W{1'b1}} << (7'(L_W - 1) + 7'(mantissa_code_q))) | MANTISSA_TOP;
  end

  // MANTISSA RESULTS
  // A: 4 u3 real, 5 u3 imaginary, 6 and 7 a2 less T42, 8 a1 real less T41, 9 the same imaginary, 10 a0 less Q4.
  // B: 9 u2 real, 10 u2 imaginary, 11 and 12 the a1 sums less T31, 13 less Q3, 14 u1 real, 15 u1 imaginary.
  // C: 17 less Q2, 18 L2 real, 19 L2 imaginary, 20 the loop term, 21 L1 real, 22 L1 imaginary.
  logic signed [MS_W-19:0] mantissa_term [3];
  logic [PD_W-1:0] mantissa_pivot [3];

  for (genvar unit = 0; unit < 3; unit++) begin : g_mantissa_result
    assign mantissa_term[unit] = mantissa_q[unit][MS_W-1:18];
    assign mantissa_pivot[unit] = clamp_pivot(mantissa_q[unit][MS_W-1:16]);
  end

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      u3_re_q[slot_q[0].index[0]] <= mantissa_u[MANTISSA_A];
    end
    if (valid_q[5]) begin
      u3_im_q[slot_q[0].index[0]] <= mantissa_u[MANTISSA_A];
    end
    if (valid_q[6]) begin
      acc2_re_q <= ACC_W'(mantissa_term[MANTISSA_A]);
      acc1_im_q <= ACC_W'(a_im_q[1]);
      pivot_early_q <= PD_W'({a0_q, 2'b00});
    end
    if (valid_q[7]) begin
      acc2_im_q <= ACC_W'(mantissa_term[MANTISSA_A]);
    end
    if (valid_q[8]) begin
      acc1_re_q <= ACC_W'(mantissa_term[MANTISSA_A]);
    end
    if (valid_q[9]) begin
      acc1_im_q <= ACC_W'(mantissa_term[MANTISSA_A]);
      u2_re_q[slot_q[1].index[0]] <= mantissa_u[MANTISSA_B];
    end
    if (valid_q[10]) begin
      pivot_early_q <= mantissa_pivot[MANTISSA_A];
      u2_im_q[slot_q[1].index[0]] <= mantissa_u[MANTISSA_B];
    end
    if (valid_q[11]) begin
      acc1_re_q <= ACC_W'(mantissa_term[MANTISSA_B]);
    end
    if (valid_q[12]) begin
      acc1_im_q <= ACC_W'(mantissa_term[MANTISSA_B]);
    end
    if (valid_q[13]) begin
      pivot_middle_q <= mantissa_pivot[MANTISSA_B];
    end
    if (valid_q[14]) begin
      u1_re_q[slot_q[2].index] <= mantissa_u[MANTISSA_B];
    end
    if (valid_q[15]) begin
      u1_im_q[slot_q[2].index] <= mantissa_u[MANTISSA_B];
    end
    if (valid_q[17]) begin
      pivot_a_q <= mantissa_pivot[MANTISSA_C];
    end
  end

  // L2 and L1 from mantissa unit C: sat(round(u * M * 2^E / 2^L_SHIFT)), the rounding already in the sum.
  logic signed [MS_W-1:0] mantissa_shifted;
  logic signed [L_W-1:0] mantissa_l;

  logic mantissa_over;

  always_comb begin
    mantissa_shifted = mantissa_q[MANTISSA_C] >>> mantissa_shift_q;
    mantissa_over = ((mantissa_q[MANTISSA_C] ^ {MS_W{mantissa_q[MANTISSA_C][MS_W-1]}}) & mantissa_limit_q) != '0;
    if (mantissa_over) begin
      mantissa_l = {mantissa_q[MANTISSA_C][MS_W-1], {(L_W-1){~mantissa_q[MANTISSA_C][MS_W-1]}}};
    end else begin
      mantissa_l = L_W'(mantissa_shifted);
    end
  end

  // PIVOT LOOP
  // 18: M(t-1) from the ring, written by the row before at its stage 24; 19: -round(gs1 * M(t-1) / 2^16)
  // in mantissa unit C; 20: d = max(a - q, 0); 21 to 24: the reciprocal.
  logic signed [LOOP_W-1:0] loop_term;
  logic signed [LOOP_W:0] loop_difference;
  logic [PD_W-1:0] pivot_d;

  always_comb begin
    loop_term = mantissa_q[MANTISSA_C][LOOP_W+15:16];
    loop_difference = $signed({{(LOOP_W-PD_W+1){1'b0}}, pivot_a_q}) + (LOOP_W+1)'(loop_term);
    pivot_d = loop_difference[LOOP_W] ? '0 : PD_W'(loop_difference);
  end

  icic_reciprocal #(
    .D_W(PD_W),
    .D_FRAC(PD_FRAC)
  ) u_reciprocal (
    .clk(clk),
    .d(pivot_d),
    .exponent(recip_exponent),
    .mantissa(recip_mantissa)
  );

  always_ff @(posedge clk) begin
    if (valid_q[21]) begin
      e_q[slot_q[3].index] <= recip_exponent;
    end
    if (valid_q[24]) begin
      m_q[slot_q[3].index] <= recip_mantissa;
    end
  end

  // STORE L FIELDS
  // A row writes its fields from stage 18 on, once the word of the row before has been taken. L2 and L1
  // come from mantissa unit C, L4 and L3 from their holding registers. The fields are held inverted,
  // because the library's flops have an inverted output only and the port bits then need no inverter.
  logic [2*L_W-1:0] store_l_n_q [1:4];
  logic signed [L_W-1:0] store_l_re [1:4];
  logic signed [L_W-1:0] store_l_im [1:4];
  logic [TAG_W-1:0] store_tag_n_q;

  always_ff @(posedge clk) begin
    if (valid_q[18]) begin
      store_l_n_q[4] <= ~{l4_im_q, l4_re_q};
      store_l_n_q[3] <= ~{l3_im_q, l3_re_q};
      store_l_n_q[2][0 +: L_W] <= ~mantissa_l;
      store_tag_n_q <= ~tag_late_q;
    end
    if (valid_q[19]) begin
      store_l_n_q[2][L_W +: L_W] <= ~mantissa_l;
    end
    if (valid_q[21]) begin
      store_l_n_q[1][0 +: L_W] <= ~mantissa_l;
    end
    if (valid_q[22]) begin
      store_l_n_q[1][L_W +: L_W] <= ~mantissa_l;
    end
  end

  for (genvar k = 1; k <= P; k++) begin : g_store_l
    assign store_l_re[k] = ~store_l_n_q[k][0 +: L_W];
    assign store_l_im[k] = ~store_l_n_q[k][L_W +: L_W];
  end

  // FORWARD UNIT LOADS, stages 16, 18, 20 and 22
  // The imaginary part of L1 comes straight from mantissa unit C in the cycle it is formed.
  logic signed [L_W-1:0] forward_l_re_q [2];   // one per product (fan-out)
  logic signed [L_W-1:0] forward_l_im_q [2];
  logic signed [Z_W-1:0] forward_z_re_q;
  logic signed [Z_W-1:0] forward_z_im_q;
  slot_t forward_slot;
  int forward_back;

  always_comb begin
    forward_slot = valid_q[22] ? slot_q[3] : slot_q[2];
    case (1'b1)
      valid_q[16]: forward_back = 4;
      valid_q[18]: forward_back = 3;
      valid_q[20]: forward_back = 2;
      default: forward_back = 1;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      case (1'b1)
        valid_q[16]: begin
          forward_l_re_q[copy] <= l4_re_q;
          forward_l_im_q[copy] <= l4_im_q;
        end
        valid_q[18]: begin
          forward_l_re_q[copy] <= l3_re_q;
          forward_l_im_q[copy] <= l3_im_q;
        end
        valid_q[20]: begin
          forward_l_re_q[copy] <= store_l_re[2];
          forward_l_im_q[copy] <= store_l_im[2];
        end
        default: begin
          forward_l_re_q[copy] <= store_l_re[1];
          forward_l_im_q[copy] <= mantissa_l;
        end
      endcase
    end
    if (present(forward_slot, forward_back)) begin
      forward_z_re_q <= z_re_q[back(forward_slot, forward_back)];
      forward_z_im_q <= z_im_q[back(forward_slot, forward_back)];
    end else begin
      forward_z_re_q <= '0;
      forward_z_im_q <= '0;
    end
  end

  // FORWARD UNIT, stages 17, 19, 21 and 23
  // c = b - round(L * z / 2^TERM_SHIFT) is (c * 2^TERM_SHIFT + TERM_HALF - L * z) >> TERM_SHIFT. The sum
  // is kept whole, and the next term's first operand is the sum with its low bits replaced by TERM_HALF.
  // The rounding half of z is a whole multiple of 2^TERM_SHIFT, so it is added with b at the first term
  // rather than at the last, which keeps an adder out of the loop from the sum back to the operand.
  logic signed [F_W-1:0] forward_q_re;
  logic signed [F_W-1:0] forward_q_im;
  logic signed [F_W-1:0] forward_a_re;
  logic signed [F_W-1:0] forward_a_im;
  logic signed [F_W-1:0] forward_rr;
  logic signed [F_W-1:0] forward_ii;
  logic signed [F_W-1:0] forward_ri;
  logic signed [F_W-1:0] forward_ir;

  always_comb begin
    if (valid_q[17]) begin
      forward_a_re = (F_W'(b_re_late_q) <<< TERM_SHIFT) + F_W'(Z_HALF + TERM_HALF);
      forward_a_im = (F_W'(b_im_late_q) <<< TERM_SHIFT) + F_W'(Z_HALF + TERM_HALF);
    end else begin
      forward_a_re = ((forward_q_re >>> TERM_SHIFT) <<< TERM_SHIFT) + F_W'(TERM_HALF);
      forward_a_im = ((forward_q_im >>> TERM_SHIFT) <<< TERM_SHIFT) + F_W'(TERM_HALF);
    end
    forward_rr = forward_l_re_q[0] * forward_z_re_q;
    forward_ii = forward_l_im_q[0] * forward_z_im_q;
    forward_ri = forward_l_re_q[1] * forward_z_im_q;
    forward_ir = forward_l_im_q[1] * forward_z_re_q;
  end

  always_ff @(posedge clk) begin
    if (valid_q[17] || valid_q[19] || valid_q[21] || valid_q[23]) begin
      forward_q_re <= forward_a_re - forward_rr + forward_ii;
      forward_q_im <= forward_a_im - forward_ri - forward_ir;
    end
  end

  // Z, stage 24
  function automatic logic signed [Z_W-1:0] saturate_z(input logic signed [F_W-1:0] sum);
    logic signed [F_W-1:0] value;
    value = sum >>> (TERM_SHIFT + Z_SHIFT);
    if (value[F_W-1:Z_W-1] != '0 && value[F_W-1:Z_W-1] != '1) begin
      return {value[F_W-1], {(Z_W-1){~value[F_W-1]}}};
    end
    return Z_W'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (valid_q[24]) begin
      z_re_q[slot_q[3].index] <= saturate_z(forward_q_re);
      z_im_q[slot_q[3].index] <= saturate_z(forward_q_im);
    end
  end

  // STORE WORD, stage 25
  // M, E and z come from the history, which keeps them until the row four later.
  always_comb begin
    store_word = '0;
    store_word[0 +: RM_W] = m_q[slot_q[3].index];
    store_word[RM_W +: RE_W] = e_q[slot_q[3].index];
    store_word[RM_W+RE_W +: Z_W] = z_re_q[slot_q[3].index];
    store_word[RM_W+RE_W+Z_W +: Z_W] = z_im_q[slot_q[3].index];
    for (int k = 1; k <= P; k++) begin
      store_word[RM_W+RE_W+2*Z_W+(k-1)*2*L_W +: 2*L_W] = ~store_l_n_q[k];
    end
  end

  assign store_tag = ~store_tag_n_q;
  assign store_valid = valid_q[LAST];

endmodule
