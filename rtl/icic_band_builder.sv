// North estimate port, band column of each tone and column beats to the lanes.
module icic_band_builder
  import icic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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
  localparam int PRODUCT_W = CH_W + 12;

  typedef enum logic [1:0] {
    SEEK,
    WAIT,
    RUN
  } mode_t;

  // PORT REGISTERS
  logic                port_valid;
  logic                port_ready;
  logic [95:0]         port_data;
  logic                port_first;
  logic [SYMBOL_W-1:0] port_symbol;
  logic                port_beat;

  always_ff @(posedge clk) begin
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

  // SKID FIFO
  logic [95:0]         fifo_data [DEPTH];
  logic                fifo_first [DEPTH];
  logic [SYMBOL_W-1:0] fifo_symbol [DEPTH];
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [2:0]          fifo_count;
  logic                head_valid;
  logic [95:0]         head_data;
  logic                head_first;
  logic                pop;

  always_ff @(posedge clk) begin
    if (port_beat) begin
      fifo_data[write_pointer] <= port_data;
      fifo_first[write_pointer] <= port_first;
      fifo_symbol[write_pointer] <= port_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (port_beat) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(port_beat) - 3'(pop);
    end
  end

  assign head_valid = fifo_count != '0;
  assign head_data = fifo_data[read_pointer];
  assign head_first = fifo_first[read_pointer];
  assign chest_waiting_symbol = fifo_symbol[read_pointer];

  // READY
  // Ready counts every beat that may still be on its way, so it never looks at chest_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chest_ready <= 1'b0;
    end else begin
      chest_ready <= config_valid & (fifo_count + 3'(port_beat) + 3'(chest_ready) <= 3'(DEPTH - 1));
    end
  end

  // FRAMING STATE
  mode_t                mode;
  logic                 counted;                       // the symbol's count is reached, extra beats are errors
  logic                 short;                         // an early first beat ended the symbol
  logic [4:0]           window_index;
  logic [7:0]           local_index;
  logic [TONE_BITS-1:0] window_remaining;              // N less the window's start
  logic                 lane_base;
  logic                 last_window;
  logic                 in_overlap;
  logic                 zero_beat;
  logic                 opening;
  logic                 can_send;
  logic                 send;
  logic                 seek_drop;
  logic                 stage_free;
  logic                 stage_valid;
  logic [1:0]           stage_lanes;
  logic [1:0]           lane_free;
  logic                 stage_move;
  logic                 primary_lane;

  assign last_window = window_remaining <= TONE_BITS'(WINDOW);
  assign in_overlap = (window_index != '0) & (local_index < 8'(OVERLAP));
  assign zero_beat = short | (TONE_BITS'(local_index) >= window_remaining);
  assign opening = (window_index == '0) & (local_index == '0);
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
      window_index <= '0;
      local_index <= '0;
      lane_base <= 1'b0;
    end else begin
      case (mode)
        SEEK: begin
          if (head_valid & head_first) begin
            mode <= WAIT;
          end
        end
        WAIT: begin
          if (symbol_start) begin
            mode <= RUN;
            short <= 1'b0;
            window_index <= '0;
            local_index <= '0;
            lane_base <= symbol_lane;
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
            if ((local_index == 8'(STEP - 1)) & ~last_window) begin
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
    if (symbol_start) begin
      window_remaining <= symbol_tones;
    end else if (send & (local_index == 8'(STEP - 1)) & ~last_window) begin
      window_remaining <= window_remaining - TONE_BITS'(STEP);
    end
  end

  // BAND COLUMN
  // The largest slope tap is 652 * 2048 / 16, well inside TAP_W bits, so the taps need no saturation.
  logic [COLUMN_W-1:0] column;

  function automatic int gamma(input int d);
    int magnitude;
    magnitude = ((d == 1) || (d == -1)) ? 652 : 326;
    return (d > 0) ? magnitude : -magnitude;
  endfunction

  for (genvar r = 0; r < ANTENNAS; r++) begin : g_antenna
    logic signed [CH_W-1:0] mean_re;
    logic signed [CH_W-1:0] mean_im;
    logic signed [CH_W-1:0] slope_re;
    logic signed [CH_W-1:0] slope_im;

    assign mean_re = head_data[ESTIMATE_W*r +: CH_W];
    assign mean_im = head_data[ESTIMATE_W*r + CH_W +: CH_W];
    assign slope_re = head_data[ESTIMATE_W*r + 2*CH_W +: CH_W];
    assign slope_im = head_data[ESTIMATE_W*r + 3*CH_W +: CH_W];

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      localparam int TAP = r * TAPS + j;
      localparam int D = j - Q;

      if (D == 0) begin : g_mean
        assign column[2*TAP_W*TAP +: TAP_W] = TAP_W'(mean_re) <<< MEAN_SHIFT;
        assign column[2*TAP_W*TAP + TAP_W +: TAP_W] = TAP_W'(mean_im) <<< MEAN_SHIFT;
      end else begin : g_slope
        localparam logic signed [PRODUCT_W-1:0] GAMMA = PRODUCT_W'(gamma(D));
        localparam logic signed [PRODUCT_W-1:0] HALF = PRODUCT_W'(1) <<< (SLOPE_SHIFT - 1);
        logic signed [PRODUCT_W-1:0] product_re;
        logic signed [PRODUCT_W-1:0] product_im;

        // j * gamma * s, negated ahead of the rounding
        assign product_re = HALF - GAMMA * PRODUCT_W'(slope_im);
        assign product_im = HALF + GAMMA * PRODUCT_W'(slope_re);
        assign column[2*TAP_W*TAP +: TAP_W] = TAP_W'(product_re >>> SLOPE_SHIFT);
        assign column[2*TAP_W*TAP + TAP_W +: TAP_W] = TAP_W'(product_im >>> SLOPE_SHIFT);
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (send) begin
      lane_column_addr[primary_lane] <= local_index;
      lane_column_addr[~primary_lane] <= local_index + 8'(STEP);
      lane_column_word <= zero_beat ? '0 : column;
    end
  end

endmodule
