// Cluster partition: cancellation, block inverse and demapping for four layers.
module sic_cluster (
  input  logic         clk,
  input  logic         rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         cmd_valid,
  input  logic         cmd_run,
  input  logic [1:0]   cmd_pos,
  input  logic [6:0]   cmd_sc,
  input  logic [2:0]   cmd_rb,
  input  logic         cmd_bank,
  input  logic         cmd_inv_run,
  input  logic         cmd_inv_bank,
  input  logic [2:0]   cmd_inv_rb,

  input  logic         wr_valid,
  input  logic [1:0]   wr_sel,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         dn_valid,
  input  logic [1:0]   dn_pos,
  input  logic [335:0] dn_data,

  output logic         up_valid,
  output logic [143:0] up_data,

  input  logic         cfg_valid,
  input  logic         cfg_bank,
  input  logic [3:0]   cfg_mod
);

  localparam int LANES = 4;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // CONFIGURATION BANKS
  logic [3:0] modulation_bank [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modulation_bank[0] <= '0;
      modulation_bank[1] <= '0;
    end else if (cfg_valid) begin
      modulation_bank[cfg_bank] <= cfg_mod;
    end
  end

  // SLOT STATE
  // The slot registers are the partition's input register for cmd_, so
  // column 0 is read in the cycle after cmd_valid. The column counter runs
  // freely, and a slot that is not followed by a new command after 16 cycles
  // stops reading.
  logic       slot_run;
  logic       slot_inv_run;
  logic [1:0] slot_pos;
  logic [6:0] slot_sc;
  logic [2:0] slot_rb;
  logic       slot_bank;
  logic       slot_inv_bank;
  logic [2:0] slot_inv_rb;
  logic [3:0] read_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_run     <= 1'b0;
      slot_inv_run <= 1'b0;
      read_col     <= 4'd0;
    end else if (cmd_valid) begin
      slot_run     <= cmd_run;
      slot_inv_run <= cmd_inv_run;
      read_col     <= 4'd0;
    end else begin
      read_col <= read_col + 4'd1;
      if (read_col == 4'd15) begin
        slot_run     <= 1'b0;
        slot_inv_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      slot_pos      <= cmd_pos;
      slot_sc       <= cmd_sc;
      slot_rb       <= cmd_rb;
      slot_bank     <= cmd_bank;
      slot_inv_bank <= cmd_inv_bank;
      slot_inv_rb   <= cmd_inv_rb;
    end
  end

  // The inverse of a slot runs in the next slot, so the sequencer must
  // flag exactly the slots that follow one that ran.
  logic previous_run;

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_run <= 1'b0;
    else if (cmd_valid)
      previous_run <= cmd_run;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_valid || (cmd_inv_run == previous_run));

  // READ REQUESTS
  logic       read_inverse;
  logic       gram_read;
  logic       gram_bank;
  logic [7:0] gram_read_addr;
  logic       mf_read;
  logic [7:0] mf_read_addr;
  logic [2:0] read_request;

  assign read_inverse   = read_col >= 4'd12;
  assign gram_read      = read_inverse ? slot_inv_run : slot_run;
  assign gram_bank      = read_inverse ? slot_inv_bank : slot_bank;
  assign gram_read_addr = {1'b0, read_inverse ? slot_inv_rb : slot_rb, read_col};

  // The matched-filter word is read in column 1, not 0, so that the next
  // slot's word replaces it only after column 11 has formed the residual.
  assign mf_read        = slot_run && (read_col == 4'd1);
  assign mf_read_addr   = {slot_bank, slot_sc};
  assign read_request   = {mf_read, gram_read && gram_bank, gram_read && !gram_bank};

  // SRAMS
  logic [2:0]   sram_ce;
  logic [2:0]   sram_we;
  logic [7:0]   sram_addr [3];
  logic [127:0] sram_wdata;
  logic [127:0] gram_rdata [2];
  logic [127:0] mf_rdata;

  sic_cluster_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_sel         (wr_sel),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .read_request   (read_request),
    .gram_read_addr (gram_read_addr),
    .mf_read_addr   (mf_read_addr),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata)
  );

  sic_sram u_gram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (gram_rdata[0])
  );

  sic_sram u_gram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (gram_rdata[1])
  );

  sic_sram u_mf (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata),
    .rdata (mf_rdata)
  );

  // COLUMN PIPELINE
  // B: SRAM data out, C: capture and operand, D: lane registers, E: half
  // products, F: products, G: terms, H: accumulators.
  localparam int STAGES = 7;

  logic [STAGES-1:0] stage_valid;   // bit 0 is stage B
  logic [3:0]        stage_col  [STAGES];
  logic              stage_bank [STAGES];
  logic              mf_stage_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      mf_stage_b  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], gram_read};
      mf_stage_b  <= mf_read;
    end
  end

  always_ff @(posedge clk) begin
    stage_col[0]  <= read_col;
    stage_bank[0] <= gram_bank;
    for (int s = 1; s < STAGES; s++) begin
      stage_col[s]  <= stage_col[s-1];
      stage_bank[s] <= stage_bank[s-1];
    end
  end

  logic       stage_b_valid;
  logic [3:0] stage_b_col;
  logic       stage_d_valid;
  logic [3:0] stage_d_col;
  logic       stage_e_valid;
  logic [3:0] stage_e_col;
  logic       stage_g_valid;
  logic [3:0] stage_g_col;
  logic       stage_h_valid;
  logic [3:0] stage_h_col;

  assign stage_b_valid = stage_valid[0];
  assign stage_b_col   = stage_col[0];
  assign stage_d_valid = stage_valid[2];
  assign stage_d_col   = stage_col[2];
  assign stage_e_valid = stage_valid[3];
  assign stage_e_col   = stage_col[3];
  assign stage_g_valid = stage_valid[5];
  assign stage_g_col   = stage_col[5];
  assign stage_h_valid = stage_valid[6];
  assign stage_h_col   = stage_col[6];

  // CAPTURE AT THE SRAM PINS
  // The Gram word goes into one register beside the SRAMs before it fans
  // out to the lanes, because the 218 ps access leaves no room for the
  // spread to four lanes in the same cycle.
  logic [127:0] gram_word;
  logic [127:0] mf_word;

  always_ff @(posedge clk) begin
    if (stage_b_valid)
      gram_word <= gram_rdata[stage_bank[0]];
  end

  always_ff @(posedge clk) begin
    if (mf_stage_b)
      mf_word <= mf_rdata;
  end

  // OPERAND SELECT
  // Estimate j of the slot's entry is read in stage B of column j, two
  // cycles after the command, and goes straight into the operand register.
  logic [27:0]        estimate;
  logic signed [15:0] residual_re [LANES];
  logic signed [15:0] residual_im [LANES];
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic [7:0]         operand_var;
  logic signed [16:0] operand_sum;
  logic signed [16:0] operand_diff;

  sic_cluster_estimates u_estimates (
    .clk           (clk),
    .dn_valid      (dn_valid),
    .dn_pos        (dn_pos),
    .dn_data       (dn_data),
    .read_pos      (slot_pos),
    .read_layer    (stage_b_col),
    .read_estimate (estimate)
  );

  always_ff @(posedge clk) begin
    if (stage_b_valid) begin
      if (stage_b_col < 4'd12) begin
        operand_re  <= 16'(signed'(estimate[27:18]));
        operand_im  <= 16'(signed'(estimate[17:8]));
        operand_var <= estimate[7:0];
      end else begin
        operand_re  <= residual_re[stage_b_col[1:0]];
        operand_im  <= residual_im[stage_b_col[1:0]];
        operand_var <= 8'd0;
      end
    end
  end

  assign operand_sum  = 17'(operand_re) + 17'(operand_im);
  assign operand_diff = 17'(operand_im) - 17'(operand_re);

  // LANES
  logic [47:0] symbol_re;
  logic [47:0] symbol_im;
  logic [31:0] llr_scale;

  for (genvar row = 0; row < LANES; row++) begin : g_lane
    sic_mac_lane #(
      .ROW (row)
    ) u_lane (
      .clk           (clk),
      .coef_field    (gram_word[32*row +: 32]),
      .operand_re    (operand_re),
      .operand_sum   (operand_sum),
      .operand_diff  (operand_diff),
      .operand_var   (operand_var),
      .stage_d_valid (stage_d_valid),
      .stage_d_col   (stage_d_col),
      .stage_e_valid (stage_e_valid),
      .stage_e_col   (stage_e_col),
      .stage_g_valid (stage_g_valid),
      .stage_g_col   (stage_g_col),
      .stage_h_valid (stage_h_valid),
      .stage_h_col   (stage_h_col),
      .matched_field (mf_word[32*row +: 32]),
      .residual_re   (residual_re[row]),
      .residual_im   (residual_im[row]),
      .symbol_re     (symbol_re[12*row +: 12]),
      .symbol_im     (symbol_im[12*row +: 12]),
      .llr_scale     (llr_scale[8*row +: 8])
    );
  end

  // DEMAPPER
  logic demap_start;

  assign demap_start = stage_h_valid && (stage_h_col == 4'd15);

  sic_demapper u_demapper (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (demap_start),
    .modulation (modulation_bank[stage_bank[STAGES-1]]),
    .symbol_re  (symbol_re),
    .symbol_im  (symbol_im),
    .llr_scale  (llr_scale),
    .up_valid   (up_valid),
    .up_data    (up_data)
  );

endmodule
