// West tone port, symbol framing and matching, window dispatch and tone beats to the lanes.
module icic_tone_ingress
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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

  // CLOCK GATES
  // The port gate runs while ready is 1, the only cycles whose data can become a beat. The beat gate
  // runs when the FIFO or the lane stage takes, shifts or hands on a beat.
  logic port_clk;
  logic beat_clk;
  logic beat_enable;

  icic_clock_gate u_port_gate (
    .clk(clk),
    .enable(tone_ready | ~rst_n),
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
  logic [63:0]         port_data;
  logic                port_first;
  logic [SYMBOL_W-1:0] port_symbol;
  logic                port_beat;

  always_ff @(posedge port_clk) begin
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
  // Entry 0 is always the head, so the framing and the column logic start from a register.
  logic [DEPTH-1:0]    entry_valid;
  logic [63:0]         entry_data [DEPTH];
  logic                entry_first [DEPTH];
  logic [SYMBOL_W-1:0] entry_symbol [DEPTH];
  logic [DEPTH-1:0]    kept_valid;
  logic [DEPTH-1:0]    write_here;
  logic                head_valid;
  logic [63:0]         head_data;
  logic                head_first;
  logic [SYMBOL_W-1:0] head_symbol;
  logic                pop;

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
          entry_data[i] <= port_data;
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
          entry_data[i] <= port_data;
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
  assign head_symbol = entry_symbol[0];

  // READY
  // Ready leaves room for every beat that may still be on its way, so it never looks at the valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= config_valid & ~entry_valid[3] & ~((port_beat | tone_ready) & entry_valid[2])
                 & ~(port_beat & tone_ready & entry_valid[1]);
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

  assign seek_drop = (mode == SEEK) & head_valid & ~head_first;
  assign tone_short = (mode == RUN) & ~zero_beat & head_valid & head_first & ~opening;
  assign send = (mode == RUN) & can_send & stage_free & (zero_beat | (head_valid & (~head_first | opening)));
  assign tone_long = seek_drop & counted;

  // MATCHING
  // The decision is registered and acted on one cycle later. Both heads stay put meanwhile, since
  // neither stream pops while it waits.
  logic                both_waiting;
  logic [SYMBOL_W-1:0] symbol_difference;
  logic                tone_skip;
  logic                deciding;

  // A symbol starts only with both lane stages empty, since its second window may go to the lane
  // that still has the last beat of the symbol before.
  assign both_waiting = (mode == WAIT) & ~stage_valid & chest_waiting & config_valid & ~deciding;
  assign symbol_difference = head_symbol - chest_waiting_symbol;
  assign deciding = symbol_start | tone_skip | chest_skip;
  assign symbol_skip = tone_skip | chest_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_start <= 1'b0;
      tone_skip <= 1'b0;
      chest_skip <= 1'b0;
    end else begin
      symbol_start <= both_waiting & (symbol_difference == '0);
      tone_skip <= both_waiting & symbol_difference[SYMBOL_W-1];
      chest_skip <= both_waiting & (symbol_difference != '0) & ~symbol_difference[SYMBOL_W-1];
    end
  end

  assign pop = (send & ~zero_beat) | seek_drop | tone_skip;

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

  // CONFIGURATION SNAPSHOT
  config_t             snapshot;
  logic [SYMBOL_W-1:0] snapshot_symbol;
  logic                snapshot_clk;

  assign symbol_tones = (settings.tones < TONE_BITS'(MIN_TONES)) ? TONE_BITS'(MIN_TONES) : settings.tones;

  icic_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable((mode == WAIT) | ~rst_n),
    .test_enable(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot.tones <= symbol_tones;
    snapshot.modulation <= settings.modulation;
    snapshot.noise <= (settings.noise < NOISE_W'(NOISE_MIN)) ? NOISE_W'(NOISE_MIN) : settings.noise;
    snapshot.var_floor <= (settings.var_floor == '0) ? VC_W'(1) : settings.var_floor;
    snapshot.llr_scale <= settings.llr_scale;
    snapshot_symbol <= head_symbol;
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
    if (~dispatching) begin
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
      lane_tone_addr[primary_lane] <= local_index;
      lane_tone_addr[~primary_lane] <= local_index + 8'(STEP);
      lane_tone_word <= zero_beat ? '0 : head_data;
    end
  end

endmodule
