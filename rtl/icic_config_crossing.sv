// Configuration transfer from hclk to clk_core and status transfer back, both four-phase.
module icic_config_crossing
  import icic_pkg::*;
(
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  config_t     register_settings,
  input  logic        config_write,             // a configuration register takes a write this cycle
  output logic        config_busy,
  output logic        status_valid,
  output logic [4:0]  error_events,
  output logic [7:0]  symbols_added,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output config_t     settings,
  output logic        config_valid,
  input  logic [4:0]  core_errors,
  input  logic        symbol_done
);

  // Every synchronizer of a handshake line is left out of its domain's reset. It then always shows
  // the far side's true level, so a reset of one side can neither lose nor repeat a transfer.

  // CONFIGURATION, HCLK SIDE
  logic    config_pending;
  logic    config_request;
  logic    config_ack_synced;
  logic    fetch_synced;
  logic    config_start;
  config_t config_holding;
  logic    config_request_synced;
  logic    config_ack;
  logic    config_take;
  logic    fetch;

  icic_sync #(.WIDTH(2)) u_config_to_hclk (
    .clk(hclk),
    .rst_n(1'b1),
    .d({fetch, config_ack}),
    .q({fetch_synced, config_ack_synced})
  );

  assign config_start = (config_pending | fetch_synced) & ~config_request & ~config_ack_synced;
  assign config_busy = config_pending | config_request | config_ack_synced;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_pending <= config_write | (config_pending & ~config_start);
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_synced) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_holding <= register_settings;
    end
  end

  // CONFIGURATION, CORE SIDE
  icic_sync #(.WIDTH(1)) u_config_to_core (
    .clk(clk),
    .rst_n(1'b1),
    .d(config_request),
    .q(config_request_synced)
  );

  assign config_take = config_request_synced & ~config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_valid <= 1'b0;
      fetch <= 1'b1;
    end else begin
      config_ack <= config_request_synced;
      if (config_take) begin
        config_valid <= 1'b1;
        fetch <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      settings <= config_holding;
    end
  end

  // STATUS, CORE SIDE
  logic [4:0] errors_pending;
  logic [7:0] symbols_pending;
  logic       status_request;
  logic       status_ack_synced;
  logic       status_start;
  logic [4:0] errors_holding;
  logic [7:0] symbols_holding;
  logic       status_ack;
  logic       status_request_synced;

  icic_sync #(.WIDTH(1)) u_status_to_core (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_ack),
    .q(status_ack_synced)
  );

  assign status_start = ((errors_pending != '0) | (symbols_pending != '0)) & ~status_request & ~status_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_pending <= '0;
      symbols_pending <= '0;
      status_request <= 1'b0;
    end else begin
      if (status_start) begin
        errors_pending <= core_errors;
        symbols_pending <= 8'(symbol_done);
        status_request <= 1'b1;
      end else begin
        errors_pending <= errors_pending | core_errors;
        symbols_pending <= symbols_pending + 8'(symbol_done);
        if (status_ack_synced) begin
          status_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      errors_holding <= errors_pending;
      symbols_holding <= symbols_pending;
    end
  end

  // STATUS, HCLK SIDE
  // The acknowledge simply follows the request, also through hresetn, so a transfer that arrives
  // during an hclk reset is taken once and discarded by the registers.
  icic_sync #(.WIDTH(1)) u_status_to_hclk (
    .clk(hclk),
    .rst_n(1'b1),
    .d(status_request),
    .q(status_request_synced)
  );

  always_ff @(posedge hclk) begin
    status_ack <= status_request_synced;
  end

  assign status_valid = status_request_synced & ~status_ack;
  assign error_events = status_valid ? errors_holding : '0;
  assign symbols_added = status_valid ? symbols_holding : '0;

endmodule
