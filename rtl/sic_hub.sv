// Exchange hub: priors and warm-start stores, soft map and estimate exchange.
module sic_hub (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          cmd_valid,
  input  logic          cmd_run,
  input  logic [1:0]    cmd_pos,
  input  logic [6:0]    cmd_sc,
  input  logic          cmd_bank,
  input  logic          cmd_last,
  input  logic          cmd_next_first,
  input  logic [6:0]    cmd_next_sc,

  input  logic          up0_valid,
  input  logic          up1_valid,
  input  logic          up2_valid,
  input  logic          up3_valid,
  input  logic [143:0]  up0_data,
  input  logic [143:0]  up1_data,
  input  logic [143:0]  up2_data,
  input  logic [143:0]  up3_data,

  output logic          dn0_valid,
  output logic          dn1_valid,
  output logic          dn2_valid,
  output logic          dn3_valid,
  output logic [1:0]    dn0_pos,
  output logic [1:0]    dn1_pos,
  output logic [1:0]    dn2_pos,
  output logic [1:0]    dn3_pos,
  output logic [335:0]  dn0_data,
  output logic [335:0]  dn1_data,
  output logic [335:0]  dn2_data,
  output logic [335:0]  dn3_data,

  input  logic          prior_valid,
  output logic          prior_ready,
  input  logic [63:0]   prior_data,

  output logic          eg_valid,
  output logic [575:0]  eg_data,

  output logic [7:0]    stat_prior_count,
  output logic          stat_exch_err,

  input  logic          cfg_valid,
  input  logic          cfg_bank,
  input  logic [15:0]   cfg_mod,
  input  logic [4:0]    cfg_beta
);

  localparam int UNITS = 8;

  // cmd_valid at the port in cycle C starts the exchange steps in cycle
  // C + 42, five cycles before the LLR words reach the port.
  localparam logic [5:0] START_DELAY = 6'd41;

  typedef struct packed {
    logic       run;
    logic [1:0] pos;
    logic [6:0] sc;
    logic       bank;
    logic       last;
    logic       next_first;
    logic [6:0] next_sc;
  } slot_t;

  // PORT REGISTERS
  logic         command_valid;
  slot_t        command;
  logic [3:0]   up_valid;
  logic [143:0] up_word [4];
  logic [143:0] up_next [4];    // up_word after this edge

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      up_valid      <= 4'd0;
    end else begin
      command_valid <= cmd_valid;
      up_valid      <= {up3_valid, up2_valid, up1_valid, up0_valid};
    end
  end

  assign up_next[0] = up0_valid ? up0_data : up_word[0];
  assign up_next[1] = up1_valid ? up1_data : up_word[1];
  assign up_next[2] = up2_valid ? up2_data : up_word[2];
  assign up_next[3] = up3_valid ? up3_data : up_word[3];

  always_ff @(posedge clk) begin
    command <= {cmd_run, cmd_pos, cmd_sc, cmd_bank, cmd_last, cmd_next_first, cmd_next_sc};
    for (int i = 0; i < 4; i++) begin
      up_word[i] <= up_next[i];
    end
  end

  // CONFIGURATION BANKS
  logic [15:0] bank_mod  [2];
  logic [4:0]  bank_beta [2];

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      bank_mod[cfg_bank]  <= cfg_mod;
      bank_beta[cfg_bank] <= cfg_beta;
    end
  end

  // SLOT QUEUE
  slot_t      queue     [4];
  logic [5:0] queue_due [4];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] queue_count;
  logic [5:0] cycle_count;
  logic       start;
  logic [12:1] step;          // step s is cycle E - 5 + s, E the LLR arrival
  logic       pop;
  slot_t      head;

  assign head  = queue[read_index];
  assign start = (queue_count != 3'd0) && (queue_due[read_index] == cycle_count);
  assign pop   = step[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      queue_count <= 3'd0;
      cycle_count <= 6'd0;
      step        <= '0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
      step        <= {step[11:1], start};
      if (command_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      queue_count <= queue_count + 3'(command_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      queue[write_index]     <= command;
      queue_due[write_index] <= cycle_count + START_DELAY;
    end
  end

  // Slot kinds. A slot that ran and is not last takes precedence over a warm
  // start request in the same slot, since both would use the same entry.
  logic       exchange;
  logic       send_warm;
  logic       send;
  logic [6:0] old_sc;

  assign exchange  = head.run & ~head.last;
  assign send_warm = head.next_first & ~exchange;
  assign send      = exchange | send_warm;
  assign old_sc    = exchange ? head.sc : head.next_sc;

  // PRIORS LOADER
  logic         write_go;
  logic [1:0]   write_pair;
  logic         map_go;
  logic [575:0] record;
  logic [6:0]   record_sc;
  logic         record_bank;
  logic         write_allowed;
  logic         map_allowed;

  assign write_allowed = ~(step[2] | step[3] | step[4]);
  assign map_allowed   = ~(start | (|step[8:1]));

  sic_hub_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .prior_valid   (prior_valid),
    .prior_ready   (prior_ready),
    .prior_data    (prior_data),
    .release_sc    (command_valid & command.run & command.last),
    .write_allowed (write_allowed),
    .map_allowed   (map_allowed),
    .write_go      (write_go),
    .write_pair    (write_pair),
    .map_go        (map_go),
    .record        (record),
    .record_sc     (record_sc),
    .record_bank   (record_bank)
  );

  // PRIORS STORE
  // Word i of subcarrier sc is word w = 5*sc + i, in SRAM w mod 2 at address
  // w div 2. Even words of a record share one SRAM, odd words the other.
  logic         prior_read;
  logic [1:0]   access_pair;
  logic [6:0]   access_sc;
  logic [8:0]   access_word;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic         even_sram;
  logic [127:0] record_word [5];
  logic         prior_ce    [2];
  logic         prior_we    [2];
  logic [7:0]   prior_addr  [2];
  logic [127:0] prior_wdata [2];
  logic [127:0] prior_rdata [2];

  assign prior_read  = exchange & (step[2] | step[3] | step[4]);
  assign access_pair = step[3] ? 2'd1 : step[4] ? 2'd2 : 2'd0;
  assign access_sc   = prior_read ? head.sc : record_sc;
  assign access_word = {access_sc, 2'b00} + 9'(access_sc);
  assign even_sram   = access_sc[0];
  assign even_address = 8'(access_word >> 1) + 8'(prior_read ? access_pair : write_pair);
  assign odd_address  = 8'((access_word + 9'd1) >> 1) + 8'(prior_read ? access_pair : write_pair);

  for (genvar i = 0; i < 4; i++) begin : g_record_word
    assign record_word[i] = record[128*i +: 128];
  end
  assign record_word[4] = {64'd0, record[575:512]};

  for (genvar s = 0; s < 2; s++) begin : g_prior_sram
    logic holds_even;
    logic [1:0] pair;

    assign holds_even     = (even_sram == 1'(s));
    assign pair           = prior_read ? access_pair : write_pair;
    assign prior_ce[s]    = (prior_read | write_go) & (holds_even | pair != 2'd2);
    assign prior_we[s]    = ~prior_read;
    assign prior_addr[s]  = holds_even ? even_address : odd_address;
    assign prior_wdata[s] = holds_even ? record_word[2*pair] : record_word[2*pair+1];

    sic_sram u_sram (
      .clk   (clk),
      .ce    (prior_ce[s]),
      .we    (prior_we[s]),
      .addr  (prior_addr[s]),
      .wdata (prior_wdata[s]),
      .rdata (prior_rdata[s])
    );
  end

  // Priors of the exchange slot
  logic [575:0] prior_word;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;

  assign even_rdata = head.sc[0] ? prior_rdata[1] : prior_rdata[0];
  assign odd_rdata  = head.sc[0] ? prior_rdata[0] : prior_rdata[1];

  always_ff @(posedge clk) begin
    if (step[3]) begin
      prior_word[255:0] <= {odd_rdata, even_rdata};
    end
    if (step[4]) begin
      prior_word[511:256] <= {odd_rdata, even_rdata};
    end
    if (step[5]) begin
      prior_word[575:512] <= even_rdata[63:0];
    end
  end

  // WARM-START STORE
  // Word i of subcarrier sc is in SRAM i mod 2 at address 2*sc + i div 2.
  logic         old_read;
  logic         write_back;
  logic [6:1]   warm_stage;
  logic [6:0]   warm_sc;
  logic         warm_bank;
  logic         warm_write;
  logic         estimate_ce;
  logic         estimate_we;
  logic [7:0]   estimate_addr;
  logic [447:0] estimate_out;
  logic [127:0] estimate_wdata [2];
  logic [127:0] estimate_rdata [2];
  logic [447:0] old_word;

  assign old_read   = send & (step[6] | step[7]);
  assign write_back = exchange & (step[11] | step[12]);
  assign warm_write = warm_stage[5] | warm_stage[6];

  always_comb begin
    if (old_read) begin
      estimate_addr = {old_sc, step[7]};
    end else if (write_back) begin
      estimate_addr = {head.sc, step[12]};
    end else begin
      estimate_addr = {warm_sc, warm_stage[6]};
    end
  end

  assign estimate_ce = old_read | write_back | warm_write;
  assign estimate_we = ~old_read;

  // The first half goes in the cycle after layers 8 to 15 load the output
  // register and the second half in the cycle after that, while it holds.
  assign estimate_wdata[0] = (step[12] | warm_stage[6]) ? estimate_out[383:256] : estimate_out[127:0];
  assign estimate_wdata[1] = (step[12] | warm_stage[6]) ? {64'd0, estimate_out[447:384]} : estimate_out[255:128];

  for (genvar s = 0; s < 2; s++) begin : g_estimate_sram
    sic_sram u_sram (
      .clk   (clk),
      .ce    (estimate_ce),
      .we    (estimate_we),
      .addr  (estimate_addr),
      .wdata (estimate_wdata[s]),
      .rdata (estimate_rdata[s])
    );
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      old_word[255:0] <= {estimate_rdata[1], estimate_rdata[0]};
    end
    if (step[8]) begin
      old_word[447:256] <= {estimate_rdata[1][63:0], estimate_rdata[0]};
    end
  end

  // WARM START SEQUENCE
  // A record enters the units in two cycles (layers 0 to 7, then 8 to 15),
  // loads the output register in the same two cycles three later and is
  // written in the two after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_stage <= '0;
    end else begin
      warm_stage <= {warm_stage[5:1], map_go};
    end
  end

  always_ff @(posedge clk) begin
    if (map_go) begin
      warm_sc   <= record_sc;
      warm_bank <= record_bank;
    end
  end

  // SOFT MAP UNITS
  // Unit u maps layer u in the first cycle of an item and layer u + 8 in the
  // second. Stage 3 loads the output register directly, layers 0 to 7 one
  // cycle ahead of layers 8 to 15, so both halves are in place at edge 7.
  logic        operand_exchange;
  logic        operand_second;
  logic        operand_bank;
  logic        entry_exchange;
  logic        entry_second;
  logic        entry_bank;
  logic [1:0]  stage_second;     // stages 1 and 2
  logic [1:0]  stage_bank;
  logic        damp_stage;
  logic        keep_stage;
  logic [27:0] unit_estimate [UNITS];

  assign entry_exchange = step[6] | step[7];
  assign entry_second   = step[7] | (~entry_exchange & warm_stage[1]);

  always_comb begin
    if (entry_exchange) begin
      entry_bank = head.bank;
    end else if (warm_stage[1]) begin
      entry_bank = warm_bank;
    end else begin
      entry_bank = record_bank;
    end
  end

  always_ff @(posedge clk) begin
    stage_second <= {stage_second[0], entry_second};
    stage_bank   <= {stage_bank[0], entry_bank};
  end

  assign damp_stage = (step[9] | step[10]) & exchange;
  assign keep_stage = (step[9] | step[10]) & send_warm;

  // Operands and the modulation flag are selected a cycle early into
  // registers in each unit, so that stage 0 starts from a flop and not from
  // the step decode and its fanout. LLR words are taken as they enter the
  // input registers. Priors, records and modulations are sampled a cycle
  // early. This is safe because slots start 16 cycles apart, a record holds
  // until map_go and a configuration bank is written only while drained.
  assign operand_exchange = step[5] | step[6];
  assign operand_second   = step[6] | (~operand_exchange & map_go);
  assign operand_bank     = operand_exchange ? head.bank : record_bank;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int LOW  = u;
    localparam int HIGH = u + UNITS;

    logic [35:0] extrinsic;
    logic [35:0] prior;
    logic        qam64;
    logic [27:0] x_old;

    always_ff @(posedge clk) begin
      qam64 <= operand_second ? bank_mod[operand_bank][HIGH] : bank_mod[operand_bank][LOW];
      if (!operand_exchange) begin
        extrinsic <= 36'd0;
        prior     <= operand_second ? record[36*HIGH +: 36] : record[36*LOW +: 36];
      end else if (operand_second) begin
        extrinsic <= up_next[HIGH/4][36*(HIGH%4) +: 36];
        prior     <= prior_word[36*HIGH +: 36];
      end else begin
        extrinsic <= up_next[LOW/4][36*(LOW%4) +: 36];
        prior     <= prior_word[36*LOW +: 36];
      end
    end

    logic [4:0]  beta;

    // The old estimate and the damping factor are selected a cycle before
    // the damping stage, because the select fans out to every unit. Both
    // sources hold over that cycle: the low half of old_word is loaded two
    // cycles ahead, the high half one, and a configuration bank is written
    // only while drained.
    always_ff @(posedge clk) begin
      x_old <= stage_second[1] ? old_word[28*HIGH +: 28] : old_word[28*LOW +: 28];
    end

    // Each unit keeps its own copy of the damping factor. Synthesis merged the
    // eight equal registers into one flop, whose repeater drove 40 pins of two
    // damping units (hub of run release1).
    sic_unit_reg #(.WIDTH(5)) u_beta_reg (
      .clk (clk),
      .d   (bank_beta[stage_bank[1]]),
      .q   (beta)
    );

    sic_soft_map u_soft_map (
      .clk       (clk),
      .extrinsic (extrinsic),
      .prior     (prior),
      .qam64     (qam64),
      .beta      (beta),
      .damp      (damp_stage),
      .keep_old  (keep_stage),
      .old       (x_old),
      .estimate  (unit_estimate[u])
    );
  end

  // OUTPUT REGISTER
  logic       load_low;
  logic       load_high;
  logic       dn_valid;
  logic [1:0] dn_pos;

  assign load_low  = (step[9] & send) | warm_stage[3];
  assign load_high = (step[10] & send) | warm_stage[4];

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (load_low) begin
        estimate_out[28*u +: 28] <= unit_estimate[u];
      end
      if (load_high) begin
        estimate_out[28*(u+UNITS) +: 28] <= unit_estimate[u];
      end
    end
    if (step[10]) begin
      dn_pos <= head.pos;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
    end else begin
      dn_valid <= step[10] & send;
    end
  end

  // Cluster c gets the 12 layers outside 4c to 4c+3 in increasing order
  function automatic logic [335:0] other_layers(input logic [447:0] estimates, input int cluster);
    logic [335:0] word;
    int           j;
    j = 0;
    for (int l = 0; l < 16; l++) begin
      if (l / 4 != cluster) begin
        word[28*j +: 28] = estimates[28*l +: 28];
        j++;
      end
    end
    return word;
  endfunction

  assign dn0_valid = dn_valid;
  assign dn1_valid = dn_valid;
  assign dn2_valid = dn_valid;
  assign dn3_valid = dn_valid;
  assign dn0_pos   = dn_pos;
  assign dn1_pos   = dn_pos;
  assign dn2_pos   = dn_pos;
  assign dn3_pos   = dn_pos;
  assign dn0_data  = other_layers(estimate_out, 0);
  assign dn1_data  = other_layers(estimate_out, 1);
  assign dn2_data  = other_layers(estimate_out, 2);
  assign dn3_data  = other_layers(estimate_out, 3);

  // EGRESS TAP
  // The LLR input registers hold the words until the next slot's arrival,
  // so they drive eg_data directly.
  assign eg_data = {up_word[3], up_word[2], up_word[1], up_word[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
    end else begin
      eg_valid <= step[6] & head.run & head.last;
    end
  end

  // STATUS
  logic expected;

  assign expected = step[6] & head.run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_exch_err    <= 1'b0;
      stat_prior_count <= 8'd0;
    end else begin
      stat_exch_err    <= (expected & (up_valid != 4'hf)) | (~expected & (up_valid != 4'h0));
      stat_prior_count <= stat_prior_count + 8'(warm_stage[6]);
    end
  end

  // SCAN
  assign scan_out = 4'd0;

endmodule
