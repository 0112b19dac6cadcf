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

  // COMMAND REGISTER
  logic       cmd_valid_q;
  logic       cmd_run_q;
  logic [1:0] cmd_pos_q;
  logic [6:0] cmd_sc_q;
  logic [2:0] cmd_rb_q;
  logic       cmd_bank_q;
  logic       cmd_inv_run_q;
  logic       cmd_inv_bank_q;
  logic [2:0] cmd_inv_rb_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_valid_q <= 1'b0;
    else
      cmd_valid_q <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    cmd_run_q      <= cmd_run;
    cmd_pos_q      <= cmd_pos;
    cmd_sc_q       <= cmd_sc;
    cmd_rb_q       <= cmd_rb;
    cmd_bank_q     <= cmd_bank;
    cmd_inv_run_q  <= cmd_inv_run;
    cmd_inv_bank_q <= cmd_inv_bank;
    cmd_inv_rb_q   <= cmd_inv_rb;
  end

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
  // The column counter runs freely. A slot that is not followed by a new
  // command after 16 cycles stops reading.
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
    end else if (cmd_valid_q) begin
      slot_run     <= cmd_run_q;
      slot_inv_run <= cmd_inv_run_q;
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
    if (cmd_valid_q) begin
      slot_pos      <= cmd_pos_q;
      slot_sc       <= cmd_sc_q;
      slot_rb       <= cmd_rb_q;
      slot_bank     <= cmd_bank_q;
      slot_inv_bank <= cmd_inv_bank_q;
      slot_inv_rb   <= cmd_inv_rb_q;
    end
  end

  // The inverse of a slot runs in the next slot, so the sequencer must
  // flag exactly the slots that follow one that ran.
  logic previous_run;

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_run <= 1'b0;
    else if (cmd_valid_q)
      previous_run <= cmd_run_q;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_valid_q || (cmd_inv_run_q == previous_run));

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
  assign mf_read        = slot_run && (read_col == 4'd0);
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
  // B: SRAM data out, C: capture register, D: lane registers, E: half
  // products, F: terms, G: accumulators.
  logic       stage_b_valid;
  logic       stage_c_valid;
  logic       stage_d_valid;
  logic       stage_e_valid;
  logic       stage_f_valid;
  logic       stage_g_valid;
  logic [3:0] stage_b_col;
  logic [3:0] stage_c_col;
  logic [3:0] stage_d_col;
  logic [3:0] stage_e_col;
  logic [3:0] stage_f_col;
  logic [3:0] stage_g_col;
  logic       stage_b_bank;
  logic       stage_c_bank;
  logic       stage_d_bank;
  logic       stage_e_bank;
  logic       stage_f_bank;
  logic       stage_g_bank;
  logic       mf_stage_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_d_valid <= 1'b0;
      stage_e_valid <= 1'b0;
      stage_f_valid <= 1'b0;
      stage_g_valid <= 1'b0;
      stage_b_col   <= 4'd0;
      stage_c_col   <= 4'd0;
      stage_d_col   <= 4'd0;
      stage_e_col   <= 4'd0;
      stage_f_col   <= 4'd0;
      stage_g_col   <= 4'd0;
      mf_stage_b    <= 1'b0;
    end else begin
      stage_b_valid <= gram_read;
      stage_c_valid <= stage_b_valid;
      stage_d_valid <= stage_c_valid;
      stage_e_valid <= stage_d_valid;
      stage_f_valid <= stage_e_valid;
      stage_g_valid <= stage_f_valid;
      stage_b_col   <= read_col;
      stage_c_col   <= stage_b_col;
      stage_d_col   <= stage_c_col;
      stage_e_col   <= stage_d_col;
      stage_f_col   <= stage_e_col;
      stage_g_col   <= stage_f_col;
      mf_stage_b    <= mf_read;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_bank <= gram_bank;
    stage_c_bank <= stage_b_bank;
    stage_d_bank <= stage_c_bank;
    stage_e_bank <= stage_d_bank;
    stage_f_bank <= stage_e_bank;
    stage_g_bank <= stage_f_bank;
  end

  // CAPTURE AT THE SRAM PINS
  // The Gram word goes into one register beside the SRAMs before it fans
  // out to the lanes, because the 218 ps access leaves no room for the
  // spread to four lanes in the same cycle.
  logic [127:0] gram_word;
  logic [127:0] mf_word;

  always_ff @(posedge clk) begin
    if (stage_b_valid)
      gram_word <= gram_rdata[stage_b_bank];
  end

  always_ff @(posedge clk) begin
    if (mf_stage_b)
      mf_word <= mf_rdata;
  end

  // OPERAND SELECT
  // The estimate is read two stages ahead of the lanes and the residual
  // one stage ahead, so that the 48-way select, the residual select and
  // the pre-adders fall in different cycles.
  logic [27:0]        estimate;
  logic [27:0]        estimate_q;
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
    .read_layer    (read_col),
    .read_estimate (estimate)
  );

  always_ff @(posedge clk) begin
    if (slot_run)
      estimate_q <= estimate;
  end

  always_ff @(posedge clk) begin
    if (stage_b_valid) begin
      if (stage_b_col < 4'd12) begin
        operand_re  <= 16'(signed'(estimate_q[27:18]));
        operand_im  <= 16'(signed'(estimate_q[17:8]));
        operand_var <= estimate_q[7:0];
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
      .stage_b_col   (stage_b_col),
      .stage_c_valid (stage_c_valid),
      .coef_field    (gram_word[32*row +: 32]),
      .operand_re    (operand_re),
      .operand_sum   (operand_sum),
      .operand_diff  (operand_diff),
      .operand_var   (operand_var),
      .stage_d_valid (stage_d_valid),
      .stage_d_col   (stage_d_col),
      .stage_e_valid (stage_e_valid),
      .stage_f_valid (stage_f_valid),
      .stage_f_col   (stage_f_col),
      .stage_g_valid (stage_g_valid),
      .stage_g_col   (stage_g_col),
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

  assign demap_start = stage_g_valid && (stage_g_col == 4'd15);

  sic_demapper u_demapper (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (demap_start),
    .modulation (modulation_bank[stage_g_bank]),
    .symbol_re  (symbol_re),
    .symbol_im  (symbol_im),
    .llr_scale  (llr_scale),
    .up_valid   (up_valid),
    .up_data    (up_data)
  );

endmodule
