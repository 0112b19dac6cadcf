// Toggle handshake carrying the configuration to clk and the status back to pclk.
module sic_config_cdc (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,             // synchronized presetn
  input  logic [2:0]  apb_iterations,
  input  logic [4:0]  apb_damping,
  input  logic [15:0] apb_modulation,
  output logic        status_load,
  output logic        status_configured,
  output logic [15:0] status_records,
  output logic [1:0]  status_errors,
  output logic [7:0]  status_round_trip,
  // core side
  input  logic        clk,
  input  logic        core_rst_n,            // end of the reset pipe
  output logic        configured,
  output logic [2:0]  newest_iterations,
  output logic [4:0]  newest_damping,
  output logic [15:0] newest_modulation,
  input  logic [15:0] records_sent,
  input  logic [7:0]  round_trip,
  input  logic        header_error,          // one-cycle events
  input  logic        exchange_error
);

  // PCLK SIDE
  logic        request_toggle;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic [2:0]  snapshot_iterations;
  logic [4:0]  snapshot_damping;
  logic [15:0] snapshot_modulation;
  logic        snapshot_sent;
  logic        start_transfer;

  // core side, declared here for the crossing
  logic        acknowledge_toggle;
  logic        request_synced;
  logic        armed;
  logic [1:0]  settle;
  logic        load;
  logic        take;
  logic [1:0]  sticky_errors;
  logic [1:0]  error_events;

  sic_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  assign start_transfer = (acknowledge_synced == request_toggle);
  assign status_load    = (acknowledge_synced != acknowledge_seen);

  // snapshot_sent marks a snapshot that the registers sent out of reset. It clears on the
  // same edge as the request toggle, so a request edge made by presetn always carries it low.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
      snapshot_sent    <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      if (start_transfer) begin
        request_toggle <= !request_toggle;
        snapshot_sent  <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst_n && start_transfer) begin
      snapshot_iterations <= apb_iterations;
      snapshot_damping    <= apb_damping;
      snapshot_modulation <= apb_modulation;
    end
  end

  // CORE SIDE
  // The request synchronizer takes the piped reset, so it keeps showing the true request level
  // until the core logic itself enters reset and no reset-made edge can cause a load.
  sic_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // After a reset the synchronizer needs two cycles to show the request level. The core then
  // adopts that level without a load, because the pclk side may be changing the snapshot.
  // A load is acknowledged in any case, but configures the core only with a snapshot that
  // the registers sent out of reset.
  assign load = armed && (request_synced != acknowledge_toggle);
  assign take = load && snapshot_sent;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle             <= '0;
      armed              <= 1'b0;
      acknowledge_toggle <= 1'b0;
      configured         <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1]) begin
        armed              <= 1'b1;
        acknowledge_toggle <= request_synced;
      end
      if (take) begin
        configured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      newest_iterations <= snapshot_iterations;
      newest_damping    <= snapshot_damping;
      newest_modulation <= snapshot_modulation;
    end
  end

  // Sticky error events
  assign error_events = {exchange_error, header_error};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sticky_errors <= '0;
    end else if (load) begin
      sticky_errors <= '0;
    end else begin
      sticky_errors <= sticky_errors | error_events;
    end
  end

  // Status snapshot, read by pclk after the acknowledge edge. It clears with the core, since
  // the acknowledge that the core adopts after its reset also delivers it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_configured <= 1'b0;
      status_records    <= '0;
      status_errors     <= '0;
      status_round_trip <= '0;
    end else if (load) begin
      status_configured <= configured;
      status_records    <= records_sent;
      status_errors     <= sticky_errors | error_events;
      status_round_trip <= round_trip;
    end
  end

endmodule
