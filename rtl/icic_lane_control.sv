// Phase sequencing, store arbitration and interlocks of one factor lane.
module icic_lane_control
  import icic_pkg::*;
#(
  parameter int GATE_HOLD = 2 * SLOT            // cycles a unit clock runs on after its work
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // LANE INTERFACE
  input  logic                 window_valid,
  output logic                 window_ready,
  input  window_info_t         window_info,
  input  logic                 tone_valid,
  output logic                 tone_ready,
  input  logic [7:0]           tone_addr,
  input  logic                 column_valid,
  output logic                 column_ready,
  input  logic [7:0]           column_addr,

  // TONE BANKS
  output logic [1:0]           tone_bank_ce,
  output logic [1:0]           tone_bank_we,
  output logic [7:0]           tone_bank_addr,
  output logic                 tone_select,    // bank that the Gram feed reads

  // COLUMN STORE
  output logic                 column_store_ce,
  output logic                 column_store_we,
  output logic [7:0]           column_store_addr,

  // FACTOR STORE
  output logic                 factor_store_ce,
  output logic                 factor_store_we,
  output logic [7:0]           factor_store_addr,
  output logic [127:0]         factor_store_wdata,

  // SOFT STORE
  output logic                 soft_store_ce,
  output logic                 soft_store_we,
  output logic [7:0]           soft_store_addr,
  output logic [31:0]          soft_store_wdata,

  // GRAM UNIT
  output logic [NOISE_W-1:0]   gram_noise,
  output logic                 feed_valid,
  output logic                 feed_first,
  output logic                 feed_pass,
  output logic                 feed_down,
  output logic                 feed_live,
  output logic                 feed_emit,
  output logic [TAG_W-1:0]     feed_tag,
  input  logic                 row_valid,

  // FACTOR ENGINE
  input  logic                 store_valid,
  input  logic [TAG_W-1:0]     store_tag,
  input  logic [FACTOR_W-1:0]  store_word,

  // SUBSTITUTION
  output logic [NOISE_W-1:0]   substitution_noise,
  output logic                 substitution_valid,
  output logic                 substitution_first,
  output logic                 substitution_pass,
  output logic [TAG_W-1:0]     substitution_tag,
  input  logic                 out_valid,
  input  logic                 out_pass,
  input  logic [TAG_W-1:0]     out_tag,
  input  logic [2*XE_W-1:0]    out_xe,
  input  logic [PE_W-1:0]      out_rho,

  // SOFT-SYMBOL UNIT
  output logic [1:0]           soft_modulation,
  output logic [VC_W-1:0]      soft_var_floor,
  output logic                 soft_in_valid,
  input  logic                 soft_valid,
  input  logic [7:0]           soft_addr,
  input  logic [31:0]          soft_word,

  // EGRESS
  input  logic                 grant,
  output logic                 emit_issue,
  output logic                 emit_issue_last,
  output logic                 result_valid,
  output logic [2*XE_W-1:0]    result_xe,
  output logic [PE_W-1:0]      result_rho,
  output logic                 result_last,
  output logic [SYMBOL_W-1:0]  result_symbol,
  output logic [9:0]           result_config,

  // CLOCK GATES AND STATUS
  output logic                 gram_enable,
  output logic                 factor_enable,
  output logic                 substitution_enable,
  output logic                 soft_enable,
  output logic                 busy
);

  localparam int LOOKAHEAD = 2 * Q;
  localparam int LAST_FEED = WINDOW + LOOKAHEAD - 1;
  localparam int LAST_STEP = WINDOW - 1;
  localparam int GRAM_ISSUE_PHASE = 0;
  localparam int SUB_ISSUE_PHASE = 3;

  // TAG FIELDS
  localparam int TAG_ENTRY = 8;
  localparam int TAG_PASS = 9;
  localparam int TAG_FINAL = 10;
  localparam int TAG_DELIVER = 11;
  localparam int TAG_SYMBOL_LAST = 12;

  // SLOT PHASE
  logic [SLOT-1:0] slot_phase;                  // one-hot
  logic [SLOT-1:0] slot_phase_next;

  assign slot_phase_next = {slot_phase[SLOT-2:0], slot_phase[SLOT-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= SLOT'(1);
    end else begin
      slot_phase <= slot_phase_next;
    end
  end

  // WINDOW ENTRIES
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  window_info_t entry_info [2];
  logic         accept_entry;
  logic         accept;
  logic         entry_free;
  logic         entry_free_index;

  assign accept = window_valid & window_ready;
  assign entry_free = out_valid & out_pass & out_tag[TAG_FINAL];
  assign entry_free_index = out_tag[TAG_ENTRY];

  always_comb begin
    entry_valid_next = entry_valid;
    if (entry_free) begin
      entry_valid_next[entry_free_index] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[accept_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      accept_entry <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (accept) begin
        accept_entry <= ~accept_entry;
      end
    end
  end

  // The descriptor is staged a cycle so that its load enable starts at a flop.
  window_info_t staged_info;
  logic         staged_accept;
  logic         staged_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_accept <= 1'b0;
    end else begin
      staged_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    staged_info <= window_info;
    staged_entry <= accept_entry;
    if (staged_accept) begin
      entry_info[staged_entry] <= staged_info;
    end
  end

  // INGEST
  logic       ingest_entry;
  logic       ingest_entry_next;
  logic       ingest_open;
  logic       ingest_open_next;
  logic [8:0] tone_count;
  logic [8:0] tone_count_next;
  logic [8:0] column_count;
  logic [8:0] column_count_next;
  logic       tone_take;
  logic       column_take;
  logic [1:0] columns_busy;
  logic       column_slot_free;
  logic       older_entry;

  assign tone_take = tone_valid & tone_ready;
  assign column_take = column_valid & column_ready;

  always_comb begin
    ingest_entry_next = ingest_entry;
    ingest_open_next = ingest_open;
    tone_count_next = tone_count + 9'(tone_take);
    column_count_next = column_count + 9'(column_take);
    if (ingest_open & (tone_count == 9'(WINDOW)) & (column_count == 9'(WINDOW))) begin
      ingest_open_next = 1'b0;
    end
    if (accept) begin
      ingest_entry_next = accept_entry;
      ingest_open_next = 1'b1;
      tone_count_next = 9'd0;
      column_count_next = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_entry <= 1'b0;
      ingest_open <= 1'b0;
    end else begin
      ingest_entry <= ingest_entry_next;
      ingest_open <= ingest_open_next;
    end
  end

  // The counts are loaded when a window is accepted and used only while it is open.
  always_ff @(posedge clk) begin
    tone_count <= tone_count_next;
    column_count <= column_count_next;
  end

  // GRAM SEQUENCER STATE
  logic                 gram_entry;
  logic                 gram_pass;
  logic [8:0]           gram_count;
  logic                 gram_at_first;
  logic                 gram_at_live;
  logic                 gram_at_emit;
  logic                 gram_at_last_step;
  logic                 gram_at_last_feed;
  logic [3:0]           gram_outstanding;
  logic                 gram_decide;

  // SUBSTITUTION SEQUENCER STATE
  logic                 sub_entry;
  logic                 sub_pass;
  logic [8:0]           sub_count;
  logic                 sub_at_first;
  logic                 sub_at_last;
  logic [4:0]           sub_outstanding;
  logic                 sub_decide;
  logic                 factor_full;
  logic [8:0]           soft_count;

  // COLUMN SLOTS
  // A beat of the newest window may only take the slot that the older window's pass 2 sweep has
  // read. The test is made for the beat after next, so that it does not wait for this cycle's
  // take, and no beat is taken in the cycle after a window is accepted.
  logic [8:0] column_count_ahead;               // column_count + 2

  always_ff @(posedge clk) begin
    if (accept) begin
      column_count_ahead <= 9'd2;
    end else if (column_take) begin
      column_count_ahead <= column_count_ahead + 9'd1;
    end
  end

  assign older_entry = accept_entry;
  assign column_slot_free = ~columns_busy[older_entry]
                          | (gram_pass & (gram_entry == older_entry) & (gram_count > column_count_ahead));

  // INGEST READY
  // The last-beat flags are registers of their own, so the ready path holds no count arithmetic.
  logic tone_room;
  logic column_room;
  logic tone_at_last;
  logic tone_at_full;
  logic column_at_last;
  logic column_at_full;

  always_ff @(posedge clk) begin
    tone_at_last <= tone_count_next == 9'(LAST_STEP);
    tone_at_full <= tone_count_next == 9'(WINDOW);
    column_at_last <= column_count_next == 9'(LAST_STEP);
    column_at_full <= column_count_next == 9'(WINDOW);
  end

  assign tone_room = ~tone_at_full & ~(tone_take & tone_at_last);
  assign column_room = ~column_at_full & ~(column_take & column_at_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      tone_ready <= 1'b0;
      column_ready <= 1'b0;
    end else begin
      window_ready <= ~entry_valid[accept_entry] & ~ingest_open & ~accept;
      tone_ready <= ingest_open & ~accept & tone_room & ~slot_phase_next[GRAM_ISSUE_PHASE];
      column_ready <= ingest_open & ~accept & column_room & ~slot_phase_next[GRAM_ISSUE_PHASE] & column_slot_free;
    end
  end

  // COUNT FLAGS
  // The counts move only in their decision cycles, so flags taken from them a cycle late are
  // exact whenever a decision is made.
  always_ff @(posedge clk) begin
    gram_at_first <= gram_count == 9'd0;
    gram_at_live <= gram_count <= 9'(LAST_STEP);
    gram_at_emit <= gram_count >= 9'(LOOKAHEAD);
    gram_at_last_step <= gram_count == 9'(LAST_STEP);
    gram_at_last_feed <= gram_count == 9'(LAST_FEED);
    sub_at_first <= sub_count == 9'd0;
    sub_at_last <= sub_count == 9'(LAST_STEP);
  end

  // GRAM FEED DECISION
  logic         feed_ingested;
  logic         feed_trails_backward;
  logic         feed_drained;
  logic         feed_soft_written;
  logic         can_feed;
  logic [8:0]   feed_row_step;                // gram_count - LOOKAHEAD, kept as its own count
  logic [8:0]   soft_needed;
  logic [7:0]   feed_tone;
  logic [7:0]   feed_row_tone;
  window_info_t gram_info;

  assign gram_info = entry_info[gram_entry];
  assign feed_ingested = ~gram_at_live | ~ingest_open | (ingest_entry != gram_entry)
                       | ((tone_count > gram_count) & (column_count > gram_count));
  assign feed_drained = (gram_count != 9'd0) | (gram_outstanding == 4'd0);

  // The row that this feed emits overwrites the factor store word that the older window's
  // pass 2 backward sweep still has to read.
  assign feed_trails_backward = ~gram_at_emit | (sub_entry == gram_entry) | (sub_count > feed_row_step);

  // The flush feeds at the end of a pass 2 sweep wait for the whole window.
  assign soft_needed = gram_at_live ? gram_count : 9'(LAST_STEP);

  assign feed_soft_written = soft_count > soft_needed;

  logic [3:0] feed_pass1_held;
  logic       feed_pass2_held;

  always_ff @(posedge clk) begin
    feed_pass1_held <= {entry_valid[gram_entry], feed_ingested, feed_drained, feed_trails_backward};
    feed_pass2_held <= feed_soft_written;
  end

  assign can_feed = gram_pass ? feed_pass2_held : (feed_pass1_held == 4'b1111);

  // Every condition only ever turns true until the sequencer's own decision, so the conditions
  // are registered two cycles ahead of the slot phase that decides on them.
  logic can_feed_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_feed_held <= 1'b0;
    end else begin
      can_feed_held <= can_feed & slot_phase[SLOT-2];
    end
  end

  assign gram_decide = slot_phase[SLOT-1] & can_feed_held;
  assign feed_tone = gram_pass ? ~gram_count[7:0] : gram_count[7:0];
  assign feed_row_tone = gram_pass ? ~feed_row_step[7:0] : feed_row_step[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_entry <= 1'b0;
      gram_pass <= 1'b0;
      gram_count <= 9'd0;
      feed_row_step <= 9'(-LOOKAHEAD);
      columns_busy <= 2'b00;
    end else begin
      if (accept) begin
        columns_busy[accept_entry] <= 1'b1;
      end
      if (gram_decide) begin
        gram_count <= gram_count + 9'd1;
        feed_row_step <= feed_row_step + 9'd1;
        if (gram_pass & gram_at_last_step) begin
          columns_busy[gram_entry] <= 1'b0;
        end
        if (gram_at_last_feed) begin
          gram_count <= 9'd0;
          feed_row_step <= 9'(-LOOKAHEAD);
          gram_pass <= ~gram_pass;
          if (gram_pass) begin
            gram_entry <= ~gram_entry;
          end
        end
      end
    end
  end

  // GRAM FEED PIPELINE
  // Decided in the last cycle of a slot, read in the first, fed two cycles later with the read data.
  logic             gram_issue;
  logic             gram_issue_first;
  logic             gram_issue_live;
  logic             gram_issue_soft;
  logic [7:0]       gram_issue_tone;
  logic [7:0]       gram_issue_column;
  logic             gram_stage;
  logic [5:0]       gram_stage_flags;
  logic [TAG_W-1:0] gram_stage_tag;
  logic [5:0]       gram_issue_flags;
  logic [TAG_W-1:0] gram_issue_tag;
  logic [TAG_W-1:0] feed_tag_next;

  always_comb begin
    feed_tag_next = '0;
    feed_tag_next[7:0] = feed_row_tone;
    feed_tag_next[TAG_ENTRY] = gram_entry;
    feed_tag_next[TAG_PASS] = gram_pass;
    feed_tag_next[TAG_FINAL] = gram_at_last_feed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_issue <= 1'b0;
      gram_issue_first <= 1'b0;
      gram_issue_live <= 1'b0;
      gram_issue_soft <= 1'b0;
      gram_stage <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      gram_issue <= gram_decide;
      gram_issue_first <= gram_decide & gram_at_first;
      gram_issue_live <= gram_decide & gram_at_live;
      gram_issue_soft <= gram_decide & gram_at_live & gram_pass;
      gram_stage <= gram_issue;
      feed_valid <= gram_stage;
    end
  end

  // The issue and stage registers load every cycle and are used only behind their valid flop,
  // which keeps the decision off a wide enable.
  always_ff @(posedge clk) begin
    gram_issue_tone <= feed_tone;
    gram_issue_column <= gram_entry ? ~feed_tone : feed_tone;
    gram_issue_flags <= {gram_at_first, gram_pass, gram_pass, gram_at_live, gram_at_emit, gram_entry};
    gram_issue_tag <= feed_tag_next;
    gram_stage_flags <= gram_issue_flags;
    gram_stage_tag <= gram_issue_tag;
    feed_first <= gram_stage_flags[5];
    feed_pass <= gram_stage_flags[4];
    feed_down <= gram_stage_flags[3];
    feed_live <= gram_stage_flags[2];
    feed_emit <= gram_stage_flags[1];
    feed_tag <= gram_stage_tag;
    tone_select <= gram_stage_flags[0];
  end

  always_ff @(posedge clk) begin
    if (gram_issue_first) begin
      gram_noise <= gram_info.settings.noise;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_outstanding <= 4'd0;
    end else begin
      gram_outstanding <= gram_outstanding + 4'(gram_issue & gram_issue_flags[1]) - 4'(row_valid);
    end
  end

  // SUBSTITUTION DECISION
  window_info_t sub_info;
  logic [7:0]   sub_tone;
  logic         sub_delivered;
  logic         sub_window_end;
  logic         sub_at_end;
  logic         can_sub;
  logic         can_sub_held;

  assign sub_info = entry_info[sub_entry];
  assign sub_tone = sub_pass ? sub_count[7:0] : ~sub_count[7:0];

  // A pass 2 backward sweep ends on the last delivered tone, because no result after it is used.
  assign sub_at_end = sub_pass ? sub_window_end : sub_at_last;

  // DELIVERED RANGE
  always_ff @(posedge clk) begin
    sub_delivered <= sub_pass & (sub_tone >= sub_info.deliver_begin) & (sub_tone <= sub_info.deliver_end);
    sub_window_end <= sub_tone == sub_info.deliver_end;
  end

  // A pass 1 backward sweep starts only once the older window's results have left, because the
  // noise and soft settings change with it.
  assign can_sub = ((sub_count != 9'd0) | (factor_full & (sub_pass | (sub_outstanding == 5'd0))))
                 & (~sub_delivered | grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_sub_held <= 1'b0;
    end else begin
      can_sub_held <= can_sub & slot_phase[SUB_ISSUE_PHASE-2];
    end
  end

  assign sub_decide = slot_phase[SUB_ISSUE_PHASE-1] & can_sub_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_entry <= 1'b0;
      sub_pass <= 1'b0;
      sub_count <= 9'd0;
    end else if (sub_decide) begin
      sub_count <= sub_count + 9'd1;
      if (sub_at_end) begin
        sub_count <= 9'd0;
        sub_pass <= ~sub_pass;
        if (sub_pass) begin
          sub_entry <= ~sub_entry;
        end
      end
    end
  end

  // SUBSTITUTION FEED PIPELINE
  logic             sub_issue;
  logic             sub_issue_first;
  logic             sub_issue_first_pass1;
  logic             sub_issue_soft;
  logic [7:0]       sub_issue_tone;
  logic             sub_stage;
  logic [1:0]       sub_issue_flags;
  logic [1:0]       sub_stage_flags;
  logic [TAG_W-1:0] sub_issue_tag;
  logic [TAG_W-1:0] sub_stage_tag;
  logic [TAG_W-1:0] sub_tag_next;

  always_comb begin
    sub_tag_next = '0;
    sub_tag_next[7:0] = sub_tone;
    sub_tag_next[TAG_ENTRY] = sub_entry;
    sub_tag_next[TAG_PASS] = sub_pass;
    sub_tag_next[TAG_FINAL] = sub_at_end;
    sub_tag_next[TAG_DELIVER] = sub_delivered;
    sub_tag_next[TAG_SYMBOL_LAST] = sub_delivered & sub_window_end & sub_info.last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_issue <= 1'b0;
      sub_issue_first <= 1'b0;
      sub_issue_first_pass1 <= 1'b0;
      sub_issue_soft <= 1'b0;
      sub_stage <= 1'b0;
      substitution_valid <= 1'b0;
      emit_issue <= 1'b0;
      emit_issue_last <= 1'b0;
    end else begin
      sub_issue <= sub_decide;
      sub_issue_first <= sub_decide & sub_at_first;
      sub_issue_first_pass1 <= sub_decide & sub_at_first & ~sub_pass;
      sub_issue_soft <= sub_decide & sub_pass;
      sub_stage <= sub_issue;
      substitution_valid <= sub_stage;
      emit_issue <= sub_decide & sub_delivered;
      emit_issue_last <= sub_decide & sub_delivered & sub_window_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_outstanding <= 5'd0;
    end else begin
      sub_outstanding <= sub_outstanding + 5'(sub_issue) - 5'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    sub_issue_tone <= sub_tone;
    sub_issue_flags <= {sub_at_first, sub_pass};
    sub_issue_tag <= sub_tag_next;
    sub_stage_flags <= sub_issue_flags;
    sub_stage_tag <= sub_issue_tag;
    substitution_first <= sub_stage_flags[1];
    substitution_pass <= sub_stage_flags[0];
    substitution_tag <= sub_stage_tag;
  end

  always_ff @(posedge clk) begin
    if (sub_issue_first) begin
      substitution_noise <= sub_info.settings.noise;
    end
    if (sub_issue_first_pass1) begin
      soft_modulation <= sub_info.settings.modulation;
      soft_var_floor <= sub_info.settings.var_floor;
    end
  end

  // FACTOR STORE WRITE
  // A result arrives at any phase of the slot. It is written the cycle after, or one cycle
  // later from a second register when the substitution reads in that cycle.
  logic             factor_early_valid;
  logic             factor_late_valid;
  logic [TAG_W-1:0] factor_early_tag;
  logic [TAG_W-1:0] factor_late_tag;
  logic [127:0]     factor_early_word;
  logic [127:0]     factor_late_word;
  logic             factor_commit;
  logic             factor_commit_final;
  logic [3:0]       factor_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_early_valid <= 1'b0;
      factor_late_valid <= 1'b0;
    end else begin
      factor_early_valid <= store_valid;
      factor_late_valid <= factor_early_valid & sub_issue;
    end
  end

  always_ff @(posedge clk) begin
    factor_early_tag <= store_tag;
    factor_early_word <= 128'(store_word);
    factor_late_tag <= factor_early_tag;
    factor_late_word <= factor_early_word;
  end

  assign factor_commit = factor_late_valid | (factor_early_valid & ~sub_issue);
  assign factor_commit_final = factor_late_valid ? factor_late_tag[TAG_FINAL] : factor_early_tag[TAG_FINAL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_full <= 1'b0;
    end else if (factor_commit & factor_commit_final) begin
      factor_full <= 1'b1;
    end else if (sub_decide & sub_at_first) begin
      factor_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_outstanding <= 4'd0;
    end else begin
      factor_outstanding <= factor_outstanding + 4'(gram_issue & gram_issue_flags[1]) - 4'(store_valid);
    end
  end

  // SOFT STORE WRITE
  logic        soft_early_valid;
  logic        soft_late_valid;
  logic [7:0]  soft_early_addr;
  logic [7:0]  soft_late_addr;
  logic [31:0] soft_early_word;
  logic [31:0] soft_late_word;
  logic        soft_read;
  logic        soft_commit;
  logic [3:0]  soft_outstanding;

  assign soft_read = gram_issue_soft | sub_issue_soft;
  assign soft_in_valid = out_valid & ~out_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_early_valid <= 1'b0;
      soft_late_valid <= 1'b0;
    end else begin
      soft_early_valid <= soft_valid;
      soft_late_valid <= soft_early_valid & soft_read;
    end
  end

  always_ff @(posedge clk) begin
    soft_early_addr <= soft_addr;
    soft_early_word <= soft_word;
    soft_late_addr <= soft_early_addr;
    soft_late_word <= soft_early_word;
  end

  assign soft_commit = soft_late_valid | (soft_early_valid & ~soft_read);

  // The count follows the writes a cycle late, which only delays a pass 2 feed.
  logic soft_committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_committed <= 1'b0;
    end else begin
      soft_committed <= soft_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_count <= 9'd0;
    end else if (gram_decide & gram_pass & gram_at_last_feed) begin
      soft_count <= 9'd0;
    end else if (soft_committed) begin
      soft_count <= soft_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_outstanding <= 4'd0;
    end else begin
      soft_outstanding <= soft_outstanding + 4'(soft_in_valid) - 4'(soft_valid);
    end
  end

  // STORE PORTS
  logic tone_write_bank;

  assign tone_write_bank = ingest_entry;
  assign tone_bank_addr = gram_issue_live ? gram_issue_tone : tone_addr;
  assign tone_bank_ce[0] = (gram_issue_live & ~gram_issue_flags[0]) | (tone_take & ~tone_write_bank);
  assign tone_bank_ce[1] = (gram_issue_live & gram_issue_flags[0]) | (tone_take & tone_write_bank);
  assign tone_bank_we[0] = tone_take & ~tone_write_bank;
  assign tone_bank_we[1] = tone_take & tone_write_bank;

  assign column_store_ce = gram_issue_live | column_take;
  assign column_store_we = column_take;
  assign column_store_addr = gram_issue_live ? gram_issue_column : (ingest_entry ? ~column_addr : column_addr);

  assign factor_store_ce = sub_issue | factor_commit;
  assign factor_store_we = factor_commit;
  assign factor_store_addr = sub_issue ? sub_issue_tone
                           : (factor_late_valid ? factor_late_tag[7:0] : factor_early_tag[7:0]);
  assign factor_store_wdata = factor_late_valid ? factor_late_word : factor_early_word;

  assign soft_store_ce = soft_read | soft_commit;
  assign soft_store_we = soft_commit;
  assign soft_store_addr = gram_issue_soft ? gram_issue_tone
                         : (sub_issue_soft ? sub_issue_tone : (soft_late_valid ? soft_late_addr : soft_early_addr));
  assign soft_store_wdata = soft_late_valid ? soft_late_word : soft_early_word;

  // RESULTS TO THE EGRESS
  window_info_t out_info;

  assign out_info = entry_info[out_tag[TAG_ENTRY]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= out_valid & out_pass & out_tag[TAG_DELIVER];
    end
  end

  // The result register loads every cycle, because an enable on out_valid fans out to all of it.
  always_ff @(posedge clk) begin
    result_xe <= out_xe;
    result_rho <= out_rho;
    result_last <= out_tag[TAG_SYMBOL_LAST];
    result_symbol <= out_info.symbol;
    result_config <= {out_info.settings.llr_scale, out_info.settings.modulation};
  end

  // CLOCK GATE ENABLES
  // Each gate stays open for GATE_HOLD cycles after its unit's last work, so that no unit is
  // stopped while a result still moves inside it or a valid flop has yet to clear.
  logic [3:0] unit_work;
  logic [3:0] gate_hold [4];

  assign unit_work[0] = ~gram_at_first | (gram_outstanding != 4'd0) | gram_issue | gram_stage | feed_valid;
  assign unit_work[1] = factor_outstanding != 4'd0;
  assign unit_work[2] = sub_outstanding != 5'd0;
  assign unit_work[3] = (soft_outstanding != 4'd0) | soft_in_valid;

  for (genvar unit = 0; unit < 4; unit++) begin : g_gate_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate_hold[unit] <= 4'd0;
      end else if (unit_work[unit]) begin
        gate_hold[unit] <= 4'(GATE_HOLD);
      end else if (gate_hold[unit] != 4'd0) begin
        gate_hold[unit] <= gate_hold[unit] - 4'd1;
      end
    end
  end

  assign gram_enable = ~rst_n | unit_work[0] | (gate_hold[0] != 4'd0);
  assign factor_enable = ~rst_n | unit_work[1] | (gate_hold[1] != 4'd0);
  assign substitution_enable = ~rst_n | unit_work[2] | (gate_hold[2] != 4'd0);
  assign soft_enable = ~rst_n | unit_work[3] | (gate_hold[3] != 4'd0);

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (entry_valid != 2'b00) | ingest_open | result_valid
            | factor_early_valid | factor_late_valid | soft_early_valid | soft_late_valid
            | (sub_outstanding != 5'd0) | (factor_outstanding != 4'd0) | (soft_outstanding != 4'd0);
    end
  end

endmodule
