// Banded LDL^H factor and forward substitution of one lane, one Gram row every SLOT cycles or more.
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

  // The schedule below is written for the bandwidth P = 2 of Q = 1.
  if (Q != 1) begin : g_unsupported
    icic_factor_builds_q1_only unsupported ();
  end

  // INTERNAL FORMATS
  localparam int U_W = 20;                      // u terms, frac 16
  localparam int WS_W = 24;                     // pre-shifted cross term, frac 18
  localparam int GS_W = 27;                     // pre-shifted squared magnitude, frac 18, unsigned
  localparam int PD_W = 26;                     // pivot, frac 18, unsigned
  localparam int PD_FRAC = 18;
  localparam int C_W = 25;                      // forward partial sum, frac 16
  localparam int PS_W = 41;                     // pair unit sum
  localparam int MX_W = 28;                     // mantissa unit operand
  localparam int MS_W = 45;                     // mantissa unit sum
  localparam int FX_W = 20;                     // forward unit operands
  localparam int FY_W = 18;
  localparam int FS_W = 39;                     // forward unit sum
  localparam int LAST = 17;

  // STAGES
  // A row enters stage 0 with row_valid. Each product unit, and each unit behind one, serves a row at
  // stages that lie within a span of seven, so two rows never meet in a unit when they come SLOT cycles
  // or more apart. A unit picks its work by the stage that holds a row.
  //   pair unit        2 w real, 3 w imag, 4 |u2|^2, 5 u2 real * M2, 6 u2 imag * M2, 8 |u1|^2
  //   pair shift       3 ws real, 4 ws imag, 5 gs2, 6 L2 real, 7 L2 imag, 9 gs1
  //   mantissa unit    4 ws real * M2, 5 ws imag * M2, 6 gs2 * M2, 10 gs1 * M1
  //   mantissa result  5 u1 real, 6 u1 imag, 7 pivot less its t-2 term, 11 loop term
  //   pivot loop       10 and 11 product, 12 subtract, 13 normalize (E), 14 table, 15 and 16 interpolate (M)
  //   forward unit     9 L2 * z2 real, 10 imaginary, 11 u1 real * M1, 12 u1 imag * M1, 14 L1 * z1 real,
  //                    15 imaginary
  //   forward result   10 c real, 11 c imag, 12 L1 real, 13 L1 imag, 15 z real, 16 z imag
  //   store word       17

  // SIGNED HELPERS
  function automatic logic signed [U_W-1:0] saturate_u(input logic signed [A_W-1:0] value);
    if (value[A_W-1:U_W-1] != '0 && value[A_W-1:U_W-1] != '1) begin
      return {value[A_W-1], {(U_W-1){~value[A_W-1]}}};
    end
    return U_W'(value);
  endfunction

  // Rounding half of a right shift given by its code, the shift plus the unit's offset (4 in the pair unit,
  // 1 in the forward unit). A code at or below the offset is no shift or a left shift.
  function automatic logic [23:0] rounding_half(input logic [4:0] code, input int offset);
    if (code <= 5'(offset)) begin
      return '0;
    end
    return 24'(1) << (code - 5'(offset) - 5'd1);
  endfunction

  // CONTROL
  // Rows come SLOT cycles or more apart, so stages 0 to 6, 7 to 13 and 14 to 17 hold one row each at most.
  // The row of each group carries its parity and whether the rows before it belong to its sweep.
  typedef struct packed {
    logic parity;                               // parity of the row in its sweep count
    logic near;                                 // the row before is part of the sweep
    logic older;                                // the row two back is part of the sweep
  } slot_t;

  logic [LAST:0] valid_q;                       // a row sits in stage s
  logic parity_count_q;
  logic [1:0] depth_q;                          // rows of the open sweep, up to P
  slot_t first_q;                               // the row in stages 0 to 6
  slot_t middle_q;                              // the row in stages 7 to 13
  slot_t last_q;                                // the row in stages 14 to 17

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      parity_count_q <= 1'b0;
      depth_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:0], row_valid};
      if (row_valid) begin
        parity_count_q <= ~parity_count_q;
        if (row_first) begin
          depth_q <= 2'd1;
        end else if (depth_q != 2'(P)) begin
          depth_q <= depth_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      first_q.parity <= parity_count_q;
      first_q.near <= !row_first && depth_q != 2'd0;
      first_q.older <= !row_first && depth_q == 2'(P);
    end
    if (valid_q[6]) begin
      middle_q <= first_q;
    end
    if (valid_q[13]) begin
      last_q <= middle_q;
    end
  end

  // ROW INPUTS
  // u2, a1 and a0 are read up to stage 6, before the next row replaces them. b is read at stages 9 and 10
  // and the tag at stage 10, so these two have a copy for each parity.
  logic signed [U_W-1:0] a2_re_q;
  logic signed [U_W-1:0] a2_im_q;
  logic signed [U_W-1:0] a1_re_q;
  logic signed [U_W-1:0] a1_im_q;
  logic [A_W-1:0] a0_q;
  logic signed [B_W-1:0] b_re_q [2];
  logic signed [B_W-1:0] b_im_q [2];
  logic [TAG_W-1:0] tag_q [2];

  always_ff @(posedge clk) begin
    if (row_valid) begin
      a2_re_q <= saturate_u(a_off[2*A_W +: A_W]);
      a2_im_q <= saturate_u(a_off[3*A_W +: A_W]);
      a1_re_q <= saturate_u(a_off[0 +: A_W]);
      a1_im_q <= saturate_u(a_off[A_W +: A_W]);
      a0_q <= a_diag;
      b_re_q[parity_count_q] <= b[0 +: B_W];
      b_im_q[parity_count_q] <= b[B_W +: B_W];
      tag_q[parity_count_q] <= row_tag;
    end
  end

  // HISTORY
  // M, E and z are kept in two copies by parity, so that a row reads its predecessor at the other
  // parity and the row two back at its own. u1 of the row before is read before it is overwritten.
  // The real part of z is kept negated for the forward unit.
  logic signed [U_W-1:0] u1_re_q;
  logic signed [U_W-1:0] u1_im_q;
  logic [RM_W-1:0] m_q [2];
  logic signed [RE_W-1:0] e_q [2];
  logic signed [Z_W:0] z_neg_re_q [2];
  logic signed [Z_W-1:0] z_im_q [2];
  logic signed [L_W-1:0] l2_re_q;
  logic signed [L_W-1:0] l2_im_q;
  logic [PD_W-1:0] pivot_a_q;                   // diagonal less the term of the row two back
  logic signed [C_W-1:0] c_re_q;                // b less the term of the row two back
  logic signed [C_W-1:0] c_im_q;
  logic signed [RE_W-1:0] recip_exponent;
  logic [RM_W-1:0] recip_mantissa;

  logic signed [RE_W-1:0] older_e;              // E(t-2) for stages 0 to 6
  logic [RM_W-1:0] older_m;                     // M(t-2) for stages 0 to 6
  logic signed [U_W-1:0] prior_re;              // u(t-1, t-2) for stages 0 to 6
  logic signed [U_W-1:0] prior_im;
  logic signed [RE_W-1:0] near_e;               // E(t-1) for stages 7 to 13
  logic [RM_W-1:0] near_m;                      // M(t-1) for stages 7 to 13
  logic signed [Z_W:0] older_z_neg_re;          // z(t-2) for stages 7 to 13
  logic signed [Z_W-1:0] older_z_im;
  slot_t forward_slot;                          // the row of a forward unit load, stages 7 to 14
  logic signed [Z_W:0] near_z_neg_re;           // z(t-1) for that row
  logic signed [Z_W-1:0] near_z_im;

  always_comb begin
    older_e = first_q.older ? e_q[first_q.parity] : '0;
    older_m = first_q.older ? m_q[first_q.parity] : '0;
    prior_re = first_q.near ? u1_re_q : '0;
    prior_im = first_q.near ? u1_im_q : '0;
    near_e = middle_q.near ? e_q[~middle_q.parity] : '0;
    near_m = middle_q.near ? m_q[~middle_q.parity] : '0;
    older_z_neg_re = middle_q.older ? z_neg_re_q[middle_q.parity] : '0;
    older_z_im = middle_q.older ? z_im_q[middle_q.parity] : '0;
    forward_slot = valid_q[14] ? last_q : middle_q;
    near_z_neg_re = forward_slot.near ? z_neg_re_q[~forward_slot.parity] : '0;
    near_z_im = forward_slot.near ? z_im_q[~forward_slot.parity] : '0;
  end

  // Shift code of a pre-shift, (14 - E) plus 4, from 0 for E = 18 to 25 for E = -7, and of an L shift,
  // (17 - E) plus the unit's offset.
  function automatic logic [4:0] pre_code(input logic signed [RE_W-1:0] exponent);
    return 5'(6'(18) - 6'(exponent));
  endfunction

  function automatic logic [4:0] factor_code(input logic signed [RE_W-1:0] exponent, input int offset);
    return 5'(6'(17 + offset) - 6'(exponent));
  endfunction

  // PAIR UNIT LOADS, stages 1 to 5 and 7
  // The unit forms x0 * y0 + x1 * y1 + h, with h the rounding half of the shift that follows.
  // w = u2 * conj(U1) for U1 = u(t-1, t-2): real u2r * U1r + u2i * U1i, imaginary u2r * -U1i + u2i * U1r.
  logic signed [U_W-1:0] pair_x0;
  logic signed [U_W-1:0] pair_x1;
  logic signed [U_W:0] pair_y0_q;
  logic signed [U_W:0] pair_y1_q;
  logic [4:0] pair_code_q;
  logic [4:0] pair_shift_q;

  always_ff @(posedge clk) begin
    unique case (1'b1)
      valid_q[2]: begin
        pair_y0_q <= -(U_W+1)'(prior_im);
        pair_y1_q <= prior_re;
        pair_code_q <= pre_code(older_e);
      end
      valid_q[3]: begin
        pair_y0_q <= a2_re_q;
        pair_y1_q <= a2_im_q;
        pair_code_q <= pre_code(older_e);
      end
      valid_q[4]: begin
        pair_y0_q <= $signed({1'b0, older_m});
        pair_y1_q <= '0;
        pair_code_q <= factor_code(older_e, 4);
      end
      valid_q[5]: begin
        pair_y0_q <= '0;
        pair_y1_q <= $signed({1'b0, older_m});
        pair_code_q <= factor_code(older_e, 4);
      end
      valid_q[7]: begin
        pair_y0_q <= u1_re_q;
        pair_y1_q <= u1_im_q;
        pair_code_q <= pre_code(near_e);
      end
      default: begin
        pair_y0_q <= prior_re;
        pair_y1_q <= prior_im;
        pair_code_q <= pre_code(older_e);
      end
    endcase
    pair_shift_q <= pair_code_q;
  end

  // PAIR UNIT, stages 2 to 6 and 8
  logic signed [PS_W-1:0] pair_p0;
  logic signed [PS_W-1:0] pair_p1;
  logic signed [PS_W-1:0] pair_q;

  // x comes straight from the row or u1 registers, which hold it through the product stage.
  assign pair_x0 = valid_q[8] ? u1_re_q : a2_re_q;
  assign pair_x1 = valid_q[8] ? u1_im_q : a2_im_q;
  assign pair_p0 = pair_x0 * pair_y0_q;
  assign pair_p1 = pair_x1 * pair_y1_q;

  always_ff @(posedge clk) begin
    pair_q <= pair_p0 + pair_p1 + PS_W'(rounding_half(pair_code_q, 4));
  end

  // PAIR SHIFT, stages 3 to 7 and 9
  // ws = sat(round(w * 2^E / 2^14)), gs = sat(round(|u|^2 * 2^E / 2^14)), L2 = sat(round(u2 * M * 2^E / 2^17)).
  logic signed [PS_W+3:0] pair_shifted;
  logic signed [WS_W-1:0] pair_ws;
  logic [GS_W-1:0] pair_gs;
  logic signed [L_W-1:0] pair_l;

  always_comb begin
    pair_shifted = $signed({pair_q, 4'b0}) >>> pair_shift_q;
    if (pair_shifted[PS_W+3:WS_W-1] != '0 && pair_shifted[PS_W+3:WS_W-1] != '1) begin
      pair_ws = {pair_shifted[PS_W+3], {(WS_W-1){~pair_shifted[PS_W+3]}}};
    end else begin
      pair_ws = WS_W'(pair_shifted);
    end
    // A squared magnitude is never negative.
    if (pair_shifted[PS_W+3:GS_W] != '0) begin
      pair_gs = '1;
    end else begin
      pair_gs = GS_W'(pair_shifted);
    end
    if (pair_shifted[PS_W+3:L_W-1] != '0 && pair_shifted[PS_W+3:L_W-1] != '1) begin
      pair_l = {pair_shifted[PS_W+3], {(L_W-1){~pair_shifted[PS_W+3]}}};
    end else begin
      pair_l = L_W'(pair_shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      l2_re_q <= pair_l;
    end
    if (valid_q[7]) begin
      l2_im_q <= pair_l;
    end
  end

  // MANTISSA UNIT LOADS, stages 3 to 5 and 9
  // The unit forms A - x * M in one sum: u1 = sat(a1 - round(ws * M / 2^18)) as
  // (a1 * 2^18 + 2^17 - 1 - ws * M) >> 18, the pivot term a0 * 2^2 - round(gs * M / 2^16) as
  // (a0 * 2^18 + 2^15 - 1 - gs * M) >> 16, and in the loop -round(gs * M / 2^16) as (2^15 - 1 - gs * M) >> 16.
  // M(t-1) is taken straight from the reciprocal when it arrives in the cycle of the load.
  logic signed [MX_W-1:0] mantissa_x_q;
  logic [RM_W-1:0] mantissa_m_q;
  logic [RM_W-1:0] loop_m;

  always_comb begin
    if (!middle_q.near) begin
      loop_m = '0;
    end else if (valid_q[16]) begin
      loop_m = recip_mantissa;
    end else begin
      loop_m = m_q[~middle_q.parity];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5] || valid_q[9]) begin
      mantissa_x_q <= $signed({1'b0, pair_gs});
    end else begin
      mantissa_x_q <= pair_ws;
    end
    mantissa_m_q <= valid_q[9] ? loop_m : older_m;
  end

  // The row registers still hold a1 and a0 in the product stage, so the first term comes straight from them.
  logic signed [MS_W-1:0] mantissa_a;

  always_comb begin
    if (valid_q[4]) begin
      mantissa_a = $signed({{7{a1_re_q[U_W-1]}}, a1_re_q, 18'((1 << 17) - 1)});
    end else if (valid_q[5]) begin
      mantissa_a = $signed({{7{a1_im_q[U_W-1]}}, a1_im_q, 18'((1 << 17) - 1)});
    end else if (valid_q[6]) begin
      mantissa_a = $signed({3'b0, a0_q, 18'((1 << 15) - 1)});
    end else begin
      mantissa_a = MS_W'((1 << 15) - 1);
    end
  end

  // MANTISSA UNIT, stages 4 to 6 and 10
  logic signed [MS_W-1:0] mantissa_product;
  logic signed [MS_W-1:0] mantissa_q;

  assign mantissa_product = mantissa_x_q * $signed({1'b0, mantissa_m_q});

  always_ff @(posedge clk) begin
    mantissa_q <= mantissa_a - mantissa_product;
  end

  // MANTISSA RESULTS, stages 5 to 7 and 11
  function automatic logic signed [U_W-1:0] saturate_wide(input logic signed [MS_W-19:0] value);
    if (value[MS_W-19:U_W-1] != '0 && value[MS_W-19:U_W-1] != '1) begin
      return {value[MS_W-19], {(U_W-1){~value[MS_W-19]}}};
    end
    return U_W'(value);
  endfunction

  logic signed [27:0] loop_q_q;                 // -round(gs1 * M(t-1) / 2^16)

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      u1_re_q <= saturate_wide(mantissa_q[MS_W-1:18]);
    end
    if (valid_q[6]) begin
      u1_im_q <= saturate_wide(mantissa_q[MS_W-1:18]);
    end
    if (valid_q[7]) begin
      pivot_a_q <= mantissa_q[MS_W-1] ? '0 : mantissa_q[PD_W+15:16];
    end
    loop_q_q <= mantissa_q[43:16];
  end

  // PIVOT LOOP
  // 10: -round(gs1 * M(t-1) / 2^16) in the mantissa unit; 11: the term is held; 12: d = max(a - q, 0);
  // 13 to 16: the reciprocal. Stage 11 only holds the term, so that the loop keeps seven registered steps.
  logic signed [28:0] loop_difference;
  logic [PD_W-1:0] pivot_d;

  always_comb begin
    loop_difference = $signed({3'b0, pivot_a_q}) + 29'(loop_q_q);
    pivot_d = loop_difference[28] ? '0 : PD_W'(loop_difference);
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
    if (valid_q[13]) begin
      e_q[middle_q.parity] <= recip_exponent;
    end
    if (valid_q[16]) begin
      m_q[last_q.parity] <= recip_mantissa;
    end
  end

  // FORWARD UNIT LOADS, stages 8 to 11, 13 and 14
  // The unit forms A + x0 * y0 + x1 * y1. The forward terms enter negated, with -z(re) from the history:
  // real -Lr * zr + Li * zi, imaginary -Li * zr - Lr * zi. c = b - round(p / 2^11) is
  // (b * 2^11 + 2^10 - 1 - p) >> 11, and z = sat(round((c - round(p / 2^11)) / 2^4)) is
  // (c * 2^11 + 2^14 + 2^10 - 1 - p) >> 15. The L products take the rounding half of their shift.
  logic signed [FX_W-1:0] forward_x0_q;
  logic signed [FX_W-1:0] forward_x1_q;
  logic signed [FY_W-1:0] forward_y0_q;
  logic signed [FY_W-1:0] forward_y1_q;
  logic [4:0] forward_code_q;
  logic signed [L_W-1:0] factor_l;
  logic signed [L_W-1:0] l1_re;
  logic signed [L_W-1:0] l1_im;
  logic [4:0] factor_e_code;

  assign factor_e_code = factor_code(near_e, 1);

  always_ff @(posedge clk) begin
    unique case (1'b1)
      valid_q[9]: begin
        forward_x0_q <= l2_im_q;
        forward_x1_q <= l2_re_q;
        forward_y0_q <= older_z_neg_re;
        forward_y1_q <= -FY_W'(older_z_im);
      end
      valid_q[10]: begin
        forward_x0_q <= u1_re_q;
        forward_x1_q <= u1_re_q;
        forward_y0_q <= $signed({1'b0, near_m});
        forward_y1_q <= '0;
      end
      valid_q[11]: begin
        forward_x0_q <= u1_im_q;
        forward_x1_q <= u1_re_q;
        forward_y0_q <= $signed({1'b0, near_m});
        forward_y1_q <= '0;
      end
      valid_q[13]: begin
        forward_x0_q <= l1_re;
        forward_x1_q <= factor_l;
        forward_y0_q <= near_z_neg_re;
        forward_y1_q <= near_z_im;
      end
      valid_q[14]: begin
        forward_x0_q <= l1_im;
        forward_x1_q <= l1_re;
        forward_y0_q <= near_z_neg_re;
        forward_y1_q <= -FY_W'(near_z_im);
      end
      default: begin
        forward_x0_q <= l2_re_q;
        forward_x1_q <= l2_im_q;
        forward_y0_q <= older_z_neg_re;
        forward_y1_q <= older_z_im;
      end
    endcase
    if (valid_q[10]) begin
      forward_code_q <= factor_e_code;
    end
  end

  // FORWARD UNIT, stages 9 to 12, 14 and 15
  logic signed [FS_W-1:0] forward_p0;
  logic signed [FS_W-1:0] forward_p1;
  logic signed [FS_W-1:0] forward_q;

  assign forward_p0 = forward_x0_q * forward_y0_q;
  assign forward_p1 = forward_x1_q * forward_y1_q;

  // b, c and the shift code stay in their registers through the product stage, so the first term comes
  // from them.
  logic signed [FS_W-1:0] forward_a;

  always_comb begin
    if (valid_q[9]) begin
      forward_a = $signed({b_re_q[middle_q.parity], 11'((1 << 10) - 1)});
    end else if (valid_q[10]) begin
      forward_a = $signed({b_im_q[middle_q.parity], 11'((1 << 10) - 1)});
    end else if (valid_q[14]) begin
      forward_a = $signed({c_re_q, 11'((1 << 10) - 1)});
    end else if (valid_q[15]) begin
      forward_a = $signed({c_im_q, 11'((1 << 10) - 1)});
    end else begin
      forward_a = FS_W'(rounding_half(forward_code_q, 1));
    end
  end

  always_ff @(posedge clk) begin
    forward_q <= forward_a + ((valid_q[14] || valid_q[15]) ? FS_W'(1 << 14) : FS_W'(0)) + forward_p0 + forward_p1;
  end

  // FORWARD RESULTS, stages 10 to 13, 15 and 16
  // L1 = sat(round(u1 * M * 2^E / 2^17)) and z = sat(c'), with c' the sum above.
  logic signed [FS_W:0] forward_shifted;
  logic signed [FS_W-16:0] forward_wide;
  logic signed [Z_W-1:0] forward_z_out;

  always_comb begin
    forward_shifted = $signed({forward_q, 1'b0}) >>> forward_code_q;
    if (forward_shifted[FS_W:L_W-1] != '0 && forward_shifted[FS_W:L_W-1] != '1) begin
      factor_l = {forward_shifted[FS_W], {(L_W-1){~forward_shifted[FS_W]}}};
    end else begin
      factor_l = L_W'(forward_shifted);
    end
    forward_wide = forward_q[FS_W-1:15];
    if (forward_wide[FS_W-16:Z_W-1] != '0 && forward_wide[FS_W-16:Z_W-1] != '1) begin
      forward_z_out = {forward_wide[FS_W-16], {(Z_W-1){~forward_wide[FS_W-16]}}};
    end else begin
      forward_z_out = Z_W'(forward_wide);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[10]) begin
      c_re_q <= forward_q[C_W+10:11];
    end
    if (valid_q[11]) begin
      c_im_q <= forward_q[C_W+10:11];
    end
    if (valid_q[15]) begin
      z_neg_re_q[last_q.parity] <= -(Z_W+1)'(forward_z_out);
    end
    if (valid_q[16]) begin
      z_im_q[last_q.parity] <= forward_z_out;
    end
  end

  // STORE WORD
  // The L fields and the real part of z are written as they are formed, from stage 10 on, after the
  // word of the row before has been taken. The L1 fields also hold L1 for the forward unit. M, E and the
  // imaginary part of z come from the history, which keeps them until the row two later. The fields are
  // held inverted: the library's flops have an inverted output only, and the port bits then need no
  // inverter.
  logic [2*L_W-1:0] store_l2_n_q;
  logic [2*L_W-1:0] store_l1_n_q;
  logic [Z_W-1:0] store_z_re_n_q;
  logic [TAG_W-1:0] store_tag_n_q;

  assign store_word = {~store_l2_n_q, ~store_l1_n_q, z_im_q[last_q.parity], ~store_z_re_n_q,
                       e_q[last_q.parity], m_q[last_q.parity]};
  assign store_tag = ~store_tag_n_q;
  assign l1_re = ~store_l1_n_q[0 +: L_W];
  assign l1_im = ~store_l1_n_q[L_W +: L_W];

  always_ff @(posedge clk) begin
    if (valid_q[10]) begin
      store_tag_n_q <= ~tag_q[middle_q.parity];
      store_l2_n_q <= ~{l2_im_q, l2_re_q};
    end
    if (valid_q[12]) begin
      store_l1_n_q[0 +: L_W] <= ~factor_l;
    end
    if (valid_q[13]) begin
      store_l1_n_q[L_W +: L_W] <= ~factor_l;
    end
    if (valid_q[15]) begin
      store_z_re_n_q <= ~forward_z_out;
    end
  end

  assign store_valid = valid_q[LAST];

endmodule
