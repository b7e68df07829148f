// Gram row, right-hand side and pass 2 ICI rebuild for one step of a sweep.
module icic_gram
  import icic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NOISE_W-1:0] noise,
  input  logic feed_valid,
  input  logic feed_first,
  input  logic feed_pass,
  input  logic feed_down,
  input  logic feed_live,
  input  logic feed_emit,
  input  logic [TAG_W-1:0] feed_tag,
  input  logic [COLUMN_W-1:0] column,
  input  logic [63:0] tone,
  input  logic [31:0] soft_word,
  output logic row_valid,
  output logic row_first,
  output logic [TAG_W-1:0] row_tag,
  output logic [A_W-1:0] a_diag,
  output logic [P*2*A_W-1:0] a_off,
  output logic [2*B_W-1:0] b
);

  // SIZES
  localparam int T = TAPS;
  localparam int SLOTS = 4 * Q + 1;              // register window, steps t-2Q .. t+2Q
  localparam int CENTER = 2 * Q;                 // slot of step t
  localparam int UNITS = (T * (5 + 2 * Q) + SLOT - 1) / SLOT;
  localparam int OUTPUTS = P + 2;                // diagonal, A(t, t-k), b
  localparam int RHS = P + 1;
  localparam int HOT_W = SLOT + 3;

  // FORMATS
  localparam int Y_FRAC = 12;
  localparam int E_W = 18;                       // residual y - H m, frac 12
  localparam int E_FRAC = 12;
  localparam int OP_W = (TAP_W > E_W) ? TAP_W : E_W;
  localparam int SPLIT = OP_W / 2;
  localparam int PRODUCT_W = TAP_W + OP_W;
  localparam int ACC_W = PRODUCT_W + 5;
  localparam int SUM_W = ACC_W + 3;
  localparam int TERM_W = 25;
  localparam int GRAM_SHIFT = 2 * TAP_FRAC - A_FRAC;
  localparam int TONE_SHIFT = TAP_FRAC + M_FRAC - Y_FRAC;
  localparam int RESIDUAL_SHIFT = TAP_FRAC + M_FRAC - E_FRAC;
  localparam int RHS_SHIFT = TAP_FRAC + E_FRAC - B_FRAC;

  // OPERAND SOURCES
  localparam int TAP_WORDS = 4 * T;              // I and Q of every tap of a column
  localparam int TAP_SOURCES = SLOTS * TAP_WORDS;
  localparam int A_ZERO = TAP_SOURCES;
  localparam int MEAN_BASE = TAP_SOURCES;        // m of steps t .. t+2Q
  localparam int OLD_BASE = MEAN_BASE + 2 * T;   // e of rows t-Q .. t+Q-1
  localparam int NEW_BASE = OLD_BASE + 4 * P;    // e of row t+Q
  localparam int B_ZERO = NEW_BASE + 4;

  // SCHEDULE
  // Phases 0 and 1 of units 0 .. 2Q rebuild e of row t+Q, one antenna a phase.
  // The other jobs fill the remaining unit phases in order, aligned to the
  // end, so the two b terms of row t+Q come last, once that e is rounded.
  localparam int JOBS = T * (3 + 2 * Q);
  localparam int SPARE = T * (SLOT - 2) + (UNITS - T) * SLOT - JOBS;
  localparam int OFF_BASE = T;
  localparam int RHS_BASE = T + P * T;
  localparam int KIND_NONE = 0;
  localparam int KIND_RESIDUAL = 1;
  localparam int KIND_DIAGONAL = 2;
  localparam int KIND_OFF = 3;
  localparam int KIND_RHS = 4;

  function automatic int job_at(int unit, int phase);
    int slot;
    if (unit < T && phase < 2) begin
      return JOBS + phase * T + unit;
    end
    slot = (unit < T) ? phase - 2 : phase;
    for (int u = 0; u < unit; u++) begin
      slot += (u < T) ? SLOT - 2 : SLOT;
    end
    return (slot >= SPARE) ? slot - SPARE : -1;
  endfunction

  function automatic int job_kind(int job);
    if (job < 0) begin
      return KIND_NONE;
    end
    if (job >= JOBS) begin
      return KIND_RESIDUAL;
    end
    if (job < OFF_BASE) begin
      return KIND_DIAGONAL;
    end
    if (job < RHS_BASE) begin
      return KIND_OFF;
    end
    return KIND_RHS;
  endfunction

  // lag k of an off-diagonal job, or the rest of its index within that lag
  function automatic int off_field(int job, bit want_rest);
    int rest;
    rest = job - OFF_BASE;
    for (int k = 1; k <= P; k++) begin
      if (rest < 2 * (T - k)) begin
        return want_rest ? rest : k;
      end
      rest -= 2 * (T - k);
    end
    return 0;
  endfunction

  function automatic int job_lag(int job);
    return (job_kind(job) == KIND_OFF) ? off_field(job, 1'b0) : 0;
  endfunction

  function automatic int job_antenna(int job);
    case (job_kind(job))
      KIND_RESIDUAL: return (job - JOBS) / T;
      KIND_OFF: return off_field(job, 1'b1) / (T - job_lag(job));
      KIND_RHS: return (job - RHS_BASE) % 2;
      default: return 0;
    endcase
  endfunction

  // row offset i of the job, row t+i
  function automatic int job_row(int job);
    case (job_kind(job))
      KIND_RESIDUAL: return Q;
      KIND_DIAGONAL: return job - Q;
      KIND_OFF: return off_field(job, 1'b1) % (T - job_lag(job)) - Q;
      KIND_RHS: return (job - RHS_BASE) / 2 - Q;
      default: return 0;
    endcase
  endfunction

  function automatic int tap_source(int slot, int antenna, int tap, int part);
    return slot * TAP_WORDS + 2 * (antenna * T + tap) + part;
  endfunction

  // Multipliers 0 .. 3 take (Xr, Yr), (Xi, Yi), (Xr, Yi), (Xi, Yr). A diagonal
  // job squares both antennas' taps instead.
  function automatic int source_a(int job, int mult);
    int tap_column;
    tap_column = (job - JOBS) % T;
    case (job_kind(job))
      KIND_RESIDUAL: return tap_source(CENTER + tap_column, job_antenna(job), 2 * Q - tap_column, mult % 2);
      KIND_DIAGONAL: return tap_source(CENTER, mult / 2, job_row(job) + Q, mult % 2);
      KIND_OFF: return tap_source(CENTER, job_antenna(job), job_row(job) + Q, mult % 2);
      KIND_RHS: return tap_source(CENTER, job_antenna(job), job_row(job) + Q, mult % 2);
      default: return A_ZERO;
    endcase
  endfunction

  function automatic int source_b(int job, int mult);
    int part;
    int tap_column;
    int k;
    part = (mult == 1 || mult == 2) ? 1 : 0;
    tap_column = (job - JOBS) % T;
    k = job_lag(job);
    case (job_kind(job))
      KIND_RESIDUAL: return MEAN_BASE + 2 * tap_column + part;
      KIND_DIAGONAL: return tap_source(CENTER, mult / 2, job_row(job) + Q, mult % 2);
      KIND_OFF: return tap_source(CENTER - k, job_antenna(job), job_row(job) + k + Q, part);
      KIND_RHS: begin
        if (job_row(job) == Q) begin
          return NEW_BASE + 2 * job_antenna(job) + part;
        end
        return OLD_BASE + 2 * (2 * (job_row(job) + Q) + job_antenna(job)) + part;
      end
      default: return B_ZERO;
    endcase
  endfunction

  // window slots that must be live for the job's product to count
  function automatic int live_mask(int job);
    int tap_column;
    tap_column = (job - JOBS) % T;
    case (job_kind(job))
      KIND_RESIDUAL: return (1 << (3 * Q)) | (1 << (CENTER + tap_column));
      KIND_DIAGONAL: return (1 << (CENTER + job_row(job))) | (1 << CENTER);
      KIND_OFF: return (1 << (CENTER + job_row(job))) | (1 << CENTER) | (1 << (CENTER - job_lag(job)));
      KIND_RHS: return (1 << (CENTER + job_row(job))) | (1 << CENTER);
      default: return 0;
    endcase
  endfunction

  function automatic int job_output(int job);
    case (job_kind(job))
      KIND_DIAGONAL: return 0;
      KIND_OFF: return job_lag(job);
      KIND_RHS: return RHS;
      default: return -1;
    endcase
  endfunction

  // phases of a unit whose job goes to one output
  function automatic int output_phases(int unit, int out);
    int phases;
    phases = 0;
    for (int p = 0; p < SLOT; p++) begin
      if (job_output(job_at(unit, p)) == out) begin
        phases |= 1 << p;
      end
    end
    return phases;
  endfunction

  function automatic int kind_phases(int unit, int kind_a, int kind_b);
    int phases;
    phases = 0;
    for (int p = 0; p < SLOT; p++) begin
      if (job_kind(job_at(unit, p)) == kind_a || job_kind(job_at(unit, p)) == kind_b) begin
        phases |= 1 << p;
      end
    end
    return phases;
  endfunction

  function automatic int lowest_bit(int phases);
    for (int p = 0; p < SLOT; p++) begin
      if (phases[p]) begin
        return p;
      end
    end
    return 0;
  endfunction

  // CONTROL
  logic [HOT_W-1:0] hot;                         // bit i is cycle i+1 after a feed
  logic [SLOTS-1:0] live;
  logic pending_first;
  logic sequence_pass;
  logic sequence_emit;
  logic sequence_first;
  logic [TAG_W-1:0] sequence_tag;
  logic [NOISE_W-1:0] sequence_noise;
  logic output_emit;
  logic output_first;
  logic [TAG_W-1:0] output_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot <= '0;
      live <= '0;
      pending_first <= 1'b0;
      sequence_emit <= 1'b0;
      sequence_first <= 1'b0;
      output_emit <= 1'b0;
      output_first <= 1'b0;
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      hot <= {hot[HOT_W-2:0], feed_valid};
      if (feed_valid) begin
        live[SLOTS-1] <= feed_live;
        for (int w = 0; w < SLOTS - 1; w++) begin
          live[w] <= live[w+1] & ~feed_first;
        end
        pending_first <= (pending_first | feed_first) & ~feed_emit;
        sequence_emit <= feed_emit;
        sequence_first <= feed_emit & (pending_first | feed_first);
      end
      if (hot[SLOT-1]) begin
        output_emit <= sequence_emit;
        output_first <= sequence_first;
      end
      row_valid <= hot[SLOT+2] & output_emit;
      if (hot[SLOT+2]) begin
        row_first <= output_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      sequence_pass <= feed_pass;
      sequence_tag <= feed_tag;
      sequence_noise <= noise;
    end
    if (hot[SLOT-1]) begin
      output_tag <= sequence_tag;
    end
  end

  // REGISTER WINDOW
  // The column port loads only the newest slot, so the read registers in the
  // channel drive one flop a bit and the fan-out to the multipliers starts
  // here. A downward sweep stores its taps in reverse, so slot offsets follow
  // the sweep.
  logic [COLUMN_W-1:0] loaded;
  logic [COLUMN_W-1:0] window [SLOTS];
  logic [63:0] tone_window [Q+1];
  logic [31:0] soft_window [2*Q+1];
  logic signed [E_W-1:0] residual_old [P][2][2]; // row t-Q+j, antenna, I or Q
  logic signed [E_W-1:0] residual_new [2][2];

  always_comb begin
    for (int r = 0; r < ANTENNAS; r++) begin
      for (int j = 0; j < T; j++) begin
        if (feed_down) begin
          loaded[2*TAP_W*(r*T+j) +: 2*TAP_W] = column[2*TAP_W*(r*T+T-1-j) +: 2*TAP_W];
        end else begin
          loaded[2*TAP_W*(r*T+j) +: 2*TAP_W] = column[2*TAP_W*(r*T+j) +: 2*TAP_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      for (int w = 0; w < SLOTS - 1; w++) begin
        window[w] <= window[w+1];
      end
      window[SLOTS-1] <= loaded;
      for (int j = 0; j < Q; j++) begin
        tone_window[j] <= tone_window[j+1];
      end
      tone_window[Q] <= tone;
      for (int j = 0; j < 2 * Q; j++) begin
        soft_window[j] <= soft_window[j+1];
      end
      soft_window[2*Q] <= soft_word;
      for (int j = 0; j < P - 1; j++) begin
        residual_old[j] <= residual_old[j+1];
      end
      residual_old[P-1] <= residual_new;
    end
  end

  // SOURCE BUSES
  logic signed [TAP_W-1:0] a_bus [TAP_SOURCES+1];
  logic signed [OP_W-1:0] b_bus [B_ZERO+1];
  logic signed [M_W-1:0] mean [2*Q+1][2];

  for (genvar w = 0; w < SLOTS; w++) begin : g_slot
    for (genvar x = 0; x < TAP_WORDS; x++) begin : g_word
      assign a_bus[w*TAP_WORDS+x] = window[w][x*TAP_W +: TAP_W];
      assign b_bus[w*TAP_WORDS+x] = OP_W'(a_bus[w*TAP_WORDS+x]);
    end
  end
  assign a_bus[A_ZERO] = '0;

  for (genvar c = 0; c <= 2 * Q; c++) begin : g_mean
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign mean[c][part] = soft_window[c][part*M_W +: M_W];
      assign b_bus[MEAN_BASE+2*c+part] = OP_W'(mean[c][part]);
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_residual
    for (genvar part = 0; part < 2; part++) begin : g_part
      for (genvar j = 0; j < P; j++) begin : g_old
        assign b_bus[OLD_BASE+2*(2*j+r)+part] = OP_W'(residual_old[j][r][part]);
      end
      assign b_bus[NEW_BASE+2*r+part] = OP_W'(residual_new[r][part]);
    end
  end
  assign b_bus[B_ZERO] = '0;

  // OPERAND SELECT
  logic signed [TAP_W-1:0] pick_a [UNITS][SLOT][4];
  logic signed [OP_W-1:0] pick_b [UNITS][SLOT][4];
  logic signed [TAP_W-1:0] select_a [UNITS][4];
  logic signed [OP_W-1:0] select_b [UNITS][4];
  logic signed [TAP_W+SPLIT:0] low [UNITS][4];
  logic signed [TAP_W+OP_W-SPLIT-1:0] high [UNITS][4];
  logic signed [ACC_W-1:0] low_wide [UNITS][4];
  logic signed [ACC_W-1:0] high_wide [UNITS][4];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    for (genvar p = 0; p < SLOT; p++) begin : g_phase
      localparam int JOB = job_at(u, p);
      localparam logic [SLOTS-1:0] LIVE_MASK = SLOTS'(live_mask(JOB));
      localparam bit NEEDS_PASS = (job_kind(JOB) == KIND_RESIDUAL);
      logic enable;

      // In pass 1 m is zero, so the rebuild products are off. Both operands of
      // an idle product are zeroed, so an unwritten register never reaches a sum.
      assign enable = hot[p] & (&(live | ~LIVE_MASK)) & (sequence_pass | ~NEEDS_PASS);
      for (genvar m = 0; m < 4; m++) begin : g_mult
        localparam int SOURCE_A = source_a(JOB, m);
        localparam int SOURCE_B = source_b(JOB, m);

        assign pick_a[u][p][m] = enable ? a_bus[SOURCE_A] : '0;
        assign pick_b[u][p][m] = enable ? b_bus[SOURCE_B] : '0;
      end
    end

    always_comb begin
      for (int m = 0; m < 4; m++) begin
        select_a[u][m] = '0;
        select_b[u][m] = '0;
        for (int p = 0; p < SLOT; p++) begin
          select_a[u][m] = select_a[u][m] | pick_a[u][p][m];
          select_b[u][m] = select_b[u][m] | pick_b[u][p][m];
        end
      end
    end

    icic_gram_unit #(
      .A_WIDTH(TAP_W),
      .B_WIDTH(OP_W),
      .SPLIT(SPLIT)
    ) u_unit (
      .clk(clk),
      .a(select_a[u]),
      .b(select_b[u]),
      .low(low[u]),
      .high(high[u])
    );

    for (genvar m = 0; m < 4; m++) begin : g_wide
      assign low_wide[u][m] = ACC_W'(low[u][m]);
      assign high_wide[u][m] = ACC_W'(high[u][m]) <<< SPLIT;
    end
  end

  // RESIDUAL ROW
  // The sum starts from y and half an LSB, so the rounding is a plain shift.
  localparam logic signed [ACC_W-1:0] RESIDUAL_HALF = ACC_W'(1) <<< (RESIDUAL_SHIFT - 1);
  localparam logic signed [ACC_W-1:0] RESIDUAL_MAX = (ACC_W'(1) <<< (E_W - 1)) - 1;
  localparam logic signed [ACC_W-1:0] RESIDUAL_MIN = -(ACC_W'(1) <<< (E_W - 1));

  logic residual_antenna;
  logic signed [Y_W-1:0] tone_re;
  logic signed [Y_W-1:0] tone_im;
  logic signed [ACC_W-1:0] residual_sum_re;
  logic signed [ACC_W-1:0] residual_sum_im;
  logic signed [ACC_W-1:0] residual_sum_re_q;
  logic signed [ACC_W-1:0] residual_sum_im_q;
  logic signed [ACC_W-1:0] residual_re;
  logic signed [ACC_W-1:0] residual_im;
  logic signed [E_W-1:0] residual_re_sat;
  logic signed [E_W-1:0] residual_im_sat;

  assign residual_antenna = hot[3];
  assign tone_re = residual_antenna ? tone_window[0][32 +: Y_W] : tone_window[0][0 +: Y_W];
  assign tone_im = residual_antenna ? tone_window[0][48 +: Y_W] : tone_window[0][16 +: Y_W];

  always_comb begin
    residual_sum_re = (ACC_W'(tone_re) <<< TONE_SHIFT) + RESIDUAL_HALF;
    residual_sum_im = (ACC_W'(tone_im) <<< TONE_SHIFT) + RESIDUAL_HALF;
    for (int c = 0; c < T; c++) begin
      residual_sum_re = residual_sum_re - high_wide[c][0] - low_wide[c][0] + high_wide[c][1] + low_wide[c][1];
      residual_sum_im = residual_sum_im - high_wide[c][2] - low_wide[c][2] - high_wide[c][3] - low_wide[c][3];
    end
  end

  always_ff @(posedge clk) begin
    if (hot[2] | hot[3]) begin
      residual_sum_re_q <= residual_sum_re;
      residual_sum_im_q <= residual_sum_im;
    end
  end

  assign residual_re = residual_sum_re_q >>> RESIDUAL_SHIFT;
  assign residual_im = residual_sum_im_q >>> RESIDUAL_SHIFT;

  always_comb begin
    residual_re_sat = residual_re[E_W-1:0];
    if (residual_re > RESIDUAL_MAX) begin
      residual_re_sat = RESIDUAL_MAX[E_W-1:0];
    end
    if (residual_re < RESIDUAL_MIN) begin
      residual_re_sat = RESIDUAL_MIN[E_W-1:0];
    end
    residual_im_sat = residual_im[E_W-1:0];
    if (residual_im > RESIDUAL_MAX) begin
      residual_im_sat = RESIDUAL_MAX[E_W-1:0];
    end
    if (residual_im < RESIDUAL_MIN) begin
      residual_im_sat = RESIDUAL_MIN[E_W-1:0];
    end
  end

  // Rows outside the window are not cleared here, because every b product is
  // gated by the live bit of its row.
  always_ff @(posedge clk) begin
    if (hot[3] | hot[4]) begin
      residual_new[hot[4]][0] <= residual_re_sat;
      residual_new[hot[4]][1] <= residual_im_sat;
    end
  end

  // PARTIAL SUMS
  // Each part is one output's run of jobs on one unit. Diagonal jobs add all
  // four squares, the others form conj(X) * Y.
  logic signed [ACC_W-1:0] part_re [UNITS][OUTPUTS];
  logic signed [ACC_W-1:0] part_im [UNITS][OUTPUTS];

  for (genvar u = 0; u < UNITS; u++) begin : g_sum
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      localparam logic [SLOT-1:0] PHASES = SLOT'(output_phases(u, o));

      if (PHASES != '0) begin : g_part
        localparam int FIRST = lowest_bit(int'(PHASES));
        logic active;
        logic signed [ACC_W-1:0] start_re;
        logic signed [ACC_W-1:0] sum_re_q;

        assign active = |(hot[SLOT+1:2] & PHASES);
        assign start_re = hot[FIRST+2] ? ACC_W'(0) : sum_re_q;

        if (o == 0) begin : g_diagonal
          always_ff @(posedge clk) begin
            if (active) begin
              sum_re_q <= start_re + high_wide[u][0] + low_wide[u][0] + high_wide[u][1] + low_wide[u][1]
                + high_wide[u][2] + low_wide[u][2] + high_wide[u][3] + low_wide[u][3];
            end
          end
          assign part_im[u][o] = '0;
        end else begin : g_complex
          logic signed [ACC_W-1:0] start_im;
          logic signed [ACC_W-1:0] sum_im_q;

          assign start_im = hot[FIRST+2] ? ACC_W'(0) : sum_im_q;
          always_ff @(posedge clk) begin
            if (active) begin
              sum_re_q <= start_re + high_wide[u][0] + low_wide[u][0] + high_wide[u][1] + low_wide[u][1];
              sum_im_q <= start_im + high_wide[u][2] + low_wide[u][2] - high_wide[u][3] - low_wide[u][3];
            end
          end
          assign part_im[u][o] = sum_im_q;
        end
        assign part_re[u][o] = sum_re_q;
      end else begin : g_none
        assign part_re[u][o] = '0;
        assign part_im[u][o] = '0;
      end
    end
  end

  // PRIOR TERM
  logic [TERM_W-1:0] term;

  icic_gram_prior #(
    .SCALE_W(TERM_W)
  ) u_prior (
    .clk(clk),
    .load(hot[0]),
    .look_up(hot[1]),
    .multiply(hot[2]),
    .finish(hot[3]),
    .second_pass(sequence_pass),
    .noise(sequence_noise),
    .code(soft_window[0][2*M_W +: VC_W]),
    .term(term)
  );

  // ROW TOTALS
  // Half an output LSB joins each total, so rounding is a shift and the
  // saturation reads the top bits of the sum.
  localparam logic signed [SUM_W-1:0] GRAM_HALF = SUM_W'(1) <<< (GRAM_SHIFT - 1);
  localparam logic signed [SUM_W-1:0] RHS_HALF = SUM_W'(1) <<< (RHS_SHIFT - 1);
  localparam logic signed [SUM_W-1:0] DIAGONAL_MAX = (SUM_W'(1) <<< A_W) - 1;
  localparam logic signed [SUM_W-1:0] B_MAX = (SUM_W'(1) <<< (B_W - 1)) - 1;
  localparam logic signed [SUM_W-1:0] B_MIN = -(SUM_W'(1) <<< (B_W - 1));

  logic signed [SUM_W-1:0] total_re [OUTPUTS];
  logic signed [SUM_W-1:0] total_im [OUTPUTS];
  logic signed [SUM_W-1:0] rounded_re [OUTPUTS];
  logic signed [SUM_W-1:0] rounded_im [OUTPUTS];
  logic [A_W-1:0] diagonal_sat;
  logic [P*2*A_W-1:0] off_sat;
  logic [2*B_W-1:0] rhs_sat;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      total_re[o] = (o == RHS) ? RHS_HALF : GRAM_HALF;
      total_im[o] = (o == RHS) ? RHS_HALF : GRAM_HALF;
      for (int u = 0; u < UNITS; u++) begin
        total_re[o] = total_re[o] + SUM_W'(part_re[u][o]);
        total_im[o] = total_im[o] + SUM_W'(part_im[u][o]);
      end
      rounded_re[o] = total_re[o] >>> ((o == RHS) ? RHS_SHIFT : GRAM_SHIFT);
      rounded_im[o] = total_im[o] >>> ((o == RHS) ? RHS_SHIFT : GRAM_SHIFT);
    end
    total_re[0] = total_re[0] + (SUM_W'(term) <<< GRAM_SHIFT);
    rounded_re[0] = total_re[0] >>> GRAM_SHIFT;

    // The diagonal is a sum of squares and a positive term, so only its top can clip.
    diagonal_sat = rounded_re[0][A_W-1:0];
    if (rounded_re[0] > DIAGONAL_MAX) begin
      diagonal_sat = DIAGONAL_MAX[A_W-1:0];
    end

    // Taps stay within +-2, so |A(t, t-k)| <= 16*(2Q+1-k) <= 64 and never clips.
    for (int k = 1; k <= P; k++) begin
      off_sat[2*A_W*(k-1) +: A_W] = rounded_re[k][A_W-1:0];
      off_sat[2*A_W*(k-1)+A_W +: A_W] = rounded_im[k][A_W-1:0];
    end

    rhs_sat[0 +: B_W] = rounded_re[RHS][B_W-1:0];
    if (rounded_re[RHS] > B_MAX) begin
      rhs_sat[0 +: B_W] = B_MAX[B_W-1:0];
    end
    if (rounded_re[RHS] < B_MIN) begin
      rhs_sat[0 +: B_W] = B_MIN[B_W-1:0];
    end
    rhs_sat[B_W +: B_W] = rounded_im[RHS][B_W-1:0];
    if (rounded_im[RHS] > B_MAX) begin
      rhs_sat[B_W +: B_W] = B_MAX[B_W-1:0];
    end
    if (rounded_im[RHS] < B_MIN) begin
      rhs_sat[B_W +: B_W] = B_MIN[B_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (hot[SLOT+2]) begin
      row_tag <= output_tag;
      a_diag <= diagonal_sat;
      a_off <= off_sat;
      b <= rhs_sat;
    end
  end

endmodule
