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
  localparam int AGES = 2 * Q + 1;               // columns n-2Q .. n during feed n
  localparam int HOT_W = SLOT + 2;               // bit i is cycle i+1 after a feed
  localparam int B_UNITS = Q;                    // right-hand side units
  localparam int B_SPAN = (ANTENNAS + B_UNITS - 1) / B_UNITS;
  localparam int B_START = (B_UNITS == 1) ? 2 : 3;  // the residual of each job is held from here
  localparam int ROW_CYCLE = B_START + B_SPAN + 1;  // row_valid, the cycle after b(n-2Q) is complete
  localparam int LINE = 2 * Q;                   // rows of A held between their feed and their emit

  // FORMATS
  localparam int Y_FRAC = 12;
  localparam int E_W = 18;                       // residual y - H m, frac 12
  localparam int E_FRAC = 12;
  localparam int TERM_W = 25;
  localparam int GRAM_SHIFT = 2 * TAP_FRAC - A_FRAC;
  localparam int TONE_SHIFT = TAP_FRAC + M_FRAC - Y_FRAC;
  localparam int RESIDUAL_SHIFT = TAP_FRAC + M_FRAC - E_FRAC;
  localparam int RHS_SHIFT = TAP_FRAC + E_FRAC - B_FRAC;

  // Signed width that holds every value up to the bound in magnitude.
  function automatic int bits_for(longint bound);
    int width;
    width = 1;
    while ((longint'(1) << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  // Exact sums, sized by the largest value they can reach.
  localparam longint PRODUCT_MAX = longint'(1) << (2 * TAP_W - 1);  // one part of a tap product
  localparam int R_W = bits_for((longint'(1) << (Y_W - 1 + TONE_SHIFT)) + (longint'(1) << (RESIDUAL_SHIFT - 1))
                                + T * (longint'(1) << (TAP_W + M_W - 1)));
  localparam int RHS_W = bits_for((longint'(1) << (RHS_SHIFT - 1)) + 2 * T * (longint'(1) << (TAP_W + E_W - 1)));
  localparam int OFF_SUM_W = bits_for((longint'(1) << (GRAM_SHIFT - 1)) + 4 * Q * PRODUCT_MAX);
  localparam int DIAGONAL_W = bits_for((longint'(1) << (GRAM_SHIFT - 1)) + 2 * T * PRODUCT_MAX);

  // A(t, t-k) sums 2(2Q+1-k) products, so its rounded value needs this many bits.
  function automatic int off_width(int k);
    return bits_for(((ANTENNAS * (2 * Q + 1 - k) * PRODUCT_MAX) >> GRAM_SHIFT) + 1);
  endfunction

  // CONTROL
  logic [HOT_W-1:0] hot;
  logic [HOT_W:0] phase;                         // phase s is cycle s after a feed, 0 the feed itself
  logic [AGES-1:0] live;                         // step n-age lies in the window
  logic [Q:1] ahead;                             // row n+d lies in the window
  logic [8:0] step_count;                        // n, from the sweep's first feed
  logic [8:0] count_next;
  logic pending_first;
  logic sequence_pass;
  logic sequence_emit;
  logic sequence_first;
  logic [TAG_W-1:0] sequence_tag;
  logic [NOISE_W-1:0] sequence_noise;

  assign phase = {hot, feed_valid};
  assign count_next = feed_first ? 9'd0 : step_count + 9'd1;

  // The sweep is 256 live steps, so a row that is not yet fed is live exactly when it comes
  // before step 256 and the current step is live.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot <= '0;
      live <= '0;
      ahead <= '0;
      step_count <= '0;
      pending_first <= 1'b0;
      sequence_emit <= 1'b0;
      sequence_first <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      hot <= {hot[HOT_W-2:0], feed_valid};
      if (feed_valid) begin
        live[0] <= feed_live;
        for (int age = 1; age < AGES; age++) begin
          live[age] <= live[age-1] & ~feed_first;
        end
        for (int d = 1; d <= Q; d++) begin
          ahead[d] <= feed_live & (count_next < 9'(WINDOW - d));
        end
        step_count <= count_next;
        pending_first <= (pending_first | feed_first) & ~feed_emit;
        sequence_emit <= feed_emit;
        sequence_first <= feed_emit & (pending_first | feed_first);
      end
      row_valid <= phase[ROW_CYCLE-1] & sequence_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      sequence_pass <= feed_pass;
      sequence_tag <= feed_tag;
      sequence_noise <= noise;
    end
  end

  // The row leaves before the next feed, so its tag and flag are read from the feed's own registers.
  assign row_tag = sequence_tag;
  assign row_first = sequence_first;

  // REGISTER WINDOW
  // The column port loads only the newest column, so the read registers in the channel drive one
  // flop a bit and the fan-out to the multipliers starts here. A downward sweep stores its taps in
  // reverse, so tap offsets follow the sweep. Older columns keep only the taps on rows that later
  // feeds still use: column n-age keeps tap d for d >= age-Q.
  logic [COLUMN_W-1:0] loaded;
  logic [2*TAP_W-1:0] tap [AGES][ANTENNAS][T];
  logic [31:0] soft_new;
  logic [2*M_W-1:0] mean_old [2*Q];              // m of steps n-1 .. n-2Q+1, index = age
  logic [63:0] tone_window [Q];                  // y of steps n .. n-Q+1, index = age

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

  for (genvar age = 0; age < AGES; age++) begin : g_age
    for (genvar r = 0; r < ANTENNAS; r++) begin : g_antenna
      for (genvar j = age; j < T; j++) begin : g_tap
        always_ff @(posedge clk) begin
          if (feed_valid) begin
            if (age == 0) begin
              tap[age][r][j] <= loaded[2*TAP_W*(r*T+j) +: 2*TAP_W];
            end else begin
              tap[age][r][j] <= tap[age-1][r][j];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      soft_new <= soft_word;
      for (int age = 1; age < 2 * Q; age++) begin
        mean_old[age] <= (age == 1) ? soft_new[2*M_W-1:0] : mean_old[age-1];
      end
      tone_window[0] <= tone;
      for (int age = 1; age < Q; age++) begin
        tone_window[age] <= tone_window[age-1];
      end
    end
  end

  // TAP LIVENESS
  // A tap counts when its column and its row both lie in the window. Every operand is zeroed
  // unless its own tap or step counts, so each product needs no test of its own.
  logic [2*Q:0] row_live;                        // row n+offset, index offset+Q
  logic tap_live [AGES][T];                      // tap j of column n-age lies on row n-age+j-Q

  for (genvar offset = -Q; offset <= Q; offset++) begin : g_row_live
    if (offset <= 0) begin : g_fed
      assign row_live[offset+Q] = live[-offset];
    end else begin : g_ahead
      assign row_live[offset+Q] = ahead[offset];
    end
  end

  for (genvar age = 0; age < AGES; age++) begin : g_tap_live
    for (genvar j = age; j < T; j++) begin : g_index
      assign tap_live[age][j] = live[age] & row_live[j-age];
    end
  end

  function automatic int tap_code(int age, int antenna, int index);
    return (age * ANTENNAS + antenna) * T + index;
  endfunction

  // RESIDUAL REBUILD
  // Groups 0 and 1 finish e of row n-Q for antennas 0 and 1 with the product of column n. Groups
  // 2 and 3 start row n-Q+1 from y, with the products of columns n-2Q+1 .. n. Group 0 reads the
  // feed itself, so that its residual is rounded by cycle 2.
  localparam int R_UNITS = Q;
  localparam int R_SPAN = (2 * Q + R_UNITS - 1) / R_UNITS;
  localparam logic signed [R_W-1:0] RESIDUAL_HALF = R_W'(1) <<< (RESIDUAL_SHIFT - 1);
  localparam logic signed [R_W-1:0] RESIDUAL_MAX = (R_W'(1) <<< (E_W - 1 + RESIDUAL_SHIFT)) - 1;
  localparam logic signed [R_W-1:0] RESIDUAL_MIN = -(R_W'(1) <<< (E_W - 1 + RESIDUAL_SHIFT));

  function automatic int r_group(int s);
    if (s < 2) begin
      return s;
    end
    if (s < 2 + 2 * R_SPAN) begin
      return 2 + (s - 2) / R_SPAN;
    end
    return -1;
  endfunction

  function automatic int r_start(int g);
    return (g < 2) ? g : 2 + (g - 2) * R_SPAN;
  endfunction

  // job of unit u at phase s within its group, or -1
  function automatic int r_job(int u, int s);
    int g;
    int k;
    g = r_group(s);
    if (g < 0) begin
      return -1;
    end
    k = (s - r_start(g)) * R_UNITS + u;
    if (g < 2) begin
      return (k == 0) ? 0 : -1;
    end
    return (k < 2 * Q) ? k : -1;
  endfunction

  logic signed [TAP_W-1:0] r_tap_re [R_UNITS];
  logic signed [TAP_W-1:0] r_tap_im [R_UNITS];
  logic signed [M_W-1:0] r_mean_re [R_UNITS];
  logic signed [M_W-1:0] r_mean_im [R_UNITS];

  for (genvar u = 0; u < R_UNITS; u++) begin : g_r_unit
    logic [2*TAP_W-1:0] pick_tap [SLOT];
    logic [2*M_W-1:0] pick_mean [SLOT];

    for (genvar s = 0; s < SLOT; s++) begin : g_phase
      localparam int G = r_group(s);
      localparam int K = r_job(u, s);
      localparam int ANTENNA = G % 2;
      localparam int AGE = (G < 2) ? 0 : K;
      localparam int J = (G < 2) ? 0 : K + 1;    // tap -Q finishes row n-Q, tap K-Q+1 starts row n-Q+1

      if (K < 0) begin : g_idle
        assign pick_tap[s] = '0;
        assign pick_mean[s] = '0;
      end else if (s == 0) begin : g_feed
        // Before the window shifts, row n-Q is the step that will be age Q after this feed.
        logic tap_on;
        logic mean_on;
        assign tap_on = feed_valid & feed_live & live[Q-1] & ~feed_first;
        assign mean_on = feed_valid & feed_live & feed_pass;
        assign pick_tap[s] = tap_on ? loaded[2*TAP_W*(ANTENNA*T+J) +: 2*TAP_W] : '0;
        assign pick_mean[s] = mean_on ? soft_word[2*M_W-1:0] : '0;
      end else begin : g_window
        logic tap_on;
        logic mean_on;
        assign tap_on = phase[s] & tap_live[AGE][J];
        assign mean_on = phase[s] & sequence_pass & live[AGE];
        assign pick_tap[s] = tap_on ? tap[AGE][ANTENNA][J] : '0;
        if (AGE == 0) begin : g_new
          assign pick_mean[s] = mean_on ? soft_new[2*M_W-1:0] : '0;
        end else begin : g_old
          assign pick_mean[s] = mean_on ? mean_old[AGE] : '0;
        end
      end
    end

    logic [2*TAP_W-1:0] tap_any;
    logic [2*M_W-1:0] mean_any;

    always_comb begin
      tap_any = '0;
      mean_any = '0;
      for (int s = 0; s < SLOT; s++) begin
        tap_any = tap_any | pick_tap[s];
        mean_any = mean_any | pick_mean[s];
      end
    end

    always_ff @(posedge clk) begin
      r_tap_re[u] <= tap_any[TAP_W-1:0];
      r_tap_im[u] <= tap_any[2*TAP_W-1:TAP_W];
      r_mean_re[u] <= mean_any[M_W-1:0];
      r_mean_im[u] <= mean_any[2*M_W-1:M_W];
    end
  end

  logic signed [R_W-1:0] residual_acc_re [ANTENNAS];  // row n-Q+1 less the products of columns up to n
  logic signed [R_W-1:0] residual_acc_im [ANTENNAS];
  logic signed [R_W-1:0] tone_start_re [ANTENNAS];
  logic signed [R_W-1:0] tone_start_im [ANTENNAS];
  logic [ANTENNAS-1:0] r_from_acc;
  logic [ANTENNAS-1:0] r_from_tone;
  logic [ANTENNAS-1:0] r_to_acc;
  logic signed [R_W-1:0] r_start_re;
  logic signed [R_W-1:0] r_start_im;
  logic signed [R_W-1:0] r_sum_re;
  logic signed [R_W-1:0] r_sum_im;

  // The sum starts from y and half an LSB, so the rounding is a plain shift.
  for (genvar r = 0; r < ANTENNAS; r++) begin : g_tone_start
    assign tone_start_re[r] = (R_W'(signed'(tone_window[Q-1][32*r +: Y_W])) <<< TONE_SHIFT) + RESIDUAL_HALF;
    assign tone_start_im[r] = (R_W'(signed'(tone_window[Q-1][32*r+16 +: Y_W])) <<< TONE_SHIFT) + RESIDUAL_HALF;
  end

  // A job selected in phase s is multiplied in phase s+1. Row n-Q+1 is built in place.
  always_comb begin
    r_from_acc = '0;
    r_from_tone = '0;
    r_to_acc = '0;
    for (int s = 0; s < SLOT; s++) begin
      if (r_group(s) >= 2 && s == r_start(r_group(s))) begin
        r_from_tone[r_group(s) % 2] |= phase[s+1];
      end else if (r_group(s) >= 0) begin
        r_from_acc[r_group(s) % 2] |= phase[s+1];
      end
      if (r_group(s) >= 2) begin
        r_to_acc[r_group(s) % 2] |= phase[s+1];
      end
    end
    r_start_re = '0;
    r_start_im = '0;
    for (int r = 0; r < ANTENNAS; r++) begin
      r_start_re = r_start_re | (r_from_acc[r] ? residual_acc_re[r] : '0) | (r_from_tone[r] ? tone_start_re[r] : '0);
      r_start_im = r_start_im | (r_from_acc[r] ? residual_acc_im[r] : '0) | (r_from_tone[r] ? tone_start_im[r] : '0);
    end
  end

  icic_gram_unit #(
    .UNITS(R_UNITS),
    .A_WIDTH(TAP_W),
    .B_WIDTH(M_W),
    .SUM_WIDTH(R_W),
    .CONJUGATE(1'b0)
  ) u_residual (
    .a_re(r_tap_re),
    .a_im(r_tap_im),
    .b_re(r_mean_re),
    .b_im(r_mean_im),
    .start_re(r_start_re),
    .start_im(r_start_im),
    .sum_re(r_sum_re),
    .sum_im(r_sum_im)
  );

  // The residual of row n-Q is rounded and saturated as its sum leaves the tree.
  logic signed [E_W-1:0] residual_re [ANTENNAS];
  logic signed [E_W-1:0] residual_im [ANTENNAS];

  function automatic logic signed [E_W-1:0] residual_saturate(logic signed [R_W-1:0] sum);
    if (sum > RESIDUAL_MAX) begin
      return {1'b0, {(E_W - 1){1'b1}}};
    end
    if (sum < RESIDUAL_MIN) begin
      return {1'b1, {(E_W - 1){1'b0}}};
    end
    return E_W'(sum >>> RESIDUAL_SHIFT);
  endfunction

  always_ff @(posedge clk) begin
    for (int r = 0; r < ANTENNAS; r++) begin
      if (r_to_acc[r]) begin
        residual_acc_re[r] <= r_sum_re;
        residual_acc_im[r] <= r_sum_im;
      end
      if (phase[r+1]) begin
        residual_re[r] <= residual_saturate(r_sum_re);
        residual_im[r] <= residual_saturate(r_sum_im);
      end
    end
  end

  // OFF-DIAGONALS
  // A(n, n-k) = sum of conj(H(n+i, n)) H(n+i, n-k) over both antennas and i = -Q .. Q-k, one
  // group for each k in turn.
  localparam logic signed [OFF_SUM_W-1:0] OFF_HALF = OFF_SUM_W'(1) <<< (GRAM_SHIFT - 1);

  function automatic int o_size(int k);
    return ANTENNAS * (2 * Q + 1 - k);
  endfunction

  function automatic int o_phases(int units);
    int total;
    total = 0;
    for (int k = 1; k <= P; k++) begin
      total += (o_size(k) + units - 1) / units;
    end
    return total;
  endfunction

  function automatic int o_unit_count();
    for (int units = 1; units < 4 * Q * Q + 4; units++) begin
      if (o_phases(units) <= SLOT) begin
        return units;
      end
    end
    return 0;
  endfunction

  localparam int O_UNITS = o_unit_count();

  function automatic int o_span(int k);
    return (o_size(k) + O_UNITS - 1) / O_UNITS;
  endfunction

  function automatic int o_start(int k);
    int s;
    s = SLOT + 1 - o_phases(O_UNITS);
    for (int lag = 1; lag < k; lag++) begin
      s += o_span(lag);
    end
    return s;
  endfunction

  function automatic int o_lag(int s);
    for (int k = 1; k <= P; k++) begin
      if (s >= o_start(k) && s < o_start(k) + o_span(k)) begin
        return k;
      end
    end
    return 0;
  endfunction

  // index of the job of unit u at phase s, or -1. Jobs run from row n+Q-k down to row n-Q, so
  // that the buses carry taps in the order that the right-hand side and diagonal take them.
  function automatic int o_job(int u, int s);
    int k;
    int index;
    k = o_lag(s);
    if (k == 0) begin
      return -1;
    end
    index = (s - o_start(k)) * O_UNITS + u;
    return (index < o_size(k)) ? index : -1;
  endfunction

  function automatic int o_offset(int u, int s);
    return Q - o_lag(s) - o_job(u, s) / ANTENNAS;
  endfunction

  function automatic int o_x_code(int u, int s);
    if (o_job(u, s) < 0) begin
      return -1;
    end
    return tap_code(0, o_job(u, s) % ANTENNAS, o_offset(u, s) + Q);
  endfunction

  function automatic int o_y_code(int u, int s);
    if (o_job(u, s) < 0) begin
      return -1;
    end
    return tap_code(o_lag(s), o_job(u, s) % ANTENNAS, o_offset(u, s) + o_lag(s) + Q);
  endfunction

  // unit whose x (or y) bus carries this tap at phase s, or -1
  function automatic int o_bus_unit(int code, int s, bit y_bus);
    for (int u = 0; u < O_UNITS; u++) begin
      if (code >= 0 && code == (y_bus ? o_y_code(u, s) : o_x_code(u, s))) begin
        return u;
      end
    end
    return -1;
  endfunction

  logic [2*TAP_W-1:0] o_x_bus [O_UNITS];
  logic [2*TAP_W-1:0] o_y_bus [O_UNITS];
  logic signed [TAP_W-1:0] o_x_re [O_UNITS];
  logic signed [TAP_W-1:0] o_x_im [O_UNITS];
  logic signed [TAP_W-1:0] o_y_re [O_UNITS];
  logic signed [TAP_W-1:0] o_y_im [O_UNITS];

  for (genvar u = 0; u < O_UNITS; u++) begin : g_o_unit
    logic [2*TAP_W-1:0] pick_x [SLOT+1];
    logic [2*TAP_W-1:0] pick_y [SLOT+1];

    for (genvar s = 0; s <= SLOT; s++) begin : g_phase
      localparam int JOB = o_job(u, s);
      localparam int LAG = o_lag(s);
      localparam int OFFSET = o_offset(u, s);
      localparam int ANTENNA = JOB % ANTENNAS;

      if (JOB < 0) begin : g_idle
        assign pick_x[s] = '0;
        assign pick_y[s] = '0;
      end else begin : g_job
        assign pick_x[s] = (phase[s] & tap_live[0][OFFSET+Q]) ? tap[0][ANTENNA][OFFSET+Q] : '0;
        assign pick_y[s] = (phase[s] & tap_live[LAG][OFFSET+LAG+Q]) ? tap[LAG][ANTENNA][OFFSET+LAG+Q] : '0;
      end
    end

    always_comb begin
      o_x_bus[u] = '0;
      o_y_bus[u] = '0;
      for (int s = 0; s <= SLOT; s++) begin
        o_x_bus[u] = o_x_bus[u] | pick_x[s];
        o_y_bus[u] = o_y_bus[u] | pick_y[s];
      end
    end

    always_ff @(posedge clk) begin
      o_x_re[u] <= o_x_bus[u][TAP_W-1:0];
      o_x_im[u] <= o_x_bus[u][2*TAP_W-1:TAP_W];
      o_y_re[u] <= o_y_bus[u][TAP_W-1:0];
      o_y_im[u] <= o_y_bus[u][2*TAP_W-1:TAP_W];
    end
  end

  logic signed [OFF_SUM_W-1:0] o_start_re;
  logic signed [OFF_SUM_W-1:0] o_start_im;
  logic signed [OFF_SUM_W-1:0] o_sum_re;
  logic signed [OFF_SUM_W-1:0] o_sum_im;
  logic signed [OFF_SUM_W-1:0] o_out_re;
  logic signed [OFF_SUM_W-1:0] o_out_im;

  logic o_from_half;

  always_comb begin
    o_from_half = 1'b0;
    for (int k = 1; k <= P; k++) begin
      o_from_half |= phase[o_start(k)+1];
    end
  end

  assign o_start_re = o_from_half ? OFF_HALF : o_out_re;
  assign o_start_im = o_from_half ? OFF_HALF : o_out_im;

  icic_gram_unit #(
    .UNITS(O_UNITS),
    .A_WIDTH(TAP_W),
    .B_WIDTH(TAP_W),
    .SUM_WIDTH(OFF_SUM_W),
    .CONJUGATE(1'b1)
  ) u_off (
    .a_re(o_x_re),
    .a_im(o_x_im),
    .b_re(o_y_re),
    .b_im(o_y_im),
    .start_re(o_start_re),
    .start_im(o_start_im),
    .sum_re(o_sum_re),
    .sum_im(o_sum_im)
  );

  always_ff @(posedge clk) begin
    o_out_re <= o_sum_re;
    o_out_im <= o_sum_im;
  end

  // RIGHT-HAND SIDE
  // Row n-Q adds conj(H(n-Q, n-j)) e(n-Q) to b(n-j) for j = 2Q down to 0. b(n-2Q) is then
  // complete. The others are kept exact in rhs_part, where index j holds b(n-j).
  localparam int B_GROUPS = 2 * Q + 1;
  localparam logic signed [RHS_W-1:0] RHS_HALF = RHS_W'(1) <<< (RHS_SHIFT - 1);
  localparam logic signed [RHS_W-1:0] RHS_MAX = (RHS_W'(1) <<< (B_W - 1 + RHS_SHIFT)) - 1;
  localparam logic signed [RHS_W-1:0] RHS_MIN = -(RHS_W'(1) <<< (B_W - 1 + RHS_SHIFT));

  // group (0 for j = 2Q) * ANTENNAS + antenna of unit u at phase s, or -1
  function automatic int b_job(int u, int s);
    int relative;
    int k;
    relative = s - B_START;
    if (relative < 0 || relative >= B_GROUPS * B_SPAN) begin
      return -1;
    end
    k = (relative % B_SPAN) * B_UNITS + u;
    return (k < ANTENNAS) ? (relative / B_SPAN) * ANTENNAS + k : -1;
  endfunction

  logic signed [TAP_W-1:0] b_tap_re [B_UNITS];
  logic signed [TAP_W-1:0] b_tap_im [B_UNITS];
  logic signed [E_W-1:0] b_residual_re [B_UNITS];
  logic signed [E_W-1:0] b_residual_im [B_UNITS];

  for (genvar u = 0; u < B_UNITS; u++) begin : g_b_unit
    logic [2*TAP_W-1:0] pick_tap [SLOT+1];
    logic [2*E_W-1:0] pick_residual [SLOT+1];

    // A tap that an off-diagonal bus carries in the same phase is taken from that bus.
    logic [O_UNITS-1:0] from_x;
    logic [O_UNITS-1:0] from_y;

    for (genvar s = 0; s <= SLOT; s++) begin : g_phase
      localparam int JOB = b_job(u, s);
      localparam int AGE = 2 * Q - JOB / ANTENNAS;
      localparam int ANTENNA = JOB % ANTENNAS;
      localparam int CODE = (JOB < 0) ? -1 : tap_code(AGE, ANTENNA, AGE);
      localparam int X_UNIT = o_bus_unit(CODE, s, 1'b0);
      localparam int Y_UNIT = o_bus_unit(CODE, s, 1'b1);

      if (JOB < 0) begin : g_idle
        assign pick_tap[s] = '0;
        assign pick_residual[s] = '0;
      end else begin : g_job
        if (X_UNIT >= 0 || Y_UNIT >= 0) begin : g_bus
          assign pick_tap[s] = '0;
        end else begin : g_own
          assign pick_tap[s] = (phase[s] & tap_live[AGE][AGE]) ? tap[AGE][ANTENNA][AGE] : '0;
        end
        assign pick_residual[s] = (phase[s] & live[Q]) ? {residual_im[ANTENNA], residual_re[ANTENNA]} : '0;
      end
    end

    always_comb begin
      from_x = '0;
      from_y = '0;
      for (int s = 0; s <= SLOT; s++) begin
        for (int bus = 0; bus < O_UNITS; bus++) begin
          if (b_job(u, s) >= 0) begin
            if (o_bus_unit(tap_code(2 * Q - b_job(u, s) / ANTENNAS, b_job(u, s) % ANTENNAS,
                                    2 * Q - b_job(u, s) / ANTENNAS), s, 1'b0) == bus) begin
              from_x[bus] |= phase[s];
            end else if (o_bus_unit(tap_code(2 * Q - b_job(u, s) / ANTENNAS, b_job(u, s) % ANTENNAS,
                                             2 * Q - b_job(u, s) / ANTENNAS), s, 1'b1) == bus) begin
              from_y[bus] |= phase[s];
            end
          end
        end
      end
    end

    logic [2*TAP_W-1:0] tap_any;
    logic [2*E_W-1:0] residual_any;

    always_comb begin
      tap_any = '0;
      residual_any = '0;
      for (int s = 0; s <= SLOT; s++) begin
        tap_any = tap_any | pick_tap[s];
        residual_any = residual_any | pick_residual[s];
      end
      for (int bus = 0; bus < O_UNITS; bus++) begin
        tap_any = tap_any | (from_x[bus] ? o_x_bus[bus] : '0) | (from_y[bus] ? o_y_bus[bus] : '0);
      end
    end

    always_ff @(posedge clk) begin
      b_tap_re[u] <= tap_any[TAP_W-1:0];
      b_tap_im[u] <= tap_any[2*TAP_W-1:TAP_W];
      b_residual_re[u] <= residual_any[E_W-1:0];
      b_residual_im[u] <= residual_any[2*E_W-1:E_W];
    end
  end

  logic signed [RHS_W-1:0] rhs_part_re [2*Q];
  logic signed [RHS_W-1:0] rhs_part_im [2*Q];
  logic [2*Q-1:0] b_from_part;
  logic [2*Q-1:0] b_to_part;
  logic b_from_half;
  logic signed [RHS_W-1:0] b_start_re;
  logic signed [RHS_W-1:0] b_start_im;
  logic signed [RHS_W-1:0] b_sum_re;
  logic signed [RHS_W-1:0] b_sum_im;

  // Group j starts from the part that the previous feed left at index j-1 and builds b(n-j) in
  // place at index j. b(n-2Q) is built at index 2Q-1, which group 2Q-1 takes over right after the
  // row reads it. b(n) starts from half an output LSB.
  function automatic int b_index(int g);
    return (g == 0) ? 2 * Q - 1 : 2 * Q - g;
  endfunction

  always_comb begin
    b_from_part = '0;
    b_to_part = '0;
    b_from_half = 1'b0;
    for (int s = B_START; s < B_START + B_GROUPS * B_SPAN; s++) begin
      if ((s - B_START) % B_SPAN != 0) begin
        b_from_part[b_index((s - B_START) / B_SPAN)] |= phase[s+1];
      end else if ((s - B_START) / B_SPAN == B_GROUPS - 1) begin
        b_from_half |= phase[s+1];
      end else begin
        b_from_part[2*Q-1-(s-B_START)/B_SPAN] |= phase[s+1];
      end
      b_to_part[b_index((s - B_START) / B_SPAN)] |= phase[s+1];
    end
    b_start_re = b_from_half ? RHS_HALF : '0;
    b_start_im = b_from_half ? RHS_HALF : '0;
    for (int i = 0; i < 2 * Q; i++) begin
      b_start_re = b_start_re | (b_from_part[i] ? rhs_part_re[i] : '0);
      b_start_im = b_start_im | (b_from_part[i] ? rhs_part_im[i] : '0);
    end
  end

  icic_gram_unit #(
    .UNITS(B_UNITS),
    .A_WIDTH(TAP_W),
    .B_WIDTH(E_W),
    .SUM_WIDTH(RHS_W),
    .CONJUGATE(1'b1)
  ) u_rhs (
    .a_re(b_tap_re),
    .a_im(b_tap_im),
    .b_re(b_residual_re),
    .b_im(b_residual_im),
    .start_re(b_start_re),
    .start_im(b_start_im),
    .sum_re(b_sum_re),
    .sum_im(b_sum_im)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * Q; i++) begin
      if (b_to_part[i]) begin
        rhs_part_re[i] <= b_sum_re;
        rhs_part_im[i] <= b_sum_im;
      end
    end
  end

  function automatic logic signed [B_W-1:0] rhs_saturate(logic signed [RHS_W-1:0] sum);
    if (sum > RHS_MAX) begin
      return {1'b0, {(B_W - 1){1'b1}}};
    end
    if (sum < RHS_MIN) begin
      return {1'b1, {(B_W - 1){1'b0}}};
    end
    return B_W'(sum >>> RHS_SHIFT);
  endfunction

  // b(n-2Q) stays at index 2Q-1 for the cycle of row_valid only.
  assign b[0 +: B_W] = rhs_saturate(rhs_part_re[2*Q-1]);
  assign b[B_W +: B_W] = rhs_saturate(rhs_part_im[2*Q-1]);

  // DIAGONAL
  // Sum of |H(n+d, n)|^2 over both antennas and d = -Q .. Q, selected up to the last phase of the slot.
  localparam int D_UNITS = Q;
  localparam int D_SIZE = ANTENNAS * T;
  localparam int D_SPAN = (D_SIZE + D_UNITS - 1) / D_UNITS;
  localparam int D_START = SLOT + 1 - D_SPAN;
  localparam logic signed [DIAGONAL_W-1:0] DIAGONAL_HALF = DIAGONAL_W'(1) <<< (GRAM_SHIFT - 1);

  // row offset of diagonal job index, in the order of the off-diagonal x bus: Q-1 down to -Q, then Q
  function automatic int d_offset(int index);
    return (index / ANTENNAS < 2 * Q) ? Q - 1 - index / ANTENNAS : Q;
  endfunction

  function automatic int d_job(int u, int s);
    int index;
    if (s < D_START || s >= D_START + D_SPAN) begin
      return -1;
    end
    index = (s - D_START) * D_UNITS + u;
    return (index < D_SIZE) ? index : -1;
  endfunction

  logic signed [TAP_W-1:0] d_tap_re [D_UNITS];
  logic signed [TAP_W-1:0] d_tap_im [D_UNITS];
  logic signed [TAP_W-1:0] d_unused [D_UNITS];

  for (genvar u = 0; u < D_UNITS; u++) begin : g_d_unit
    logic [2*TAP_W-1:0] pick_tap [SLOT+1];

    logic [O_UNITS-1:0] from_x;

    for (genvar s = 0; s <= SLOT; s++) begin : g_phase
      localparam int JOB = d_job(u, s);
      localparam int OFFSET = d_offset(JOB);
      localparam int ANTENNA = JOB % ANTENNAS;
      localparam int CODE = (JOB < 0) ? -1 : tap_code(0, ANTENNA, OFFSET + Q);

      if (JOB < 0 || o_bus_unit(CODE, s, 1'b0) >= 0) begin : g_idle
        assign pick_tap[s] = '0;
      end else begin : g_own
        assign pick_tap[s] = (phase[s] & tap_live[0][OFFSET+Q]) ? tap[0][ANTENNA][OFFSET+Q] : '0;
      end
    end

    always_comb begin
      from_x = '0;
      for (int s = 0; s <= SLOT; s++) begin
        for (int bus = 0; bus < O_UNITS; bus++) begin
          if (d_job(u, s) >= 0 && o_bus_unit(tap_code(0, d_job(u, s) % ANTENNAS, d_offset(d_job(u, s)) + Q),
                                             s, 1'b0) == bus) begin
            from_x[bus] |= phase[s];
          end
        end
      end
    end

    logic [2*TAP_W-1:0] tap_any;

    always_comb begin
      tap_any = '0;
      for (int s = 0; s <= SLOT; s++) begin
        tap_any = tap_any | pick_tap[s];
      end
      for (int bus = 0; bus < O_UNITS; bus++) begin
        tap_any = tap_any | (from_x[bus] ? o_x_bus[bus] : '0);
      end
    end

    always_ff @(posedge clk) begin
      d_tap_re[u] <= tap_any[TAP_W-1:0];
      d_tap_im[u] <= tap_any[2*TAP_W-1:TAP_W];
    end

    assign d_unused[u] = '0;
  end

  logic signed [DIAGONAL_W-1:0] d_start;
  logic signed [DIAGONAL_W-1:0] d_sum;
  logic signed [DIAGONAL_W-1:0] d_sum_im;
  logic signed [DIAGONAL_W-1:0] d_out;

  assign d_start = phase[D_START+1] ? DIAGONAL_HALF : d_out;

  icic_gram_unit #(
    .UNITS(D_UNITS),
    .A_WIDTH(TAP_W),
    .B_WIDTH(TAP_W),
    .SUM_WIDTH(DIAGONAL_W),
    .MAGNITUDE(1'b1)
  ) u_diagonal (
    .a_re(d_tap_re),
    .a_im(d_tap_im),
    .b_re(d_unused),
    .b_im(d_unused),
    .start_re(d_start),
    .start_im('0),
    .sum_re(d_sum),
    .sum_im(d_sum_im)
  );

  always_ff @(posedge clk) begin
    d_out <= d_sum;
  end

  // PRIOR TERM
  logic [TERM_W-1:0] term;

  icic_gram_prior #(
    .TERM_W(TERM_W)
  ) u_prior (
    .clk(clk),
    .step(phase[SLOT:1]),
    .second_pass(sequence_pass),
    .noise(sequence_noise),
    .code(soft_new[2*M_W +: VC_W]),
    .term(term)
  );

  // The diagonal is a sum of squares and a positive term, so only its top can clip.
  localparam int DIAGONAL_EDGE = SLOT + 2;
  localparam logic [TERM_W:0] DIAGONAL_MAX = (TERM_W+1)'((1 << A_W) - 1);

  logic [TERM_W:0] diagonal_total;
  logic [A_W-1:0] diagonal_new;

  assign diagonal_total = (TERM_W+1)'(d_out >>> GRAM_SHIFT) + (TERM_W+1)'(term);
  assign diagonal_new = (diagonal_total > DIAGONAL_MAX) ? A_W'(DIAGONAL_MAX) : diagonal_total[A_W-1:0];

  // ROW LINE
  // A(n, .) waits 2Q feeds for its emit. Each field enters the line at the edge that finishes it
  // and shifts at the same edge of every feed. Rows leave in cycle ROW_CYCLE, before any field of
  // the feed is loaded, so the last of 2Q stages still holds A(n-2Q, .) then. A field finished
  // earlier waits in a register of its own until that edge.
  if (DIAGONAL_EDGE < ROW_CYCLE || DIAGONAL_EDGE >= ROW_CYCLE + SLOT) begin : g_diagonal_edge_check
    $error("the diagonal must finish between the row cycle and the next feed's");
  end

  logic [A_W-1:0] diagonal_line [LINE];

  always_ff @(posedge clk) begin
    if (phase[DIAGONAL_EDGE]) begin
      diagonal_line[0] <= diagonal_new;
      for (int stage = 1; stage < LINE; stage++) begin
        diagonal_line[stage] <= diagonal_line[stage-1];
      end
    end
  end

  assign a_diag = diagonal_line[LINE-1];

  for (genvar k = 1; k <= P; k++) begin : g_off_line
    localparam int W = off_width(k);
    localparam int FINISH = o_start(k) + o_span(k);
    localparam int SHIFT = (FINISH < ROW_CYCLE) ? ROW_CYCLE : FINISH;

    if (SHIFT >= ROW_CYCLE + SLOT) begin : g_edge_check
      $error("A(t, t-k) must finish before the next feed's row cycle");
    end
    logic signed [OFF_SUM_W-1:0] rounded_re;
    logic signed [OFF_SUM_W-1:0] rounded_im;
    logic signed [W-1:0] entry_re;
    logic signed [W-1:0] entry_im;
    logic signed [W-1:0] line_re [LINE];
    logic signed [W-1:0] line_im [LINE];

    // The half LSB was the group's start, so rounding is a shift. |A(t, t-k)| stays below the
    // format's limit, so no saturation is built.
    assign rounded_re = o_sum_re >>> GRAM_SHIFT;
    assign rounded_im = o_sum_im >>> GRAM_SHIFT;

    if (FINISH < ROW_CYCLE) begin : g_wait
      always_ff @(posedge clk) begin
        if (phase[FINISH]) begin
          entry_re <= W'(rounded_re);
          entry_im <= W'(rounded_im);
        end
      end
    end else begin : g_direct
      assign entry_re = W'(rounded_re);
      assign entry_im = W'(rounded_im);
    end

    always_ff @(posedge clk) begin
      if (phase[SHIFT]) begin
        line_re[0] <= entry_re;
        line_im[0] <= entry_im;
        for (int stage = 1; stage < LINE; stage++) begin
          line_re[stage] <= line_re[stage-1];
          line_im[stage] <= line_im[stage-1];
        end
      end
    end

    assign a_off[2*A_W*(k-1) +: A_W] = A_W'(line_re[LINE-1]);
    assign a_off[2*A_W*(k-1)+A_W +: A_W] = A_W'(line_im[LINE-1]);
  end

endmodule
