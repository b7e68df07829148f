// North estimate port, band column of each tone and column beats to the lanes.
module icic_band_builder
  import icic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // NORTH PORT
  input  logic                   chest_valid,
  input  logic [95:0]            chest_data,
  input  logic                   chest_first,
  input  logic [SYMBOL_W-1:0]    chest_symbol,
  output logic                   chest_ready,

  input  logic                   config_valid,

  // TONE INGRESS
  input  logic                   symbol_start,
  input  logic [TONE_BITS-1:0]   symbol_tones,
  input  logic                   symbol_lane,
  input  logic                   chest_skip,
  input  logic [4:0]             windows_sent,
  output logic                   chest_waiting,
  output logic [SYMBOL_W-1:0]    chest_waiting_symbol,
  output logic [4:0]             chest_reach,

  // LANES
  output logic [1:0]             lane_column_valid,
  input  logic [1:0]             lane_column_ready,
  output logic [1:0][7:0]        lane_column_addr,
  output logic [COLUMN_W-1:0]    lane_column_word,

  // ERROR EVENTS
  output logic                   chest_short,
  output logic                   chest_long
);

  localparam int DEPTH = 4;
  localparam int CH_FRAC = 10;
  localparam int ESTIMATE_W = 4 * CH_W;
  localparam int MEAN_SHIFT = TAP_FRAC - CH_FRAC;
  localparam int SLOPE_SHIFT = GAMMA_FRAC + CH_FRAC - TAP_FRAC;
  localparam int PRODUCT_W = CH_W + 10;                   // gamma times s, |gamma| < 2^10
  localparam int MEANS_W = ANTENNAS * 2 * CH_W;
  localparam int PREPARED_W = MEANS_W + ANTENNAS * Q * 2 * PRODUCT_W;

  typedef enum logic [1:0] {
    SEEK,
    WAIT,
    RUN
  } mode_t;

  // CLOCK GATES
  // The port gate runs while ready is 1, the only cycles whose data can become a beat. The beat gate
  // runs when the FIFO or the lane stage takes, shifts or hands on a beat.
  logic port_clk;
  logic beat_clk;
  logic beat_enable;

  icic_clock_gate u_port_gate (
    .clk(clk),
    .enable(chest_ready | ~rst_n),
    .test_enable(scan_en),
    .gclk(port_clk)
  );

  icic_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_enable),
    .test_enable(scan_en),
    .gclk(beat_clk)
  );

  // PORT REGISTERS
  logic                port_valid;
  logic                port_ready;
  logic [95:0]         port_data;
  logic                port_first;
  logic [SYMBOL_W-1:0] port_symbol;
  logic                port_beat;

  always_ff @(posedge port_clk) begin
    port_data <= chest_data;
    port_first <= chest_first;
    port_symbol <= chest_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= chest_valid;
      port_ready <= chest_ready;
    end
  end

  assign port_beat = port_valid & port_ready;

  // SLOPE PRODUCTS
  // The FIFO holds the means and gamma times s, so the column stage has only the rounding left.
  logic [PREPARED_W-1:0] port_prepared;

  function automatic int gamma(input int distance);
    return (distance == 1) ? 652 : 326;
  endfunction

  for (genvar r = 0; r < ANTENNAS; r++) begin : g_prepare
    logic signed [CH_W-1:0] slope_re;
    logic signed [CH_W-1:0] slope_im;

    assign port_prepared[2*CH_W*r +: 2*CH_W] = port_data[ESTIMATE_W*r +: 2*CH_W];
    assign slope_re = port_data[ESTIMATE_W*r + 2*CH_W +: CH_W];
    assign slope_im = port_data[ESTIMATE_W*r + 3*CH_W +: CH_W];

    for (genvar distance = 1; distance <= Q; distance++) begin : g_distance
      localparam int BASE = MEANS_W + 2 * PRODUCT_W * (r * Q + distance - 1);
      localparam logic signed [PRODUCT_W-1:0] GAMMA = PRODUCT_W'(gamma(distance));

      assign port_prepared[BASE +: PRODUCT_W] = GAMMA * PRODUCT_W'(slope_re);
      assign port_prepared[BASE + PRODUCT_W +: PRODUCT_W] = GAMMA * PRODUCT_W'(slope_im);
    end
  end

  // SKID FIFO
  // Entry 0 is always the head, so the framing and the column logic start from a register.
  logic [DEPTH-1:0]      entry_valid;
  logic [PREPARED_W-1:0] entry_data [DEPTH];
  logic                  entry_first [DEPTH];
  logic [SYMBOL_W-1:0]   entry_symbol [DEPTH];
  logic [DEPTH-1:0]      kept_valid;
  logic [DEPTH-1:0]      write_here;
  logic                  head_valid;
  logic [PREPARED_W-1:0] head_data;
  logic                  head_first;
  logic                  pop;

  assign kept_valid = pop ? (entry_valid >> 1) : entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == 0) begin : g_head
      assign write_here[i] = port_beat & ~kept_valid[i];
    end else begin : g_tail
      assign write_here[i] = port_beat & ~kept_valid[i] & kept_valid[i-1];
    end

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge beat_clk) begin
        if (write_here[i]) begin
          entry_data[i] <= port_prepared;
          entry_first[i] <= port_first;
          entry_symbol[i] <= port_symbol;
        end else if (pop) begin
          entry_data[i] <= entry_data[i+1];
          entry_first[i] <= entry_first[i+1];
          entry_symbol[i] <= entry_symbol[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge beat_clk) begin
        if (write_here[i]) begin
          entry_data[i] <= port_prepared;
          entry_first[i] <= port_first;
          entry_symbol[i] <= port_symbol;
        end
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | write_here;
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];
  assign head_first = entry_first[0];
  assign chest_waiting_symbol = entry_symbol[0];

  // READY
  // Ready leaves room for every beat that may still be on its way, so it never looks at the valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chest_ready <= 1'b0;
    end else begin
      chest_ready <= config_valid & ~entry_valid[3] & ~((port_beat | chest_ready) & entry_valid[2])
                 & ~(port_beat & chest_ready & entry_valid[1]);
    end
  end

  // FRAMING STATE
  mode_t                mode;
  logic                 counted;                       // the symbol's count is reached, extra beats are errors
  logic                 short;                         // an early first beat ended the symbol
  logic                 opening;                       // the next beat is the symbol's first
  logic                 in_count;                      // the next beat is a tone below N
  logic                 last_window;
  logic [4:0]           window_index;
  logic [7:0]           local_index;
  logic [TONE_BITS-1:0] tones_left;                    // N less the next beat's position
  logic                 lane_base;
  logic                 step_end;
  logic                 advance;
  logic                 in_overlap;
  logic                 zero_beat;
  logic                 can_send;
  logic                 send;
  logic                 seek_drop;
  logic                 stage_free;
  logic                 stage_valid;
  logic [1:0]           stage_lanes;
  logic [1:0]           lane_free;
  logic                 stage_move;
  logic                 primary_lane;

  assign step_end = local_index == 8'(STEP - 1);
  assign advance = step_end & ~last_window;
  assign in_overlap = (window_index != '0) & (local_index < 8'(OVERLAP));
  assign zero_beat = short | ~in_count;
  assign can_send = windows_sent > window_index;
  assign primary_lane = lane_base ^ window_index[0];
  assign chest_waiting = (mode == WAIT) & ~stage_valid;

  assign seek_drop = (mode == SEEK) & head_valid & ~head_first;
  assign chest_short = (mode == RUN) & ~zero_beat & head_valid & head_first & ~opening;
  assign send = (mode == RUN) & can_send & stage_free & (zero_beat | (head_valid & (~head_first | opening)));
  assign chest_long = seek_drop & counted;
  assign pop = (send & ~zero_beat) | seek_drop | ((mode == WAIT) & chest_skip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SEEK;
      counted <= 1'b0;
      short <= 1'b0;
      opening <= 1'b0;
      in_count <= 1'b0;
      last_window <= 1'b0;
      window_index <= '0;
      local_index <= '0;
      lane_base <= 1'b0;
    end else begin
      // The run state is set up while the stream waits, so the start pulse drives only the mode.
      if (mode != RUN) begin
        short <= 1'b0;
        opening <= 1'b1;
        in_count <= 1'b1;
        last_window <= (symbol_tones <= TONE_BITS'(WINDOW));
        window_index <= '0;
        local_index <= '0;
        lane_base <= symbol_lane;
      end

      case (mode)
        SEEK: begin
          if (head_valid & head_first) begin
            mode <= WAIT;
          end
        end
        WAIT: begin
          if (symbol_start) begin
            mode <= RUN;
          end else if (chest_skip) begin
            mode <= SEEK;
            counted <= 1'b0;
          end
        end
        default: begin
          if (chest_short) begin
            short <= 1'b1;
          end
          if (send) begin
            opening <= 1'b0;
            in_count <= in_count & (tones_left != TONE_BITS'(1));
            if (advance) begin
              last_window <= (tones_left <= TONE_BITS'(WINDOW + 1));
              window_index <= window_index + 5'd1;
              local_index <= '0;
            end else if (local_index == 8'(WINDOW - 1)) begin
              mode <= SEEK;
              counted <= 1'b1;
            end else begin
              local_index <= local_index + 8'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mode != RUN) begin
      tones_left <= symbol_tones;
    end else if (send) begin
      tones_left <= tones_left - TONE_BITS'(1);
    end
  end

  // BAND COLUMN
  // The largest slope tap is 652 * 2048 / 16, well inside TAP_W bits, so the taps need no saturation.
  // Rounding half up adds only a carry into the kept bits: p[SHIFT-1] for +p, and for -p, which is
  // ~p + 1, the carry of ~p + 1 + half.
  logic [COLUMN_W-1:0] column;

  function automatic logic [TAP_W-1:0] round_plus(input logic signed [PRODUCT_W-1:0] product);
    return TAP_W'(product >>> SLOPE_SHIFT) + TAP_W'(product[SLOPE_SHIFT-1]);
  endfunction

  function automatic logic [TAP_W-1:0] round_minus(input logic signed [PRODUCT_W-1:0] product);
    logic carry;
    carry = ~product[SLOPE_SHIFT-1] | (product[SLOPE_SHIFT-2:0] == '0);
    return ~TAP_W'(product >>> SLOPE_SHIFT) + TAP_W'(carry);
  endfunction

  for (genvar r = 0; r < ANTENNAS; r++) begin : g_antenna
    logic signed [CH_W-1:0] mean_re;
    logic signed [CH_W-1:0] mean_im;

    assign mean_re = head_data[2*CH_W*r +: CH_W];
    assign mean_im = head_data[2*CH_W*r + CH_W +: CH_W];

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      localparam int TAP = r * TAPS + j;
      localparam int D = j - Q;

      if (D == 0) begin : g_mean
        assign column[2*TAP_W*TAP +: TAP_W] = TAP_W'(mean_re) <<< MEAN_SHIFT;
        assign column[2*TAP_W*TAP + TAP_W +: TAP_W] = TAP_W'(mean_im) <<< MEAN_SHIFT;
      end else begin : g_slope
        localparam int BASE = MEANS_W + 2 * PRODUCT_W * (r * Q + ((D > 0) ? D : -D) - 1);
        logic signed [PRODUCT_W-1:0] product_re;
        logic signed [PRODUCT_W-1:0] product_im;

        assign product_re = head_data[BASE +: PRODUCT_W];
        assign product_im = head_data[BASE + PRODUCT_W +: PRODUCT_W];

        // j * gamma * s, with gamma negative below the diagonal
        if (D > 0) begin : g_upper
          assign column[2*TAP_W*TAP +: TAP_W] = round_minus(product_im);
          assign column[2*TAP_W*TAP + TAP_W +: TAP_W] = round_plus(product_re);
        end else begin : g_lower
          assign column[2*TAP_W*TAP +: TAP_W] = round_plus(product_im);
          assign column[2*TAP_W*TAP + TAP_W +: TAP_W] = round_minus(product_re);
        end
      end
    end
  end

  // LANE STAGE
  assign lane_free = ~stage_lanes | lane_column_ready;
  assign stage_move = stage_valid & lane_free[0] & lane_free[1];
  assign stage_free = ~stage_valid | stage_move;

  // The reach counts only beats that have left the stage.
  assign chest_reach = window_index + 5'((local_index > 8'(OVERLAP)) | ((local_index == 8'(OVERLAP)) & ~stage_valid));
  assign lane_column_valid[0] = stage_valid & stage_lanes[0] & lane_free[1];
  assign lane_column_valid[1] = stage_valid & stage_lanes[1] & lane_free[0];

  assign beat_enable = ~rst_n | port_beat | pop | send | stage_move;

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lanes <= '0;
    end else if (send) begin
      stage_valid <= 1'b1;
      stage_lanes[primary_lane] <= 1'b1;
      stage_lanes[~primary_lane] <= in_overlap;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (send) begin
      lane_column_addr[primary_lane] <= local_index;
      lane_column_addr[~primary_lane] <= local_index + 8'(STEP);
      lane_column_word <= zero_beat ? '0 : column;
    end
  end

endmodule
