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
  localparam int C_W = 26;                      // forward substitution partial sum, frac 16
  localparam int W_W = 41;                      // cross term, frac 32
  localparam int G_W = 40;                      // squared magnitude, frac 32
  localparam int LP_W = 36;                     // u times mantissa, frac 32

  // STAGES
  // A row enters stage 0 with row_valid. Every unit below names the stages at which it starts work for
  // a row. Rows come at least SLOT stages apart, and each unit starts all its work for one row within
  // SLOT stages, so no two rows meet in a unit.
  localparam int LAST = 17;

  typedef logic [63:0] row_t;
  typedef row_t rows_t [48];

  // ARITHMETIC
  // Carry-save trees and prefix adders are written out in full. All sums are modulo 2^64, and every
  // user takes only the bits it needs.
  // Carry-save reduction of the first `used` rows to two. Extra levels would ripple carries through
  // half adders, so `used` must be the real count.
  function automatic logic [1:0][63:0] compress(input rows_t in_rows, input int used);
    rows_t level_rows;
    int count;
    int next;
    level_rows = in_rows;
    count = used;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        level_rows[next] = in_rows[i] ^ in_rows[i+1] ^ in_rows[i+2];
        level_rows[next+1] = ((in_rows[i] & in_rows[i+1]) | (in_rows[i] & in_rows[i+2])
                              | (in_rows[i+1] & in_rows[i+2])) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        level_rows[next] = in_rows[i];
        next += 1;
      end
      count = next;
      in_rows = level_rows;
    end
    return {level_rows[1], level_rows[0]};
  endfunction

  // Han-Carlson prefix adder: odd bits first, then the even bits from their odd neighbours.
  function automatic row_t prefix_add(input row_t x, input row_t y);
    row_t g0;
    row_t p0;
    row_t g;
    row_t p;
    g0 = x & y;
    p0 = x ^ y;
    g = g0;
    p = p0;
    for (int i = 1; i < 64; i += 2) begin
      g[i] = g0[i] | (p0[i] & g0[i-1]);
      p[i] = p0[i] & p0[i-1];
    end
    for (int span = 2; span < 64; span = span * 2) begin
      for (int i = 63; i >= 1; i -= 2) begin
        if (i - span >= 1) begin
          g[i] = g[i] | (p[i] & g[i-span]);
          p[i] = p[i] & p[i-span];
        end
      end
    end
    for (int i = 2; i < 64; i += 2) begin
      g[i] = g0[i] | (p0[i] & g[i-1]);
    end
    return p0 ^ {g[62:0], 1'b0};
  endfunction

  function automatic row_t sum_rows(input rows_t in_rows, input int used);
    logic [1:0][63:0] pair;
    pair = compress(in_rows, used);
    return prefix_add(pair[0], pair[1]);
  endfunction

  // Rows of x * y from rows[base], x signed of x_bits and y of y_bits, signed when y_signed. The sign bit
  // of each row is inverted instead of extended, and the difference goes into the constant row.
  function automatic void add_product(inout rows_t rows, inout row_t constant, input int base, input row_t x,
                                      input int x_bits, input row_t y, input int y_bits, input logic y_signed);
    row_t part;
    row_t low_mask;
    low_mask = (row_t'(1) << (x_bits - 1)) - row_t'(1);
    for (int i = 0; i < y_bits; i++) begin
      part = y[i] ? x : '0;
      if (y_signed && i == y_bits - 1) begin
        rows[base+i] = ((part & (row_t'(1) << (x_bits - 1))) | (~part & low_mask)) << i;
        constant = constant + (row_t'(1) << i) - (row_t'(1) << (x_bits - 1 + i));
      end else begin
        rows[base+i] = ((~part & (row_t'(1) << (x_bits - 1))) | (part & low_mask)) << i;
        constant = constant - (row_t'(1) << (x_bits - 1 + i));
      end
    end
  endfunction

  // One signed row without its sign extension.
  function automatic void add_row(inout rows_t rows, inout row_t constant, input int index, input row_t x,
                                  input int x_bits);
    rows[index] = (x ^ (row_t'(1) << (x_bits - 1))) & ((row_t'(1) << x_bits) - row_t'(1));
    constant = constant - (row_t'(1) << (x_bits - 1));
  endfunction

  function automatic row_t shift_right(input row_t x, input logic [4:0] amount, input logic arithmetic);
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        x = arithmetic ? row_t'(signed'(x) >>> (1 << k)) : x >> (1 << k);
      end
    end
    return x;
  endfunction

  // Right shift of a pre-shift: 18 - E, from 0 for E = 18 to 25 for E = -7.
  function automatic logic [4:0] pre_shift(input logic signed [RE_W-1:0] exponent);
    return 5'(6'(PD_FRAC) - 6'(exponent));
  endfunction

  // CONTROL
  logic [LAST:0] valid_q;                       // a row sits in stage s
  logic [1:0] seq_q [LAST];                     // row index modulo 4
  logic [1:0] age_q [LAST];                     // rows of its sweep before it, up to P
  logic [1:0] seq_count_q;
  logic [1:0] depth_q;                          // rows of the open sweep, up to P

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      seq_count_q <= '0;
      depth_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:0], row_valid};
      if (row_valid) begin
        seq_count_q <= seq_count_q + 2'd1;
        if (row_first) begin
          depth_q <= 2'd1;
        end else if (depth_q != 2'(P)) begin
          depth_q <= depth_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_q[0] <= seq_count_q;
    age_q[0] <= row_first ? 2'd0 : depth_q;
    for (int s = 1; s < LAST; s++) begin
      seq_q[s] <= seq_q[s-1];
      age_q[s] <= age_q[s-1];
    end
  end

  // Older rows of the sweep are absent for the first rows of a sweep.
  function automatic logic known(input logic [1:0] age, input int back);
    return age >= 2'(back);
  endfunction

  // ROW INPUTS
  // A row is read up to stage 13, so two copies by row parity hold it; a1 and a0 are read by stage 6.
  function automatic logic signed [U_W-1:0] saturate_u(input logic signed [A_W-1:0] value);
    if (value > (1 <<< (U_W - 1)) - 1) begin
      return U_W'((1 << (U_W - 1)) - 1);
    end
    if (value < -(1 <<< (U_W - 1))) begin
      return U_W'(-(1 << (U_W - 1)));
    end
    return U_W'(value);
  endfunction

  logic signed [U_W-1:0] a2_re_q [2];
  logic signed [U_W-1:0] a2_im_q [2];
  logic signed [U_W-1:0] a1_re_q;
  logic signed [U_W-1:0] a1_im_q;
  logic [A_W-1:0] a0_q;
  logic signed [B_W-1:0] b_re_q [2];
  logic signed [B_W-1:0] b_im_q [2];
  logic [TAG_W-1:0] tag_q [4];

  always_ff @(posedge clk) begin
    if (row_valid) begin
      a2_re_q[seq_count_q[0]] <= saturate_u(a_off[2*A_W +: A_W]);
      a2_im_q[seq_count_q[0]] <= saturate_u(a_off[3*A_W +: A_W]);
      a1_re_q <= saturate_u(a_off[0 +: A_W]);
      a1_im_q <= saturate_u(a_off[A_W +: A_W]);
      a0_q <= a_diag;
      b_re_q[seq_count_q[0]] <= b[0 +: B_W];
      b_im_q[seq_count_q[0]] <= b[B_W +: B_W];
      tag_q[seq_count_q] <= row_tag;
    end
  end

  // HISTORY
  // Each value of a row is kept until the rows that read it have passed: u1 and L in one register,
  // M, E and z in two by row parity, so that a row reads its predecessor at parity ~p and the row
  // before that at its own parity p.
  logic signed [U_W-1:0] u1_re_q;
  logic signed [U_W-1:0] u1_im_q;
  logic [RM_W-1:0] m_q [2];
  logic signed [RE_W-1:0] e_q [2];
  logic signed [Z_W-1:0] z_re_q [2];
  logic signed [Z_W-1:0] z_im_q [2];
  logic signed [L_W-1:0] l2_re_q;
  logic signed [L_W-1:0] l2_im_q;
  logic signed [L_W-1:0] l1_re_q;
  logic signed [L_W-1:0] l1_im_q;
  logic [PD_W-1:0] pivot_a_q;                   // diagonal less the term of the row two back
  logic signed [C_W-1:0] c_re_q;                // b less the term of the row two back
  logic signed [C_W-1:0] c_im_q;
  logic signed [RE_W-1:0] recip_exponent;
  logic [RM_W-1:0] recip_mantissa;

  // CROSS TERM w = u(t, t-2) * conj(u(t-1, t-2)), stages 0 (real) and 1 (imaginary)
  // Every product in this unit and the ones below starts from operand registers, loaded one stage ahead,
  // because the operand nets fan out to a whole row of partial products.
  // The imaginary part u2i * U1r - u2r * U1i is taken as u2i * U1r + u2r * ~U1i + u2r.
  logic signed [U_W-1:0] cross_x_q [2];
  logic signed [U_W-1:0] cross_y_q [2];
  logic cross_imag_q;
  logic entry_known;

  always_comb begin
    entry_known = !row_first && depth_q != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      cross_x_q[0] <= saturate_u(a_off[2*A_W +: A_W]);
      cross_x_q[1] <= saturate_u(a_off[3*A_W +: A_W]);
      cross_y_q[0] <= entry_known ? u1_re_q : '0;
      cross_y_q[1] <= entry_known ? u1_im_q : '0;
      cross_imag_q <= 1'b0;
    end else if (valid_q[0]) begin
      cross_x_q[0] <= cross_x_q[1];
      cross_x_q[1] <= cross_x_q[0];
      cross_y_q[1] <= ~cross_y_q[1];
      cross_imag_q <= 1'b1;
    end
  end

  rows_t cross_rows;
  row_t cross_constant;
  logic [1:0][63:0] cross_pair;
  logic [W_W:0] cross_sum_q;
  logic [W_W:0] cross_carry_q;
  logic signed [W_W-1:0] cross_q;

  always_comb begin
    cross_rows = '{default: '0};
    cross_constant = '0;
    add_product(cross_rows, cross_constant, 0, row_t'(cross_x_q[0]), U_W, row_t'(cross_y_q[0]), U_W, 1'b1);
    add_product(cross_rows, cross_constant, U_W, row_t'(cross_x_q[1]), U_W, row_t'(cross_y_q[1]), U_W, 1'b1);
    add_row(cross_rows, cross_constant, 2 * U_W, cross_imag_q ? row_t'(cross_x_q[1]) : '0, U_W);
    cross_rows[2*U_W+1] = cross_constant;
    cross_pair = compress(cross_rows, 2 * U_W + 2);
  end

  always_ff @(posedge clk) begin
    cross_sum_q <= cross_pair[0][W_W:0];
    cross_carry_q <= cross_pair[1][W_W:0];
    cross_q <= W_W'(prefix_add(row_t'(cross_sum_q), row_t'(cross_carry_q)));
  end

  // CROSS PRE-SHIFT ws = sat(round(w * 2^E(t-2) / 2^14)), stages 2 and 3
  // The rounding bit is passed on and added inside the next product, which saves an incrementer.
  logic [4:0] cross_shift_q;
  row_t cross_shifted;
  row_t cross_truncated;
  logic cross_over;
  logic cross_top;
  logic signed [WS_W-1:0] cross_pre;
  logic cross_round;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      cross_shift_q <= pre_shift(known(age_q[1], 2) ? e_q[seq_q[1][0]] : '0);
    end
  end

  always_comb begin
    cross_shifted = shift_right(row_t'(cross_q) << 5, cross_shift_q, 1'b1);
    cross_truncated = row_t'(signed'(cross_shifted) >>> 1);
    cross_over = cross_truncated[63:WS_W-1] != '0 && cross_truncated[63:WS_W-1] != '1;
    cross_top = cross_truncated[WS_W-1:0] == WS_W'((1 << (WS_W - 1)) - 1);
    if (cross_over) begin
      cross_pre = cross_truncated[63] ? WS_W'(1 << (WS_W - 1)) : WS_W'((1 << (WS_W - 1)) - 1);
    end else begin
      cross_pre = WS_W'(cross_truncated);
    end
    cross_round = cross_shifted[0] && !cross_over && !cross_top;
  end

  // SQUARED MAGNITUDE g = ur^2 + ui^2, stages 2 (u of the row two back) and 7 (u of the row before)
  // |x|^2 = y^2 + s * (2y + 1) with s the sign of x and y = x ^ s, and y^2 from half of its products.
  logic signed [U_W-1:0] square_in_q [2];

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      square_in_q[0] <= a2_re_q[seq_q[1][0]];
      square_in_q[1] <= a2_im_q[seq_q[1][0]];
    end else if (valid_q[6]) begin
      square_in_q[0] <= u1_re_q;
      square_in_q[1] <= u1_im_q;
    end
  end

  rows_t square_rows;
  logic [1:0][63:0] square_pair;
  logic [G_W:0] square_sum_q;
  logic [G_W:0] square_carry_q;
  logic [G_W-1:0] square_q;
  logic [U_W-1:0] magnitude [2];
  logic sign [2];

  always_comb begin
    square_rows = '{default: '0};
    for (int part = 0; part < 2; part++) begin
      sign[part] = square_in_q[part][U_W-1];
      magnitude[part] = square_in_q[part] ^ {U_W{sign[part]}};
      for (int i = 0; i < U_W - 1; i++) begin
        if (magnitude[part][i]) begin
          square_rows[part*U_W+i] = ((row_t'(magnitude[part]) >> (i + 1)) << (2 * i + 2)) | (row_t'(1) << (2 * i));
        end
      end
      square_rows[part*U_W+U_W-1] = sign[part] ? ((row_t'(magnitude[part]) << 1) | row_t'(1)) : '0;
    end
    square_pair = compress(square_rows, 2 * U_W);
  end

  always_ff @(posedge clk) begin
    square_sum_q <= square_pair[0][G_W:0];
    square_carry_q <= square_pair[1][G_W:0];
    square_q <= G_W'(prefix_add(row_t'(square_sum_q), row_t'(square_carry_q)));
  end

  // SQUARE PRE-SHIFT gs = sat(round(g * 2^E / 2^14)), stages 4 (E of the row two back) and 9 (row before)
  logic [4:0] square_shift_q;
  row_t square_shifted;
  row_t square_truncated;
  logic square_over;
  logic square_top;
  logic [GS_W-1:0] square_pre;
  logic square_round;

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      square_shift_q <= pre_shift(known(age_q[3], 2) ? e_q[seq_q[3][0]] : '0);
    end else if (valid_q[8]) begin
      square_shift_q <= pre_shift(known(age_q[8], 1) ? e_q[~seq_q[8][0]] : '0);
    end
  end

  always_comb begin
    square_shifted = shift_right(row_t'(square_q) << 5, square_shift_q, 1'b0);
    square_truncated = square_shifted >> 1;
    square_over = square_truncated[63:GS_W] != '0;
    square_top = square_truncated[GS_W-1:0] == '1;
    square_pre = square_over ? '1 : GS_W'(square_truncated);
    square_round = square_shifted[0] && !square_over && !square_top;
  end

  // MANTISSA OPERANDS
  // M(t-2) for stages 3 to 8 and M(t-1) for stages 10 and 11. Both can be written in the same cycle
  // as they are loaded, so the new mantissa is taken straight from the reciprocal then.
  logic [RM_W-1:0] older_m_q;
  logic [RM_W-1:0] near_m;
  logic [RM_W-1:0] older_m;

  always_comb begin
    if (valid_q[16] && seq_q[16][0] == seq_q[2][0]) begin
      older_m = recip_mantissa;
    end else begin
      older_m = m_q[seq_q[2][0]];
    end
    if (valid_q[16]) begin
      near_m = recip_mantissa;
    end else begin
      near_m = m_q[~seq_q[9][0]];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      older_m_q <= known(age_q[2], 2) ? older_m : '0;
    end
  end

  // OLD-TERM PRODUCTS, stages 3 and 4 (ws * M(t-2) for u1) and 5 (gs * M(t-2) for the pivot)
  // u1 = sat(a1 - round(ws * M / 2^18)) is one sum: a1 * 2^18 + 2^17 - 1 - p, with -p = ~s + ~c + 2.
  logic signed [27:0] older_x_q;
  logic older_round_q;

  always_ff @(posedge clk) begin
    if (valid_q[2] || valid_q[3]) begin
      older_x_q <= 28'(cross_pre);
      older_round_q <= cross_round;
    end else if (valid_q[4]) begin
      older_x_q <= 28'(square_pre);
      older_round_q <= square_round;
    end
  end

  rows_t older_rows;
  row_t older_constant;
  logic [1:0][63:0] older_pair;
  logic [45:0] older_sum_q;
  logic [45:0] older_carry_q;

  always_comb begin
    older_rows = '{default: '0};
    older_constant = '0;
    add_product(older_rows, older_constant, 0, row_t'(older_x_q), 28, row_t'(older_m_q), RM_W, 1'b0);
    older_rows[RM_W] = older_round_q ? row_t'(older_m_q) : '0;
    older_rows[RM_W+1] = older_constant;
    older_pair = compress(older_rows, RM_W + 2);
  end

  rows_t older_fold;
  row_t older_total;
  logic signed [27:0] older_u;

  always_comb begin
    older_fold = '{default: '0};
    if (valid_q[6]) begin
      older_fold[0] = (row_t'(a0_q) << 18) | row_t'((1 << 15) + 1);
    end else begin
      older_fold[0] = (row_t'(valid_q[5] ? a1_im_q : a1_re_q) << 18) | row_t'((1 << 17) + 1);
    end
    older_fold[1] = ~row_t'(older_sum_q);
    older_fold[2] = ~row_t'(older_carry_q);
    older_total = sum_rows(older_fold, 3);
    older_u = older_total[45:18];
  end

  always_ff @(posedge clk) begin
    older_sum_q <= older_pair[0][45:0];
    older_carry_q <= older_pair[1][45:0];
    if (valid_q[4]) begin
      u1_re_q <= saturate_wide(older_u);
    end
    if (valid_q[5]) begin
      u1_im_q <= saturate_wide(older_u);
    end
    if (valid_q[6]) begin
      pivot_a_q <= older_total[45] ? '0 : older_total[41:16];
    end
  end

  function automatic logic signed [U_W-1:0] saturate_wide(input logic signed [27:0] value);
    if (value > 28'sd524287) begin
      return U_W'(524287);
    end
    if (value < -28'sd524288) begin
      return U_W'(-524288);
    end
    return U_W'(value);
  endfunction

  // PIVOT LOOP, stages 10 to 16
  // 10, 11: q = round(gs * M(t-1) / 2^16); 12: d = max(a - q, 0); 13 to 16: the reciprocal.
  logic [GS_W-1:0] loop_x_q;
  logic loop_round_q;
  logic [RM_W-1:0] loop_m_q;

  always_ff @(posedge clk) begin
    if (valid_q[9]) begin
      loop_x_q <= square_pre;
      loop_round_q <= square_round;
      loop_m_q <= known(age_q[9], 1) ? near_m : '0;
    end
  end

  rows_t loop_rows;
  logic [1:0][63:0] loop_pair;
  logic [43:0] loop_sum_q;
  logic [43:0] loop_carry_q;
  logic [27:0] loop_q_q;
  rows_t loop_fold;
  row_t loop_total;
  rows_t loop_difference_rows;
  row_t loop_difference;
  logic [PD_W-1:0] pivot_d;
  always_comb begin
    loop_rows = '{default: '0};
    for (int i = 0; i < RM_W; i++) begin
      loop_rows[i] = loop_m_q[i] ? row_t'(loop_x_q) << i : '0;
    end
    loop_rows[RM_W] = loop_round_q ? row_t'(loop_m_q) : '0;
    loop_pair = compress(loop_rows, RM_W + 1);
  end

  always_comb begin
    loop_fold = '{default: '0};
    loop_fold[0] = row_t'(loop_sum_q);
    loop_fold[1] = row_t'(loop_carry_q);
    loop_fold[2] = row_t'(1) << 15;
    loop_total = sum_rows(loop_fold, 3);
  end

  always_comb begin
    loop_difference_rows = '{default: '0};
    loop_difference_rows[0] = row_t'(pivot_a_q);
    loop_difference_rows[1] = ~row_t'(loop_q_q);
    loop_difference_rows[2] = row_t'(1);
    loop_difference = sum_rows(loop_difference_rows, 3);
    pivot_d = loop_difference[63] ? '0 : PD_W'(loop_difference);
  end

  always_ff @(posedge clk) begin
    loop_sum_q <= loop_pair[0][43:0];
    loop_carry_q <= loop_pair[1][43:0];
    loop_q_q <= loop_total[43:16];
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
      e_q[seq_q[13][0]] <= recip_exponent;
    end
    if (valid_q[16]) begin
      m_q[seq_q[16][0]] <= recip_mantissa;
    end
  end

  // L PRODUCTS u * M, stages 7 and 8 (L2 with M(t-2)) and 10 and 11 (L1 with M(t-1))
  logic signed [U_W-1:0] factor_u_q;
  logic [RM_W-1:0] factor_m_q;

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      factor_u_q <= a2_re_q[seq_q[6][0]];
      factor_m_q <= older_m_q;
    end else if (valid_q[7]) begin
      factor_u_q <= a2_im_q[seq_q[7][0]];
    end else if (valid_q[9]) begin
      factor_u_q <= u1_re_q;
      factor_m_q <= known(age_q[9], 1) ? near_m : '0;
    end else if (valid_q[10]) begin
      factor_u_q <= u1_im_q;
    end
  end

  rows_t factor_rows;
  row_t factor_constant;
  logic [1:0][63:0] factor_pair;
  logic [LP_W:0] factor_sum_q;
  logic [LP_W:0] factor_carry_q;
  logic signed [LP_W-1:0] factor_q;

  always_comb begin
    factor_rows = '{default: '0};
    factor_constant = '0;
    add_product(factor_rows, factor_constant, 0, row_t'(factor_u_q), U_W, row_t'(factor_m_q), RM_W, 1'b0);
    factor_rows[RM_W] = factor_constant;
    factor_pair = compress(factor_rows, RM_W + 1);
  end

  always_ff @(posedge clk) begin
    factor_sum_q <= factor_pair[0][LP_W:0];
    factor_carry_q <= factor_pair[1][LP_W:0];
    factor_q <= LP_W'(prefix_add(row_t'(factor_sum_q), row_t'(factor_carry_q)));
  end

  // L SHIFT L = sat(round(u * M * 2^E / 2^17)), stages 9, 10 (L2, E(t-2)) and 12, 13 (L1, E(t-1))
  logic [4:0] factor_shift_q;
  row_t factor_shifted;
  row_t factor_rounded;
  logic signed [L_W-1:0] factor_l;

  always_ff @(posedge clk) begin
    if (valid_q[8]) begin
      factor_shift_q <= pre_shift(known(age_q[8], 2) ? e_q[seq_q[8][0]] : '0);
    end else if (valid_q[11]) begin
      factor_shift_q <= pre_shift(known(age_q[11], 1) ? e_q[~seq_q[11][0]] : '0);
    end
  end

  always_comb begin
    factor_shifted = shift_right(row_t'(factor_q) << 2, factor_shift_q, 1'b1);
    factor_rounded = row_t'(signed'(prefix_add(factor_shifted, row_t'(1))) >>> 1);
    if (factor_rounded[63:L_W-1] != '0 && factor_rounded[63:L_W-1] != '1) begin
      factor_l = factor_rounded[63] ? L_W'(1 << (L_W - 1)) : L_W'((1 << (L_W - 1)) - 1);
    end else begin
      factor_l = L_W'(factor_rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[9]) begin
      l2_re_q <= factor_l;
    end
    if (valid_q[10]) begin
      l2_im_q <= factor_l;
    end
    if (valid_q[12]) begin
      l1_re_q <= factor_l;
    end
    if (valid_q[13]) begin
      l1_im_q <= factor_l;
    end
  end

  // FORWARD TERMS L * z, stages 11, 12 (L2 with z(t-2)) and 14, 15 (L1 with z(t-1))
  // The real part Lr * zr - Li * zi is taken as Lr * zr + Li * ~zi + Li. The imaginary part of L is
  // loaded as the shift delivers it.
  logic signed [L_W-1:0] forward_x_q [2];
  logic signed [Z_W-1:0] forward_y_q [2];
  logic forward_real_q;

  always_ff @(posedge clk) begin
    if (valid_q[10]) begin
      forward_x_q[0] <= l2_re_q;
      forward_x_q[1] <= factor_l;
      forward_y_q[0] <= known(age_q[10], 2) ? z_re_q[seq_q[10][0]] : '0;
      forward_y_q[1] <= ~(known(age_q[10], 2) ? z_im_q[seq_q[10][0]] : Z_W'(0));
      forward_real_q <= 1'b1;
    end else if (valid_q[13]) begin
      forward_x_q[0] <= l1_re_q;
      forward_x_q[1] <= factor_l;
      forward_y_q[0] <= known(age_q[13], 1) ? z_re_q[~seq_q[13][0]] : '0;
      forward_y_q[1] <= ~(known(age_q[13], 1) ? z_im_q[~seq_q[13][0]] : Z_W'(0));
      forward_real_q <= 1'b1;
    end else if (valid_q[11] || valid_q[14]) begin
      forward_y_q[0] <= ~forward_y_q[1];
      forward_y_q[1] <= forward_y_q[0];
      forward_real_q <= 1'b0;
    end
  end

  rows_t forward_rows;
  row_t forward_constant;
  logic [1:0][63:0] forward_pair;
  logic [39:0] forward_sum_q;
  logic [39:0] forward_carry_q;

  always_comb begin
    forward_rows = '{default: '0};
    forward_constant = '0;
    add_product(forward_rows, forward_constant, 0, row_t'(forward_x_q[0]), L_W, row_t'(forward_y_q[0]), Z_W, 1'b1);
    add_product(forward_rows, forward_constant, Z_W, row_t'(forward_x_q[1]), L_W, row_t'(forward_y_q[1]), Z_W, 1'b1);
    add_row(forward_rows, forward_constant, 2 * Z_W, forward_real_q ? row_t'(forward_x_q[1]) : '0, L_W);
    forward_rows[2*Z_W+1] = forward_constant;
    forward_pair = compress(forward_rows, 2 * Z_W + 2);
  end

  // Stages 12, 13: c = b - round(p / 2^11). Stages 15, 16: z = sat(round((c - round(p / 2^11)) / 2^4)),
  // one sum c * 2^11 + 2^14 + 2^10 - 1 - p.
  rows_t forward_fold;
  row_t forward_total;
  logic signed [23:0] forward_wide;
  logic signed [Z_W-1:0] forward_z_out;

  always_comb begin
    forward_fold = '{default: '0};
    if (valid_q[15] || valid_q[16]) begin
      forward_fold[0] = row_t'(valid_q[16] ? c_im_q : c_re_q) << 11;
      forward_fold[3] = row_t'((1 << 14) + (1 << 10) + 1);
    end else begin
      forward_fold[0] = (row_t'(valid_q[13] ? b_im_q[seq_q[13][0]] : b_re_q[seq_q[12][0]]) << 11) | row_t'((1 << 10) + 1);
    end
    forward_fold[1] = ~row_t'(forward_sum_q);
    forward_fold[2] = ~row_t'(forward_carry_q);
    forward_total = sum_rows(forward_fold, 4);
    forward_wide = forward_total[38:15];
    if (forward_wide > 24'sd65535) begin
      forward_z_out = Z_W'(65535);
    end else if (forward_wide < -24'sd65536) begin
      forward_z_out = Z_W'(-65536);
    end else begin
      forward_z_out = Z_W'(forward_wide);
    end
  end

  always_ff @(posedge clk) begin
    forward_sum_q <= forward_pair[0][39:0];
    forward_carry_q <= forward_pair[1][39:0];
    if (valid_q[12]) begin
      c_re_q <= forward_total[36:11];
    end
    if (valid_q[13]) begin
      c_im_q <= forward_total[36:11];
    end
    if (valid_q[15]) begin
      z_re_q[seq_q[15][0]] <= forward_z_out;
    end
    if (valid_q[16]) begin
      z_im_q[seq_q[16][0]] <= forward_z_out;
    end
  end

  // STORE WORD, stage 17
  always_ff @(posedge clk) begin
    if (valid_q[16]) begin
      store_tag <= tag_q[seq_q[16]];
      store_word <= {l2_im_q, l2_re_q, l1_im_q, l1_re_q, forward_z_out, z_re_q[seq_q[16][0]], e_q[seq_q[16][0]],
                     recip_mantissa};
    end
  end

  assign store_valid = valid_q[LAST];

endmodule
