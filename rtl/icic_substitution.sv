// Backward sweep with the band of the inverse and the extrinsic mean and precision of each step.
module icic_substitution
  import icic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NOISE_W-1:0]    noise,
  input  logic                  feed_valid,       // at most one a slot
  input  logic                  feed_first,
  input  logic                  feed_pass,
  input  logic [TAG_W-1:0]      feed_tag,
  input  logic [FACTOR_W-1:0]   store_word,
  input  logic [31:0]           soft_word,       // the prior of the step ("soft" is a keyword)
  output logic                  out_valid,
  output logic                  out_pass,
  output logic [TAG_W-1:0]      out_tag,
  output logic [2*XE_W-1:0]     xe,
  output logic [PE_W-1:0]       rho_e
);

  // FORMATS
  localparam int S_W = 20;                      // band of sigma^2 * A^-1, frac 18
  localparam int S_FRAC = 18;
  localparam int X_W = 18;                      // posterior mean less the prior, frac 14
  localparam int X_FRAC = 14;
  localparam int A_OP_W = 20;
  localparam int B_OP_W = L_W > 17 ? L_W : 17;
  localparam int PROD_W = A_OP_W + B_OP_W;
  localparam int ACC_W = PROD_W + 3;
  localparam int SCALE_W = 34;                  // z*M and sigma^2*M
  localparam int SHIFTED_W = SCALE_W + 18;
  localparam int GAP_W = S_FRAC + 1;
  localparam int NUMERATOR_W = X_W + 9 + 8;
  localparam int PV_W = GAP_W + 9;
  localparam int RHO_SHIFT = PE_FRAC + VC_W;
  localparam int GAIN_SHIFT = XE_FRAC + S_FRAC - X_FRAC - VC_W;

  // PHASES
  // phase[k] is high k cycles after the feed. The recursion selects multiplier operands in
  // phases 1 to P + 3, so the next step may follow seven cycles later for P up to 4. Each
  // product is formed in the phase after its selection and combined in the one after that.
  localparam int PH_SCALE = P + 1;              // z*M and sigma^2*M selected
  localparam int PH_MEAN = P + 2;               // conj(L) * x selected
  localparam int PH_COLUMN = P + 3;             // new band column rounded, level 2 selected
  localparam int PH_SHIFT = P + 4;              // scale shift, first stage
  localparam int PH_ROUND = P + 5;              // scale shift, rounding
  localparam int PH_DIAGONAL = P + 6;           // Sigma(t, t) and x(t) formed
  localparam int PH_GAP = P + 7;
  localparam int PH_PRODUCT = P + 8;
  localparam int PH_DIVIDE = P + 9;
  localparam int PH_RESULT = P + 16;
  localparam int PHASES = P + 17;

  logic [PHASES-1:0]            phase;
  logic [PHASES-1:1]            phase_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_later <= '0;
    end else begin
      phase_later <= phase[PHASES-2:0];
    end
  end

  assign phase = {phase_later, feed_valid};

  // FIELDS OF THE FEED
  logic [RM_W-1:0]              cur_mantissa;
  logic signed [RE_W-1:0]       cur_exponent;
  logic signed [Z_W-1:0]        cur_z [2];
  logic signed [L_W-1:0]        cur_l [1:P][2];
  logic [NOISE_W-1:0]           cur_noise;
  logic                         cur_pass;
  logic [TAG_W-1:0]             cur_tag;
  logic [31:0]                  cur_soft;
  logic                         cur_generation;
  logic                         generation;

  // L(t+l, t) comes from the word l feeds back, as its entry l.
  logic signed [L_W-1:0]        history [1:P][1:P][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= 1'b0;
    end else if (feed_valid && feed_first) begin
      generation <= !generation;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      cur_mantissa <= store_word[RM_W-1:0];
      cur_exponent <= store_word[RM_W +: RE_W];
      cur_z[0] <= store_word[RM_W+RE_W +: Z_W];
      cur_z[1] <= store_word[RM_W+RE_W+Z_W +: Z_W];
      for (int k = 1; k <= P; k++) begin
        for (int part = 0; part < 2; part++) begin
          cur_l[k][part] <= store_word[RM_W+RE_W+2*Z_W+(2*(k-1)+part)*L_W +: L_W];
        end
      end
      cur_noise <= noise;
      cur_pass <= feed_pass;
      cur_tag <= feed_tag;
      cur_soft <= soft_word;
      cur_generation <= generation ^ feed_first;
      for (int l = 1; l <= P; l++) begin
        for (int k = 1; k <= P; k++) begin
          for (int part = 0; part < 2; part++) begin
            if (feed_first) begin
              history[l][k][part] <= '0;
            end else if (l == 1) begin
              history[l][k][part] <= cur_l[k][part];
            end else begin
              history[l][k][part] <= history[l-1][k][part];
            end
          end
        end
      end
    end
  end

  // CARRIED FIELDS
  // Copied before the next feed replaces them.
  logic                         mid_pass;
  logic [TAG_W-1:0]             mid_tag;
  logic [31:0]                  mid_soft;
  logic                         mid_generation;
  logic signed [7:0]            mid_shift_z;
  logic signed [7:0]            mid_shift_s;

  always_ff @(posedge clk) begin
    if (phase[PH_SCALE]) begin
      mid_pass <= cur_pass;
      mid_tag <= cur_tag;
      mid_soft <= cur_soft;
      mid_generation <= cur_generation;
      mid_shift_z <= 8'(Z_FRAC + RM_W - X_FRAC) - 8'(cur_exponent);
      mid_shift_s <= 8'(NOISE_W + RM_W - S_FRAC) - 8'(cur_exponent);
    end
  end

  // RECURSION STATE
  // band_*[k][l] = Sigma(t+k, t+l) for k >= l, and post_*[k] = x(t+k), for the step in flight.
  logic signed [S_W-1:0]        band_re [1:P][1:P];
  logic signed [S_W-1:0]        band_im [1:P][1:P];
  logic signed [X_W-1:0]        post_re [1:P];
  logic signed [X_W-1:0]        post_im [1:P];
  logic signed [S_W-1:0]        diagonal;
  logic signed [X_W-1:0]        mean [2];
  logic                         clear;
  logic signed [ACC_W-1:0]      level_re [1:P];
  logic signed [ACC_W-1:0]      level_im [1:P];
  logic signed [S_W-1:0]        next_column_re [1:P];
  logic signed [S_W-1:0]        next_column_im [1:P];

  assign clear = feed_valid & feed_first;

  // COMPLEX MULTIPLIERS
  // Multiplier i takes row i of the band in level 1, and term i of the sums after it.
  typedef enum logic [1:0] {
    PLAIN = 2'd0,
    CONJ_A = 2'd1,
    CONJ_B = 2'd2
  } mode_t;

  logic signed [A_OP_W-1:0]     op_a_re [1:P];
  logic signed [A_OP_W-1:0]     op_a_im [1:P];
  logic signed [B_OP_W-1:0]     op_b_re [1:P];
  logic signed [B_OP_W-1:0]     op_b_im [1:P];
  mode_t                        op_mode [1:P];
  logic signed [PROD_W-1:0]     prod_rr [1:P];
  logic signed [PROD_W-1:0]     prod_ii [1:P];
  logic signed [PROD_W-1:0]     prod_ri [1:P];
  logic signed [PROD_W-1:0]     prod_ir [1:P];
  mode_t                        prod_mode [1:P];
  logic signed [PROD_W:0]       comb_re [1:P];
  logic signed [PROD_W:0]       comb_im [1:P];
  logic                         select_level;
  int                           select_column;

  // Level 1 takes the columns from P down to 1, so that Sigma(t+1, t+1), the last value of
  // the step before, is needed last.
  always_comb begin
    select_level = 1'b0;
    select_column = 1;
    for (int j = 1; j <= P; j++) begin
      if (phase[j]) begin
        select_level = 1'b1;
        select_column = P + 1 - j;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= P; i++) begin
      if (select_level) begin
        if (i > select_column) begin
          op_a_re[i] <= A_OP_W'(band_re[i][select_column]);
          op_a_im[i] <= A_OP_W'(band_im[i][select_column]);
          op_mode[i] <= PLAIN;
        end else if (i == select_column) begin
          op_a_re[i] <= A_OP_W'(band_re[i][i]);
          op_a_im[i] <= '0;
          op_mode[i] <= PLAIN;
        end else begin
          op_a_re[i] <= A_OP_W'(band_re[select_column][i]);
          op_a_im[i] <= A_OP_W'(band_im[select_column][i]);
          op_mode[i] <= CONJ_A;
        end
        op_b_re[i] <= B_OP_W'(history[select_column][select_column][0]);
        op_b_im[i] <= B_OP_W'(history[select_column][select_column][1]);
      end else if (phase[PH_SCALE]) begin
        if (i == 1) begin
          op_a_re[i] <= A_OP_W'(cur_z[0]);
          op_a_im[i] <= A_OP_W'(cur_z[1]);
        end else begin
          op_a_re[i] <= A_OP_W'($signed({1'b0, cur_noise}));
          op_a_im[i] <= '0;
        end
        op_b_re[i] <= B_OP_W'($signed({1'b0, cur_mantissa}));
        op_b_im[i] <= '0;
        op_mode[i] <= PLAIN;
      end else if (phase[PH_MEAN]) begin
        op_a_re[i] <= A_OP_W'(post_re[i]);
        op_a_im[i] <= A_OP_W'(post_im[i]);
        op_b_re[i] <= B_OP_W'(history[i][i][0]);
        op_b_im[i] <= B_OP_W'(history[i][i][1]);
        op_mode[i] <= CONJ_B;
      end else if (phase[PH_COLUMN]) begin
        op_a_re[i] <= A_OP_W'(next_column_re[i]);
        op_a_im[i] <= A_OP_W'(next_column_im[i]);
        op_b_re[i] <= B_OP_W'(history[i][i][0]);
        op_b_im[i] <= B_OP_W'(history[i][i][1]);
        op_mode[i] <= CONJ_B;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= P; i++) begin
      prod_rr[i] <= op_a_re[i] * op_b_re[i];
      prod_ii[i] <= op_a_im[i] * op_b_im[i];
      prod_ri[i] <= op_a_re[i] * op_b_im[i];
      prod_ir[i] <= op_a_im[i] * op_b_re[i];
      prod_mode[i] <= op_mode[i];
    end
  end

  always_comb begin
    for (int i = 1; i <= P; i++) begin
      case (prod_mode[i])
        CONJ_A: begin
          comb_re[i] = (PROD_W+1)'(prod_rr[i]) + (PROD_W+1)'(prod_ii[i]);
          comb_im[i] = (PROD_W+1)'(prod_ri[i]) - (PROD_W+1)'(prod_ir[i]);
        end
        CONJ_B: begin
          comb_re[i] = (PROD_W+1)'(prod_rr[i]) + (PROD_W+1)'(prod_ii[i]);
          comb_im[i] = (PROD_W+1)'(prod_ir[i]) - (PROD_W+1)'(prod_ri[i]);
        end
        default: begin
          comb_re[i] = (PROD_W+1)'(prod_rr[i]) - (PROD_W+1)'(prod_ii[i]);
          comb_im[i] = (PROD_W+1)'(prod_ri[i]) + (PROD_W+1)'(prod_ir[i]);
        end
      endcase
    end
  end

  // SATURATION
  function automatic logic signed [S_W-1:0] band_limit(input logic signed [ACC_W-1:0] value);
    if (value > ACC_W'(2 ** (S_W - 1) - 1)) begin
      return S_W'(2 ** (S_W - 1) - 1);
    end else if (value < -ACC_W'(2 ** (S_W - 1))) begin
      return S_W'(-(2 ** (S_W - 1)));
    end
    return S_W'(value);
  endfunction

  function automatic logic signed [X_W-1:0] mean_limit(input logic signed [ACC_W-1:0] value);
    if (value > ACC_W'(2 ** (X_W - 1) - 1)) begin
      return X_W'(2 ** (X_W - 1) - 1);
    end else if (value < -ACC_W'(2 ** (X_W - 1))) begin
      return X_W'(-(2 ** (X_W - 1)));
    end
    return X_W'(value);
  endfunction

  function automatic logic signed [ACC_W-1:0] round_l(input logic signed [ACC_W-1:0] value);
    return (value + (ACC_W'(1) <<< (L_FRAC - 1))) >>> L_FRAC;
  endfunction

  // LEVEL 1: NEW BAND COLUMN
  // Sigma(t+i, t) = -sum_c Sigma(t+i, t+c) L(t+c, t), each product added as it is combined.

  always_ff @(posedge clk) begin
    for (int i = 1; i <= P; i++) begin
      if (phase[3]) begin
        level_re[i] <= ACC_W'(comb_re[i]);
        level_im[i] <= ACC_W'(comb_im[i]);
      end else if (|phase[P+2:4]) begin
        level_re[i] <= level_re[i] + ACC_W'(comb_re[i]);
        level_im[i] <= level_im[i] + ACC_W'(comb_im[i]);
      end
    end
  end

  always_comb begin
    for (int i = 1; i <= P; i++) begin
      next_column_re[i] = band_limit(round_l(-level_re[i]));
      next_column_im[i] = band_limit(round_l(-level_im[i]));
    end
  end

  // SCALED RECIPROCAL
  // z*M and sigma^2*M leave the multipliers in phase PH_COLUMN, then round_shift by the
  // exponent over two phases: an arithmetic shift to one bit above the result, then the
  // rounding, or a left shift when the exponent is large.
  logic signed [SCALE_W-1:0]    scale_value [3];         // z re, z im, sigma^2
  logic signed [SHIFTED_W-1:0]  scale_shifted [3];
  logic                         scale_right [3];
  logic signed [X_W-1:0]        start_mean [2];
  logic signed [S_W-1:0]        start_diagonal;
  logic signed [SHIFTED_W-1:0]  scale_rounded [3];

  always_ff @(posedge clk) begin
    if (phase[PH_COLUMN]) begin
      scale_value[0] <= SCALE_W'(comb_re[1]);
      scale_value[1] <= SCALE_W'(comb_im[1]);
      scale_value[2] <= SCALE_W'(comb_re[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PH_SHIFT]) begin
      for (int n = 0; n < 3; n++) begin
        logic signed [7:0] amount;
        amount = n == 2 ? mid_shift_s : mid_shift_z;
        scale_right[n] <= amount > 0;
        if (amount > 0) begin
          scale_shifted[n] <= SHIFTED_W'(scale_value[n]) >>> (amount > 8'sd40 ? 8'd40 : amount - 8'sd1);
        end else begin
          scale_shifted[n] <= SHIFTED_W'(scale_value[n]) <<< (amount < -8'sd17 ? 8'd17 : -amount);
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      scale_rounded[n] = scale_right[n] ? (scale_shifted[n] + 1) >>> 1 : scale_shifted[n];
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PH_ROUND]) begin
      for (int n = 0; n < 2; n++) begin
        if (scale_rounded[n] > SHIFTED_W'(2 ** (X_W - 1) - 1)) begin
          start_mean[n] <= X_W'(2 ** (X_W - 1) - 1);
        end else if (scale_rounded[n] < -SHIFTED_W'(2 ** (X_W - 1))) begin
          start_mean[n] <= X_W'(-(2 ** (X_W - 1)));
        end else begin
          start_mean[n] <= X_W'(scale_rounded[n]);
        end
      end
      if (scale_rounded[2] > SHIFTED_W'(2 ** (S_W - 1) - 1)) begin
        start_diagonal <= S_W'(2 ** (S_W - 1) - 1);
      end else begin
        start_diagonal <= S_W'(scale_rounded[2]);
      end
    end
  end

  // POSTERIOR MEAN SUM AND LEVEL 2
  logic signed [ACC_W-1:0]      mean_terms [2];
  logic signed [ACC_W-1:0]      diagonal_terms;
  logic signed [ACC_W-1:0]      mean_sum [2];
  logic signed [ACC_W-1:0]      diagonal_sum;
  logic signed [S_W-1:0]        new_diagonal;
  logic signed [X_W-1:0]        new_mean [2];

  always_comb begin
    mean_terms[0] = '0;
    mean_terms[1] = '0;
    diagonal_terms = '0;
    for (int i = 1; i <= P; i++) begin
      mean_terms[0] = mean_terms[0] + ACC_W'(comb_re[i]);
      mean_terms[1] = mean_terms[1] + ACC_W'(comb_im[i]);
      diagonal_terms = diagonal_terms + ACC_W'(comb_re[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PH_SHIFT]) begin
      mean_sum <= mean_terms;
    end
    if (phase[PH_ROUND]) begin
      diagonal_sum <= diagonal_terms;
    end
  end

  assign new_diagonal = band_limit(ACC_W'(start_diagonal) - round_l(diagonal_sum));
  assign new_mean[0] = mean_limit(ACC_W'(start_mean[0]) - round_l(mean_sum[0]));
  assign new_mean[1] = mean_limit(ACC_W'(start_mean[1]) - round_l(mean_sum[1]));

  // STATE UPDATE
  // A step of an older sweep may still be in flight after a first feed, so its late writes
  // are dropped by the sweep generation.
  logic                         live_column;
  logic                         live_diagonal;

  assign live_column = phase[PH_COLUMN] && cur_generation == generation;
  assign live_diagonal = phase[PH_DIAGONAL] && mid_generation == generation;

  always_ff @(posedge clk) begin
    if (phase[PH_DIAGONAL]) begin
      diagonal <= new_diagonal;
      mean <= new_mean;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= P; k++) begin
      for (int l = 1; l <= k; l++) begin
        if (clear) begin
          band_re[k][l] <= '0;
          band_im[k][l] <= '0;
        end else if (live_column && k > 1) begin
          if (l == 1) begin
            band_re[k][l] <= next_column_re[k-1];
            band_im[k][l] <= next_column_im[k-1];
          end else begin
            band_re[k][l] <= band_re[k-1][l-1];
            band_im[k][l] <= band_im[k-1][l-1];
          end
        end else if (live_diagonal && k == 1) begin
          band_re[k][l] <= new_diagonal;
          band_im[k][l] <= '0;
        end
      end
    end
    for (int k = 1; k <= P; k++) begin
      if (clear) begin
        post_re[k] <= '0;
        post_im[k] <= '0;
      end else if (live_diagonal) begin
        if (k == 1) begin
          post_re[k] <= new_mean[0];
          post_im[k] <= new_mean[1];
        end else begin
          post_re[k] <= post_re[k-1];
          post_im[k] <= post_im[k-1];
        end
      end
    end
  end

  // EXTRINSIC VALUES
  // xe = m + x v/(v - p) and rho_e = (v - p)/(p v), with p = Sigma(t, t) clamped to [0, v].
  logic                         gap_pass;
  logic [TAG_W-1:0]             gap_tag;
  logic [31:0]                  gap_soft;
  logic [8:0]                   gap_code;
  logic [GAP_W-1:0]             gap_variance;
  logic [GAP_W-1:0]             gap_value;
  logic signed [X_W-1:0]        gap_mean [2];
  logic [GAP_W-1:0]             prior;
  logic [8:0]                   prior_code;

  assign prior_code = mid_pass ? {1'b0, mid_soft[31:24]} : 9'd256;
  assign prior = GAP_W'(prior_code) << (S_FRAC - VC_W);

  always_ff @(posedge clk) begin
    if (phase[PH_GAP]) begin
      gap_pass <= mid_pass;
      gap_tag <= mid_tag;
      gap_soft <= mid_soft;
      gap_code <= prior_code;
      gap_mean <= mean;
      if (diagonal < 0) begin
        gap_variance <= '0;
        gap_value <= prior;
      end else if (GAP_W'(diagonal) > prior) begin
        gap_variance <= prior;
        gap_value <= '0;
      end else begin
        gap_variance <= GAP_W'(diagonal);
        gap_value <= prior - GAP_W'(diagonal);
      end
    end
  end

  logic signed [X_W+9:0]        product_mean [2];
  logic [PV_W-1:0]              product_variance;
  logic [GAP_W-1:0]             product_gap;

  always_ff @(posedge clk) begin
    if (phase[PH_PRODUCT]) begin
      for (int n = 0; n < 2; n++) begin
        product_mean[n] <= gap_mean[n] * $signed({1'b0, gap_code});
      end
      product_variance <= gap_variance * gap_code;
      product_gap <= gap_value;
    end
  end

  // DIVIDERS
  logic [NUMERATOR_W-1:0]       divide_mean [2];
  logic [15:0]                  quotient_mean [2];
  logic [15:0]                  quotient_rho;
  logic [GAP_W-1:0]             divide_gap;

  assign divide_gap = product_gap == '0 ? GAP_W'(1) : product_gap;

  for (genvar n = 0; n < 2; n++) begin : g_mean
    assign divide_mean[n] = NUMERATOR_W'(product_mean[n] < 0 ? -product_mean[n] : product_mean[n]) << GAIN_SHIFT;

    icic_substitution_divider #(
      .NUM_W(NUMERATOR_W),
      .DEN_W(GAP_W)
    ) u_divider (
      .clk(clk),
      .rst_n(rst_n),
      .start(phase[PH_DIVIDE]),
      .numerator(divide_mean[n]),
      .denominator(divide_gap),
      .quotient(quotient_mean[n])
    );
  end

  icic_substitution_divider #(
    .NUM_W(GAP_W + RHO_SHIFT),
    .DEN_W(PV_W)
  ) u_rho_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(phase[PH_DIVIDE]),
    .numerator((GAP_W + RHO_SHIFT)'(product_gap) << RHO_SHIFT),
    .denominator(product_variance),
    .quotient(quotient_rho)
  );

  // RESULT
  logic                         late_pass;
  logic [TAG_W-1:0]             late_tag;
  logic signed [M_W-1:0]        late_prior [2];
  logic                         late_negative [2];
  logic signed [XE_W+2:0]       result_mean [2];

  always_ff @(posedge clk) begin
    if (phase[PH_DIVIDE]) begin
      late_pass <= gap_pass;
      late_tag <= gap_tag;
      late_prior[0] <= gap_pass ? gap_soft[M_W-1:0] : '0;
      late_prior[1] <= gap_pass ? gap_soft[2*M_W-1:M_W] : '0;
      late_negative[0] <= product_mean[0] < 0;
      late_negative[1] <= product_mean[1] < 0;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      result_mean[n] = ((XE_W+3)'(late_prior[n]) <<< (XE_FRAC - M_FRAC))
        + (late_negative[n] ? -(XE_W+3)'({1'b0, quotient_mean[n]}) : (XE_W+3)'({1'b0, quotient_mean[n]}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= phase[PH_RESULT];
    end
  end

  always_ff @(posedge clk) begin
    if (phase[PH_RESULT]) begin
      out_pass <= late_pass;
      out_tag <= late_tag;
      rho_e <= quotient_rho;
      for (int n = 0; n < 2; n++) begin
        if (result_mean[n] > (XE_W+3)'(2 ** (XE_W - 1) - 1)) begin
          xe[n*XE_W +: XE_W] <= XE_W'(2 ** (XE_W - 1) - 1);
        end else if (result_mean[n] < -(XE_W+3)'(2 ** (XE_W - 1))) begin
          xe[n*XE_W +: XE_W] <= XE_W'(-(2 ** (XE_W - 1)));
        end else begin
          xe[n*XE_W +: XE_W] <= XE_W'(result_mean[n]);
        end
      end
    end
  end

endmodule
