// West tone port, symbol framing and matching, window dispatch and tone beats to the lanes.
module icic_tone_ingress
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // WEST PORT
  input  logic                 tone_valid,
  input  logic [63:0]          tone_data,
  input  logic                 tone_first,
  input  logic [SYMBOL_W-1:0]  tone_symbol,
  output logic                 tone_ready,

  // CONFIGURATION
  input  config_t              settings,
  input  logic                 config_valid,

  // BAND BUILDER
  input  logic                 chest_waiting,          // the estimate stream stands at a first beat
  input  logic [SYMBOL_W-1:0]  chest_waiting_symbol,
  input  logic [4:0]           chest_reach,            // highest window the estimate stream leaves room for
  output logic                 symbol_start,
  output logic [TONE_BITS-1:0] symbol_tones,
  output logic                 symbol_lane,
  output logic                 chest_skip,
  output logic [4:0]           windows_sent,

  // LANES
  output logic [1:0]           window_valid,
  input  logic [1:0]           window_ready,
  output window_info_t         window_info,
  output logic [1:0]           lane_tone_valid,
  input  logic [1:0]           lane_tone_ready,
  output logic [1:0][7:0]      lane_tone_addr,
  output logic [63:0]          lane_tone_word,

  // ERROR EVENTS
  output logic                 tone_short,
  output logic                 tone_long,
  output logic                 symbol_skip
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    SEEK,
    WAIT,
    RUN
  } mode_t;

  // PORT REGISTERS
  logic                port_valid;
  logic                port_ready;
  logic [63:0]         port_data;
  logic                port_first;
  logic [SYMBOL_W-1:0] port_symbol;
  logic                port_beat;

  always_ff @(posedge clk) begin
    port_data <= tone_data;
    port_first <= tone_first;
    port_symbol <= tone_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= tone_valid;
      port_ready <= tone_ready;
    end
  end

  assign port_beat = port_valid & port_ready;

  // SKID FIFO
  logic [63:0]         fifo_data [DEPTH];
  logic                fifo_first [DEPTH];
  logic [SYMBOL_W-1:0] fifo_symbol [DEPTH];
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [2:0]          fifo_count;
  logic                head_valid;
  logic [63:0]         head_data;
  logic                head_first;
  logic [SYMBOL_W-1:0] head_symbol;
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
  assign head_symbol = fifo_symbol[read_pointer];

  // READY
  // Ready counts every beat that may still be on its way, so it never looks at tone_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= config_valid & (fifo_count + 3'(port_beat) + 3'(tone_ready) <= 3'(DEPTH - 1));
    end
  end

  // FRAMING STATE
  mode_t               mode;
  logic                counted;                        // the symbol's count is reached, extra beats are errors
  logic                short;                          // an early first beat ended the symbol
  logic [4:0]          window_index;
  logic [7:0]          local_index;
  logic [TONE_BITS-1:0] window_remaining;               // N less the window's start
  logic                lane_base;
  logic                last_window;
  logic                in_overlap;
  logic                zero_beat;
  logic                opening;
  logic                can_send;
  logic                send;
  logic                seek_drop;
  logic                stage_free;
  logic                stage_valid;
  logic [1:0]          stage_lanes;
  logic [1:0]          lane_free;
  logic                stage_move;
  logic                primary_lane;

  assign last_window = window_remaining <= TONE_BITS'(WINDOW);
  assign in_overlap = (window_index != '0) & (local_index < 8'(OVERLAP));
  assign zero_beat = short | (TONE_BITS'(local_index) >= window_remaining);
  assign opening = (window_index == '0) & (local_index == '0);
  assign can_send = windows_sent > window_index;
  assign primary_lane = lane_base ^ window_index[0];

  assign seek_drop = (mode == SEEK) & head_valid & ~head_first;
  assign tone_short = (mode == RUN) & ~zero_beat & head_valid & head_first & ~opening;
  assign send = (mode == RUN) & can_send & stage_free & (zero_beat | (head_valid & (~head_first | opening)));
  assign tone_long = seek_drop & counted;

  // MATCHING
  logic                both_waiting;
  logic [SYMBOL_W-1:0] symbol_difference;
  logic                tone_skip;

  // A symbol starts only with both lane stages empty, since its second window may go to the lane
  // that still has the last beat of the symbol before.
  assign both_waiting = (mode == WAIT) & ~stage_valid & chest_waiting & config_valid;
  assign symbol_difference = head_symbol - chest_waiting_symbol;
  assign symbol_start = both_waiting & (symbol_difference == '0);
  assign tone_skip = both_waiting & symbol_difference[SYMBOL_W-1];
  assign chest_skip = both_waiting & (symbol_difference != '0) & ~symbol_difference[SYMBOL_W-1];
  assign symbol_skip = tone_skip | chest_skip;

  assign pop = (send & ~zero_beat) | seek_drop | tone_skip;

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
          end else if (tone_skip) begin
            mode <= SEEK;
            counted <= 1'b0;
          end
        end
        default: begin
          if (tone_short) begin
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

  // CONFIGURATION SNAPSHOT
  config_t             snapshot;
  logic [SYMBOL_W-1:0] snapshot_symbol;

  assign symbol_tones = (settings.tones < TONE_BITS'(MIN_TONES)) ? TONE_BITS'(MIN_TONES) : settings.tones;

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      snapshot.tones <= symbol_tones;
      snapshot.modulation <= settings.modulation;
      snapshot.noise <= (settings.noise < NOISE_W'(NOISE_MIN)) ? NOISE_W'(NOISE_MIN) : settings.noise;
      snapshot.var_floor <= (settings.var_floor == '0) ? VC_W'(1) : settings.var_floor;
      snapshot.llr_scale <= settings.llr_scale;
      snapshot_symbol <= head_symbol;
    end
  end

  // WINDOW DISPATCH
  // Window w goes out only when both streams have passed the end of window w-2, because a lane
  // takes every beat as one of its newest window.
  logic                dispatching;
  logic                next_lane;
  logic [TONE_BITS-1:0] dispatch_remaining;
  logic [4:0]          tone_reach;
  logic                window_offer;
  logic                window_accept;
  logic                window_last;

  assign window_offer = dispatching & ((windows_sent <= 5'd1) | ((windows_sent <= tone_reach) & (windows_sent <= chest_reach)));
  assign window_valid[0] = window_offer & ~next_lane;
  assign window_valid[1] = window_offer & next_lane;
  assign window_accept = window_offer & window_ready[next_lane];
  assign window_last = dispatch_remaining <= TONE_BITS'(WINDOW);
  assign symbol_lane = next_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatching <= 1'b0;
      windows_sent <= '0;
      next_lane <= 1'b0;
    end else begin
      if (symbol_start) begin
        dispatching <= 1'b1;
        windows_sent <= '0;
      end else if (window_accept) begin
        dispatching <= ~window_last;
        windows_sent <= windows_sent + 5'd1;
        next_lane <= ~next_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      dispatch_remaining <= symbol_tones;
    end else if (window_accept) begin
      dispatch_remaining <= dispatch_remaining - TONE_BITS'(STEP);
    end
  end

  always_comb begin
    window_info.symbol = snapshot_symbol;
    window_info.first = windows_sent == '0;
    window_info.last = window_last;
    window_info.deliver_begin = (windows_sent == '0) ? 8'd0 : 8'(GUARD);
    window_info.deliver_end = window_last ? 8'(dispatch_remaining - TONE_BITS'(1)) : 8'(WINDOW - 1 - GUARD);
    window_info.settings = snapshot;
  end

  // LANE STAGE
  assign lane_free = ~stage_lanes | lane_tone_ready;
  assign stage_move = stage_valid & lane_free[0] & lane_free[1];
  assign stage_free = ~stage_valid | stage_move;

  // The reach counts only beats that have left the stage.
  assign tone_reach = window_index + 5'((local_index > 8'(OVERLAP)) | ((local_index == 8'(OVERLAP)) & ~stage_valid));
  assign lane_tone_valid[0] = stage_valid & stage_lanes[0] & lane_free[1];
  assign lane_tone_valid[1] = stage_valid & stage_lanes[1] & lane_free[0];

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
      lane_tone_addr[primary_lane] <= local_index;
      lane_tone_addr[~primary_lane] <= local_index + 8'(STEP);
      lane_tone_word <= zero_beat ? '0 : head_data;
    end
  end

endmodule
