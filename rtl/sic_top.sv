// citadel-sic top level: ingress, sequencer, egress, registers and exchange stations.
module sic_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         prior_valid,
  output logic         prior_ready,
  input  logic [63:0]  prior_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [63:0]  llr_data,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESETS
  logic core_sync_rst_n;
  logic apb_rst_n;
  logic reset_pipe;
  logic core_rst_n;       // to the top core logic
  logic [4:0] partition_rst_n;  // u_cluster0 to u_cluster3, u_hub
  logic ports_enabled;
  logic ports_open;
  logic east_ports_open;  // ports_open beside the east edge
  logic configured;

  sic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_rst_n)
  );

  sic_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // The pipe asserts from the reset pin together with the synchronizer and
  // releases two cycles after it. Cleared from the synchronizer's output, it
  // kept a released state from a random start in simulation whenever that
  // output already started low, and the partitions ran a cycle on garbage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pipe <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      reset_pipe <= core_sync_rst_n;
      core_rst_n <= reset_pipe;
    end
  end

  // Each partition takes the core reset from a stage of its own beside its
  // rst_n pin, as the clock trunk has a tap for each. From the one core_rst_n
  // register the reset reached u_cluster2 through 513 ps of top-level
  // buffering (flat timing, run route10). The stages are modules of their own,
  // so that synthesis keeps all five.
  for (genvar p = 0; p < 5; p++) begin : g_partition_reset
    sic_reset_stage u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .release_n (reset_pipe),
      .rst_out_n (partition_rst_n[p])
    );
  end

  // Stream ports close through the synchronizer's asynchronous reset, in the cycle rst_n asserts
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ports_enabled <= 1'b0;
    end else if (configured) begin
      ports_enabled <= 1'b1;
    end
  end

  assign ports_open = core_sync_rst_n && ports_enabled;

  // The east ports take a registered copy, which is placed beside the east
  // edge, so they open one cycle after in_ready. It clears from the
  // synchronizer's output, which asserts together with rst_n.
  always_ff @(posedge clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      east_ports_open <= 1'b0;
    end else begin
      east_ports_open <= ports_open;
    end
  end

  // INGRESS
  logic         in_slice_ready;
  logic         ingress_valid;
  logic         ingress_ready;
  logic [127:0] ingress_data;
  logic         wr0_valid;
  logic [1:0]   wr0_sel;
  logic [7:0]   wr0_addr;
  logic [127:0] wr0_data;
  logic         wr1_valid;
  logic [1:0]   wr1_sel;
  logic [7:0]   wr1_addr;
  logic [127:0] wr1_data;
  logic [1:0]   east_valid;
  logic [1:0]   east_sel;
  logic [7:0]   east_addr;
  logic [127:0] east_data;
  logic [1:0]   wr_east_valid;
  logic [1:0]   wr_east_sel;
  logic [7:0]   wr_east_addr;
  logic [127:0] wr_east_data;
  logic         gram_release;
  logic         mf_release;
  logic         gram_loaded;
  logic [7:0]   mf_count;
  logic         header_error;

  assign in_ready = in_slice_ready && ports_open;

  sic_skid_slice #(.WIDTH(128)) u_in_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (in_valid && ports_open),
    .in_ready  (in_slice_ready),
    .in_data   (in_data),
    .out_valid (ingress_valid),
    .out_ready (ingress_ready),
    .out_data  (ingress_data)
  );

  sic_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (ingress_valid),
    .in_ready     (ingress_ready),
    .in_data      (ingress_data),
    .wr0_valid    (wr0_valid),
    .wr0_sel      (wr0_sel),
    .wr0_addr     (wr0_addr),
    .wr0_data     (wr0_data),
    .wr1_valid    (wr1_valid),
    .wr1_sel      (wr1_sel),
    .wr1_addr     (wr1_addr),
    .wr1_data     (wr1_data),
    .east_valid   (east_valid),
    .east_sel     (east_sel),
    .east_addr    (east_addr),
    .east_data    (east_data),
    .gram_release (gram_release),
    .mf_release   (mf_release),
    .gram_loaded  (gram_loaded),
    .mf_count     (mf_count),
    .header_error (header_error)
  );

  sic_station #(.WIDTH(138), .VALID_WIDTH(2)) u_wr_east_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (east_valid),
    .in_data   ({east_sel, east_addr, east_data}),
    .out_valid (wr_east_valid),
    .out_data  ({wr_east_sel, wr_east_addr, wr_east_data})
  );

  // REGISTERS AND CROSSING
  logic [2:0]  apb_iterations;
  logic [4:0]  apb_damping;
  logic [15:0] apb_modulation;
  logic        status_load;
  logic        status_configured;
  logic [15:0] status_records;
  logic [1:0]  status_errors;
  logic [7:0]  status_round_trip;
  logic [2:0]  newest_iterations;
  logic [4:0]  newest_damping;
  logic [15:0] newest_modulation;
  logic [15:0] records_sent;
  logic [7:0]  round_trip;
  logic        exchange_error;

  sic_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .iterations        (apb_iterations),
    .damping           (apb_damping),
    .modulation        (apb_modulation),
    .status_load       (status_load),
    .status_configured (status_configured),
    .status_records    (status_records),
    .status_errors     (status_errors),
    .status_round_trip (status_round_trip)
  );

  sic_config_cdc u_config_cdc (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_iterations    (apb_iterations),
    .apb_damping       (apb_damping),
    .apb_modulation    (apb_modulation),
    .status_load       (status_load),
    .status_configured (status_configured),
    .status_records    (status_records),
    .status_errors     (status_errors),
    .status_round_trip (status_round_trip),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .configured        (configured),
    .newest_iterations (newest_iterations),
    .newest_damping    (newest_damping),
    .newest_modulation (newest_modulation),
    .records_sent      (records_sent),
    .round_trip        (round_trip),
    .header_error      (header_error),
    .exchange_error    (exchange_error)
  );

  // PRIORS AND CONFIGURATION BINDING
  logic        prior_slice_ready;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        bound_valid;
  logic        bound_ready;
  logic        hub_prior_valid;
  logic        hub_prior_ready;
  logic [63:0] hub_prior_data;
  logic        drained;
  logic        bind_valid;
  logic        bind_bank;
  logic [2:0]  bind_iterations;
  logic [4:0]  bind_damping;
  logic [15:0] bind_modulation;

  assign prior_ready = prior_slice_ready && east_ports_open;

  sic_skid_slice #(.WIDTH(64)) u_prior_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (prior_valid && east_ports_open),
    .in_ready  (prior_slice_ready),
    .in_data   (prior_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  sic_top_binder u_binder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .hub_valid         (bound_valid),
    .hub_ready         (bound_ready),
    .drained           (drained),
    .newest_iterations (newest_iterations),
    .newest_damping    (newest_damping),
    .newest_modulation (newest_modulation),
    .cfg_valid         (bind_valid),
    .cfg_bank          (bind_bank),
    .cfg_iterations    (bind_iterations),
    .cfg_damping       (bind_damping),
    .cfg_modulation    (bind_modulation)
  );

  // Second slice beside the hub, so the binding gate does not sit on the cross-die wire
  sic_skid_slice #(.WIDTH(64)) u_prior_hub_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (bound_valid),
    .in_ready  (bound_ready),
    .in_data   (beat_data),
    .out_valid (hub_prior_valid),
    .out_ready (hub_prior_ready),
    .out_data  (hub_prior_data)
  );

  // SEQUENCER
  logic       seq_valid;
  logic       seq_run;
  logic [1:0] seq_pos;
  logic [6:0] seq_sc;
  logic [2:0] seq_rb;
  logic       seq_bank;
  logic       seq_inv_run;
  logic       seq_inv_bank;
  logic [2:0] seq_inv_rb;
  logic [1:0] seq_hub_pos;
  logic       seq_last;
  logic       seq_next_first;
  logic [6:0] seq_next_sc;
  logic       exchange_expected;
  logic       credit_return;
  logic [7:0] prior_count;
  logic [7:0] hub_prior_count;
  logic       hub_exch_err;

  sic_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .gram_loaded       (gram_loaded),
    .mf_count          (mf_count),
    .prior_count       (prior_count),
    .credit_return     (credit_return),
    .bind_valid        (bind_valid),
    .bind_bank         (bind_bank),
    .bind_iterations   (bind_iterations),
    .cmd_valid         (seq_valid),
    .cmd_run           (seq_run),
    .cmd_pos           (seq_pos),
    .cmd_sc            (seq_sc),
    .cmd_rb            (seq_rb),
    .cmd_bank          (seq_bank),
    .cmd_inv_run       (seq_inv_run),
    .cmd_inv_bank      (seq_inv_bank),
    .cmd_inv_rb        (seq_inv_rb),
    .hub_pos           (seq_hub_pos),
    .cmd_last          (seq_last),
    .cmd_next_first    (seq_next_first),
    .cmd_next_sc       (seq_next_sc),
    .gram_release      (gram_release),
    .mf_release        (mf_release),
    .drained           (drained),
    .exchange_expected (exchange_expected)
  );

  // Hub status is registered beside the hub before it crosses to the sequencer
  sic_station #(.WIDTH(8)) u_stat_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (hub_exch_err),
    .in_data   (hub_prior_count),
    .out_valid (exchange_error),
    .out_data  (prior_count)
  );

  // EGRESS
  logic         eg_valid;
  logic [575:0] eg_data;
  logic         egress_valid;
  logic         egress_ready;
  logic [63:0]  egress_data;
  logic         egress_last;
  logic         llr_slice_valid;
  logic         llr_last;
  logic         record_taken;
  logic         record_taken_east;  // record_taken beside the LLR port
  logic         record_sent;

  sic_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .out_valid     (egress_valid),
    .out_ready     (egress_ready),
    .out_data      (egress_data),
    .out_last      (egress_last),
    .credit_return (credit_return),
    .record_sent   (record_sent),
    .records_sent  (records_sent)
  );

  sic_skid_slice #(.WIDTH(65)) u_llr_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (egress_valid),
    .in_ready  (egress_ready),
    .in_data   ({egress_last, egress_data}),
    .out_valid (llr_slice_valid),
    .out_ready (llr_ready && east_ports_open),
    .out_data  ({llr_last, llr_data})
  );

  assign llr_valid   = llr_slice_valid && east_ports_open;
  assign record_taken = llr_valid && llr_ready && llr_last;

  // The record count takes the last-beat handshake two cycles late. The
  // first register stands beside the LLR port, so that llr_ready reaches only
  // the slice there (straight into the counter it missed by 283 ps in run
  // route2). The second stands beside the counter in the egress, so that the
  // wire across u_cluster3 does not meet the counter's carry chain (43 ps
  // short after the tree with one register, run route9).
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_taken_east <= 1'b0;
      record_sent       <= 1'b0;
    end else begin
      record_taken_east <= record_taken;
      record_sent       <= record_taken_east;
    end
  end

  // PARTITION COMMAND AND CONFIGURATION STATIONS
  logic [3:0]   cluster_cmd_valid;
  logic [18:0]  cluster_cmd [4];
  logic [3:0]   cluster_cfg_valid;
  logic [4:0]   cluster_cfg [4];
  logic         hub_cmd_valid;
  logic [19:0]  hub_cmd;
  logic         hub_cfg_valid;
  logic [21:0]  hub_cfg;

  for (genvar c = 0; c < 4; c++) begin : g_cluster_stations
    sic_station #(.WIDTH(19)) u_cmd_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (seq_valid),
      .in_data   ({seq_run, seq_pos, seq_sc, seq_rb, seq_bank, seq_inv_run, seq_inv_bank, seq_inv_rb}),
      .out_valid (cluster_cmd_valid[c]),
      .out_data  (cluster_cmd[c])
    );

    sic_station #(.WIDTH(5)) u_cfg_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (bind_valid),
      .in_data   ({bind_bank, bind_modulation[4*c +: 4]}),
      .out_valid (cluster_cfg_valid[c]),
      .out_data  (cluster_cfg[c])
    );
  end

  sic_station #(.WIDTH(20)) u_hub_cmd_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (seq_valid),
    .in_data   ({seq_run, seq_hub_pos, seq_sc, seq_bank, seq_last, seq_next_first, seq_next_sc}),
    .out_valid (hub_cmd_valid),
    .out_data  (hub_cmd)
  );

  sic_station #(.WIDTH(22)) u_hub_cfg_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (bind_valid),
    .in_data   ({bind_bank, bind_modulation, bind_damping}),
    .out_valid (hub_cfg_valid),
    .out_data  (hub_cfg)
  );

  // EXCHANGE STATIONS
  logic [3:0]   cluster_up_valid;
  logic [143:0] cluster_up_data [4];
  logic [3:0]   hub_up_valid;
  logic [143:0] hub_up_data [4];
  logic [3:0]   hub_dn_valid;
  logic [1:0]   hub_dn_pos [4];
  logic [335:0] hub_dn_data [4];
  logic [3:0]   cluster_dn_valid;
  logic [1:0]   cluster_dn_pos [4];
  logic [335:0] cluster_dn_data [4];

  for (genvar c = 0; c < 4; c++) begin : g_exchange_stations
    sic_station #(.WIDTH(144)) u_up_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (cluster_up_valid[c]),
      .in_data   (cluster_up_data[c]),
      .out_valid (hub_up_valid[c]),
      .out_data  (hub_up_data[c])
    );

    sic_station #(.WIDTH(338)) u_dn_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (hub_dn_valid[c]),
      .in_data   ({hub_dn_pos[c], hub_dn_data[c]}),
      .out_valid (cluster_dn_valid[c]),
      .out_data  ({cluster_dn_pos[c], cluster_dn_data[c]})
    );
  end

  sic_rt_monitor u_rt_monitor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .exchange_expected (exchange_expected),
    .up_valid          (cluster_up_valid[0]),
    .dn_valid          (cluster_dn_valid[3:1]),
    .round_trip        (round_trip)
  );

  // CLUSTERS
  logic         cluster_wr_valid [4];
  logic [1:0]   cluster_wr_sel [4];
  logic [7:0]   cluster_wr_addr [4];
  logic [127:0] cluster_wr_data [4];

  assign cluster_wr_valid[0] = wr0_valid;
  assign cluster_wr_sel[0]   = wr0_sel;
  assign cluster_wr_addr[0]  = wr0_addr;
  assign cluster_wr_data[0]  = wr0_data;
  assign cluster_wr_valid[1] = wr1_valid;
  assign cluster_wr_sel[1]   = wr1_sel;
  assign cluster_wr_addr[1]  = wr1_addr;
  assign cluster_wr_data[1]  = wr1_data;

  // East clusters share one bus and take their own valid
  assign cluster_wr_valid[2] = wr_east_valid[0];
  assign cluster_wr_sel[2]   = wr_east_sel;
  assign cluster_wr_addr[2]  = wr_east_addr;
  assign cluster_wr_data[2]  = wr_east_data;
  assign cluster_wr_valid[3] = wr_east_valid[1];
  assign cluster_wr_sel[3]   = wr_east_sel;
  assign cluster_wr_addr[3]  = wr_east_addr;
  assign cluster_wr_data[3]  = wr_east_data;

  sic_cluster u_cluster0 (
    .clk          (clk),
    .rst_n        (partition_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .cmd_valid    (cluster_cmd_valid[0]),
    .cmd_run      (cluster_cmd[0][18]),
    .cmd_pos      (cluster_cmd[0][17:16]),
    .cmd_sc       (cluster_cmd[0][15:9]),
    .cmd_rb       (cluster_cmd[0][8:6]),
    .cmd_bank     (cluster_cmd[0][5]),
    .cmd_inv_run  (cluster_cmd[0][4]),
    .cmd_inv_bank (cluster_cmd[0][3]),
    .cmd_inv_rb   (cluster_cmd[0][2:0]),
    .wr_valid     (cluster_wr_valid[0]),
    .wr_sel       (cluster_wr_sel[0]),
    .wr_addr      (cluster_wr_addr[0]),
    .wr_data      (cluster_wr_data[0]),
    .dn_valid     (cluster_dn_valid[0]),
    .dn_pos       (cluster_dn_pos[0]),
    .dn_data      (cluster_dn_data[0]),
    .up_valid     (cluster_up_valid[0]),
    .up_data      (cluster_up_data[0]),
    .cfg_valid    (cluster_cfg_valid[0]),
    .cfg_bank     (cluster_cfg[0][4]),
    .cfg_mod      (cluster_cfg[0][3:0])
  );

  sic_cluster u_cluster1 (
    .clk          (clk),
    .rst_n        (partition_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .cmd_valid    (cluster_cmd_valid[1]),
    .cmd_run      (cluster_cmd[1][18]),
    .cmd_pos      (cluster_cmd[1][17:16]),
    .cmd_sc       (cluster_cmd[1][15:9]),
    .cmd_rb       (cluster_cmd[1][8:6]),
    .cmd_bank     (cluster_cmd[1][5]),
    .cmd_inv_run  (cluster_cmd[1][4]),
    .cmd_inv_bank (cluster_cmd[1][3]),
    .cmd_inv_rb   (cluster_cmd[1][2:0]),
    .wr_valid     (cluster_wr_valid[1]),
    .wr_sel       (cluster_wr_sel[1]),
    .wr_addr      (cluster_wr_addr[1]),
    .wr_data      (cluster_wr_data[1]),
    .dn_valid     (cluster_dn_valid[1]),
    .dn_pos       (cluster_dn_pos[1]),
    .dn_data      (cluster_dn_data[1]),
    .up_valid     (cluster_up_valid[1]),
    .up_data      (cluster_up_data[1]),
    .cfg_valid    (cluster_cfg_valid[1]),
    .cfg_bank     (cluster_cfg[1][4]),
    .cfg_mod      (cluster_cfg[1][3:0])
  );

  sic_cluster u_cluster2 (
    .clk          (clk),
    .rst_n        (partition_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .cmd_valid    (cluster_cmd_valid[2]),
    .cmd_run      (cluster_cmd[2][18]),
    .cmd_pos      (cluster_cmd[2][17:16]),
    .cmd_sc       (cluster_cmd[2][15:9]),
    .cmd_rb       (cluster_cmd[2][8:6]),
    .cmd_bank     (cluster_cmd[2][5]),
    .cmd_inv_run  (cluster_cmd[2][4]),
    .cmd_inv_bank (cluster_cmd[2][3]),
    .cmd_inv_rb   (cluster_cmd[2][2:0]),
    .wr_valid     (cluster_wr_valid[2]),
    .wr_sel       (cluster_wr_sel[2]),
    .wr_addr      (cluster_wr_addr[2]),
    .wr_data      (cluster_wr_data[2]),
    .dn_valid     (cluster_dn_valid[2]),
    .dn_pos       (cluster_dn_pos[2]),
    .dn_data      (cluster_dn_data[2]),
    .up_valid     (cluster_up_valid[2]),
    .up_data      (cluster_up_data[2]),
    .cfg_valid    (cluster_cfg_valid[2]),
    .cfg_bank     (cluster_cfg[2][4]),
    .cfg_mod      (cluster_cfg[2][3:0])
  );

  sic_cluster u_cluster3 (
    .clk          (clk),
    .rst_n        (partition_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .cmd_valid    (cluster_cmd_valid[3]),
    .cmd_run      (cluster_cmd[3][18]),
    .cmd_pos      (cluster_cmd[3][17:16]),
    .cmd_sc       (cluster_cmd[3][15:9]),
    .cmd_rb       (cluster_cmd[3][8:6]),
    .cmd_bank     (cluster_cmd[3][5]),
    .cmd_inv_run  (cluster_cmd[3][4]),
    .cmd_inv_bank (cluster_cmd[3][3]),
    .cmd_inv_rb   (cluster_cmd[3][2:0]),
    .wr_valid     (cluster_wr_valid[3]),
    .wr_sel       (cluster_wr_sel[3]),
    .wr_addr      (cluster_wr_addr[3]),
    .wr_data      (cluster_wr_data[3]),
    .dn_valid     (cluster_dn_valid[3]),
    .dn_pos       (cluster_dn_pos[3]),
    .dn_data      (cluster_dn_data[3]),
    .up_valid     (cluster_up_valid[3]),
    .up_data      (cluster_up_data[3]),
    .cfg_valid    (cluster_cfg_valid[3]),
    .cfg_bank     (cluster_cfg[3][4]),
    .cfg_mod      (cluster_cfg[3][3:0])
  );

  // HUB
  sic_hub u_hub (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .cmd_valid        (hub_cmd_valid),
    .cmd_run          (hub_cmd[19]),
    .cmd_pos          (hub_cmd[18:17]),
    .cmd_sc           (hub_cmd[16:10]),
    .cmd_bank         (hub_cmd[9]),
    .cmd_last         (hub_cmd[8]),
    .cmd_next_first   (hub_cmd[7]),
    .cmd_next_sc      (hub_cmd[6:0]),
    .up0_valid        (hub_up_valid[0]),
    .up0_data         (hub_up_data[0]),
    .up1_valid        (hub_up_valid[1]),
    .up1_data         (hub_up_data[1]),
    .up2_valid        (hub_up_valid[2]),
    .up2_data         (hub_up_data[2]),
    .up3_valid        (hub_up_valid[3]),
    .up3_data         (hub_up_data[3]),
    .dn0_valid        (hub_dn_valid[0]),
    .dn0_pos          (hub_dn_pos[0]),
    .dn0_data         (hub_dn_data[0]),
    .dn1_valid        (hub_dn_valid[1]),
    .dn1_pos          (hub_dn_pos[1]),
    .dn1_data         (hub_dn_data[1]),
    .dn2_valid        (hub_dn_valid[2]),
    .dn2_pos          (hub_dn_pos[2]),
    .dn2_data         (hub_dn_data[2]),
    .dn3_valid        (hub_dn_valid[3]),
    .dn3_pos          (hub_dn_pos[3]),
    .dn3_data         (hub_dn_data[3]),
    .prior_valid      (hub_prior_valid),
    .prior_ready      (hub_prior_ready),
    .prior_data       (hub_prior_data),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .stat_prior_count (hub_prior_count),
    .stat_exch_err    (hub_exch_err),
    .cfg_valid        (hub_cfg_valid),
    .cfg_bank         (hub_cfg[21]),
    .cfg_mod          (hub_cfg[20:5]),
    .cfg_beta         (hub_cfg[4:0])
  );

  // The top chains are stitched by the flow
  assign scan_out[3:0] = '0;

endmodule
