// LLR egress that takes the lanes' demapped results in window order and drives the east port.
module icic_llr_egress
  import icic_pkg::*;
#(
  parameter int RESULT_DEPTH = 10                       // results issued and not yet sent
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_async_n,
  input  logic                      scan_en,

  // LANES
  output logic [1:0]                grant,
  input  logic [1:0]                emit_issue,
  input  logic [1:0]                emit_issue_last,
  input  logic [1:0]                result_valid,
  input  logic [1:0][8*LLR_W-1:0]   result_llr,          // LLRs 2j, 2j + 1 held 6 - j cycles after result_valid
  input  logic [1:0]                result_last,         // these held 3 cycles
  input  logic [1:0][SYMBOL_W-1:0]  result_symbol,
  input  logic [1:0][7:0]           result_scale,
  output logic                      symbol_done,

  // EAST PORT
  output logic                      llr_valid,
  output logic [LLR_PER_BEAT*OUT_LLR_W-1:0] llr_data,
  output logic                      llr_last,
  output logic [SYMBOL_W-1:0]       llr_symbol,
  input  logic                      llr_ready
);

  localparam int HALF = LLR_PER_BEAT / 2;
  localparam int BEAT_W = LLR_PER_BEAT * OUT_LLR_W + 1 + SYMBOL_W;
  localparam int STORE_DEPTH = RESULT_DEPTH - 1;
  localparam int PORT_MAX = 31;

  function automatic int width_of(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int STORE_AW = width_of(STORE_DEPTH);
  localparam int COUNT_W = width_of(RESULT_DEPTH + 1);

  // GRANT
  // A lane may issue in any cycle that its grant is high. The grant moves to the other lane
  // the cycle after the last issue of a window and drops while RESULT_DEPTH results are
  // issued and their beats not yet taken at the port.
  logic                          owner;
  logic [COUNT_W-1:0]            pending;
  logic                          issue;
  logic                          issue_last;
  logic                          owner_next;
  logic [COUNT_W-1:0]            pending_next;
  logic                          beat_taken;

  assign issue = owner ? emit_issue[1] & grant[1] : emit_issue[0] & grant[0];
  assign issue_last = owner ? emit_issue_last[1] : emit_issue_last[0];
  assign owner_next = owner ^ (issue & issue_last);
  assign pending_next = pending + issue - beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
      pending <= '0;
      grant <= 2'b00;
    end else begin
      owner <= owner_next;
      pending <= pending_next;
      grant[0] <= !owner_next && pending_next < RESULT_DEPTH;
      grant[1] <= owner_next && pending_next < RESULT_DEPTH;
    end
  end

  // HALF SEQUENCE
  // A result takes two cycles, LLRs 4 to 7 and then 0 to 3, read from the lane's output, which
  // holds them for at least 3 and 5 cycles after result_valid, and the rest for 3. Results arrive in issue order and
  // at most one a slot from each lane, so one waits at most, for two cycles, while the other is
  // read, and every half is read in time.
  logic                          second_due;
  logic                          second_lane;
  logic                          wait_valid;
  logic                          wait_lane;
  logic                          arrive;
  logic                          arrive_lane;
  logic                          pick_valid;
  logic                          pick_lane;
  logic                          pick_second;
  logic                          wait_next;

  assign arrive = result_valid[0] | result_valid[1];
  assign arrive_lane = result_valid[1];

  always_comb begin
    if (second_due) begin
      pick_valid = 1'b1;
      pick_lane = second_lane;
      pick_second = 1'b1;
    end else if (wait_valid) begin
      pick_valid = 1'b1;
      pick_lane = wait_lane;
      pick_second = 1'b0;
    end else begin
      pick_valid = arrive;
      pick_lane = arrive_lane;
      pick_second = 1'b0;
    end
  end

  assign wait_next = (wait_valid & second_due) | (arrive & (second_due | wait_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      second_due <= pick_valid & ~pick_second;
      wait_valid <= wait_next;
    end
  end

  always_ff @(posedge clk) begin
    second_lane <= pick_lane;
    wait_lane <= wait_valid & second_due ? wait_lane : arrive_lane;
  end

  // SELECTED HALF
  // The picked half is registered here first, because the lanes' outputs come from far away.
  logic                          half_valid;
  logic                          half_second;
  logic signed [LLR_W-1:0]       half_llr [HALF];
  logic [7:0]                    half_scale;
  logic [SYMBOL_W:0]             half_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_second <= pick_second;
    half_scale <= result_scale[pick_lane];
    half_meta <= {result_symbol[pick_lane], result_last[pick_lane]};
    for (int k = 0; k < HALF; k++) begin
      half_llr[k] <= result_llr[pick_lane][((pick_second ? 0 : HALF) + k)*LLR_W +: LLR_W];
    end
  end

  // PORT SCALING
  // floor((llr * LLR_SCALE + 128) / 256), clamped to +-31, four LLRs a cycle. The upper half
  // waits a cycle in a plain register for the lower.
  logic signed [LLR_W+8:0]       scale_product [HALF];
  logic signed [LLR_W:0]         scale_rounded [HALF];
  logic [HALF*OUT_LLR_W-1:0]     scale_port;
  logic [HALF*OUT_LLR_W-1:0]     first_port;
  logic                          beat_valid;
  logic [BEAT_W-1:0]             beat;

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      scale_product[k] = half_llr[k] * $signed({1'b0, half_scale});
      scale_rounded[k] = (LLR_W+1)'((scale_product[k] + 128) >>> 8);
      if (scale_rounded[k] > PORT_MAX) begin
        scale_port[k*OUT_LLR_W +: OUT_LLR_W] = OUT_LLR_W'(PORT_MAX);
      end else if (scale_rounded[k] < -PORT_MAX) begin
        scale_port[k*OUT_LLR_W +: OUT_LLR_W] = OUT_LLR_W'(-PORT_MAX);
      end else begin
        scale_port[k*OUT_LLR_W +: OUT_LLR_W] = OUT_LLR_W'(scale_rounded[k]);
      end
    end
  end

  // The beat is registered whole before it fans out to the port and the store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= half_valid & half_second;
    end
  end

  always_ff @(posedge clk) begin
    first_port <= scale_port;
    beat <= {half_meta, first_port, scale_port};
  end

  // EAST SKID BUFFER
  // The port registers hold the oldest beat and the store the rest. llr_ready goes straight
  // into the load of the port registers, so a beat leaves in the cycle that it is taken.
  // Each store entry and the port registers load through their own clock gate.
  logic [STORE_DEPTH-1:0][BEAT_W-1:0] store_entry;  // packed: each entry has its own gated clock
  logic [STORE_AW-1:0]           store_write;
  logic [STORE_AW-1:0]           store_read;
  logic [COUNT_W-1:0]            store_count;
  logic                          port_load;
  logic                          from_store;
  logic                          bypass;
  logic                          to_store;
  logic                          valid_next;
  logic                          port_clk;
  logic [STORE_DEPTH-1:0]        entry_clk;

  assign beat_taken = llr_valid & llr_ready;
  assign port_load = !llr_valid | llr_ready;
  assign from_store = port_load && store_count != '0;
  assign bypass = port_load && store_count == '0 && beat_valid;
  assign to_store = beat_valid && !bypass;
  assign valid_next = (llr_valid && !llr_ready) || from_store || bypass;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      llr_valid <= 1'b0;
    end else if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= valid_next;
    end
  end

  icic_clock_gate u_port_gate (
    .clk(clk),
    .enable(from_store | bypass | ~rst_n),
    .test_enable(scan_en),
    .gclk(port_clk)
  );

  // llr_last is a control output, so it is reset; symbol and data are not
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      llr_last <= 1'b0;
    end else begin
      {llr_symbol, llr_last, llr_data} <= from_store ? store_entry[store_read] : beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (to_store) begin
        store_write <= store_write == STORE_AW'(STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
      end
      if (from_store) begin
        store_read <= store_read == STORE_AW'(STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
      end
      store_count <= store_count + to_store - from_store;
    end
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    icic_clock_gate u_entry_gate (
      .clk(clk),
      .enable((to_store && store_write == STORE_AW'(entry)) | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      store_entry[entry] <= beat;
    end
  end

  // SYMBOL COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= beat_taken & llr_last;
    end
  end

endmodule
