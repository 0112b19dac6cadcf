// Binds each priors batch to a configuration bank before its first beat reaches the hub.
module sic_top_binder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,          // from the priors pin slice
  output logic        beat_ready,
  output logic        hub_valid,           // toward the hub slice
  input  logic        hub_ready,
  input  logic        drained,             // pulse from the sequencer, one per batch
  input  logic [2:0]  newest_iterations,
  input  logic [4:0]  newest_damping,
  input  logic [15:0] newest_modulation,
  output logic        cfg_valid,
  output logic        cfg_bank,
  output logic [2:0]  cfg_iterations,
  output logic [4:0]  cfg_damping,
  output logic [15:0] cfg_modulation
);

  localparam logic [9:0] LAST_BEAT = 10'd863;   // 96 subcarriers of 9 beats

  logic [9:0] beat_count;
  logic [1:0] batch;
  logic [1:0] drained_batches;
  logic [1:0] batches_in_use;
  logic       bound;
  logic       pass;
  logic       bind_now;

  // Batch b may bind once batch b-2 has drained from bank b mod 2
  assign batches_in_use = batch - drained_batches;
  assign bind_now       = beat_valid && !bound && (beat_count == 10'd0) && (batches_in_use != 2'd2);
  assign pass           = bound || (beat_count != 10'd0);

  assign hub_valid  = beat_valid && pass;
  assign beat_ready = hub_ready && pass;

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count      <= '0;
      batch           <= '0;
      bound           <= 1'b0;
      drained_batches <= '0;
    end else begin
      if (drained) begin
        drained_batches <= drained_batches + 2'd1;
      end
      if (bind_now) begin
        bound <= 1'b1;
      end
      if (hub_valid && hub_ready) begin
        if (beat_count == LAST_BEAT) begin
          beat_count <= '0;
          batch      <= batch + 2'd1;
          bound      <= 1'b0;
        end else begin
          beat_count <= beat_count + 10'd1;
        end
      end
    end
  end

  // BANK WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= bind_now;
    end
  end

  always_ff @(posedge clk) begin
    if (bind_now) begin
      cfg_bank       <= batch[0];
      cfg_iterations <= newest_iterations;
      cfg_damping    <= newest_damping;
      cfg_modulation <= newest_modulation;
    end
  end

endmodule
