`timescale 1ns/1ps

module sic_tb;

  // STREAM AND CASE SIZES
  localparam int IN_WORDS     = 901;
  localparam int GRAM_BURST   = 129;   // header and 128 words
  localparam int PRIOR_BEATS  = 864;
  localparam int RECORD_BEATS = 9;
  localparam int RECORDS      = 96;
  localparam int MAX_BATCHES  = 8;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_ITER   = 12'h004;
  localparam logic [11:0] ADDR_DAMP   = 12'h008;
  localparam logic [11:0] ADDR_MOD    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERR    = 12'h014;
  localparam logic [11:0] ADDR_RT     = 12'h018;
  localparam logic [31:0] ID_VALUE    = 32'h5349_4301;
  localparam logic [31:0] DEFAULTS    = 32'h0000_0803;   // ITER, DAMP and MOD in config.hex form

  // TIMING
  localparam real PCLK_PERIOD        = 10.0;
  localparam real POWER_UP_NS        = 0.1;     // ahead of the first clk rise
  localparam real CONFIG_SETTLE_NS   = 250.0;   // several configuration transfers
  localparam int  CORE_RESET_CYCLES  = 4;
  localparam int  APB_RESET_CYCLES   = 2;
  localparam int  DRAIN_CYCLES       = 300;
  localparam int  MAX_ERRORS         = 30;
  localparam int  STALL_CYCLES       = 8000;  // longest wait for an llr beat
  localparam real STATUS_WATCH_NS    = 400.0;   // reads after a core release, about ten transfers

  // An unexpected header: matched filter where the Gram set of cluster 0 is due
  localparam logic [127:0] BAD_HEADER = {4'h2, 124'd0};

  // CLOCKS AND RESETS
  real  clk_period = 1.017;
  real  clk_high   = 0.508;
  real  clk_low    = 0.509;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;
  logic rst_n      = 1'b1;
  logic presetn    = 1'b1;
  bit   pclk_on    = 1'b1;
  int   cycle      = 0;

  // DUT PORTS
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic [127:0] in_data     = '0;
  logic         prior_valid = 1'b0;
  logic         prior_ready;
  logic [63:0]  prior_data  = '0;
  logic         llr_valid;
  logic         llr_ready   = 1'b0;
  logic [63:0]  llr_data;
  logic         psel        = 1'b0;
  logic         penable     = 1'b0;
  logic         pwrite      = 1'b0;
  logic [11:0]  paddr       = '0;
  logic [31:0]  pwdata      = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en     = 1'b0;
  logic [23:0]  scan_in     = '0;
  logic [23:0]  scan_out;

  sic_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .prior_valid (prior_valid),
    .prior_ready (prior_ready),
    .prior_data  (prior_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.017;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low  = clk_period - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // Both resets start high and fall before the first edge of either clock,
  // because a level that is already low at time 0 gives the asynchronous
  // resets no event.
  initial begin
    #(POWER_UP_NS);
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  // Start pclk off the clk grid so that the edges of the two clocks drift
  // through every relative phase during a run. A run can hold pclk stopped at
  // power-up by clearing pclk_on at time 0.
  initial begin
    #(3.331);
    wait (pclk_on);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RUN STATE
  string test_name      = "workload";
  string case_name      = "";
  int    error_count    = 0;
  bit    run_complete   = 1'b0;
  bit    run_finished   = 1'b0;
  bit    ports_armed    = 1'b0;
  int    cycle_limit    = 400000;
  int    core_resets    = 0;
  int    apb_resets     = 0;
  int    batch_count    = 0;
  int    batches_to_run = 0;
  int    in_index       = 0;     // next case word to offer
  int    in_limit       = 0;
  int    prior_index    = 0;     // next case beat to offer
  int    prior_limit    = 0;
  int    llr_index      = 0;     // expected beat since the last core reset
  int    llr_limit      = 0;
  int    beats_compared = 0;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 1000) / 1000.0;
  endfunction

  // ERRORS AND VERDICT
  event never;

  // Park the calling process after the verdict, because $finish only takes
  // effect at the end of the time step and the caller would go on printing.
  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      $display("SUMMARY test=%s case=%s batches=%0d records=%0d beats=%0d core_resets=%0d apb_resets=%0d cycles=%0d errors=%0d",
               test_name, case_name, batches_to_run, beats_compared / RECORD_BEATS, beats_compared,
               core_resets, apb_resets, cycle, error_count);
      if (error_count == 0 && run_complete)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    @(never);
  endtask

  task automatic report_error(input string message);
    if (run_finished)
      return;
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic note(input string message);
    if (!run_finished)
      $display("%s", message);
  endtask

  // WATCHDOG
  int last_progress = 0;

  always @(posedge clk) begin
    if (!rst_n || (llr_valid && llr_ready) || llr_index >= llr_limit)
      last_progress <= cycle;
    if (!run_finished && (cycle >= cycle_limit || cycle - last_progress > STALL_CYCLES)) begin
      report_error($sformatf("watchdog at cycle %0d: llr beat %0d of %0d, prior beat %0d, in word %0d",
                             cycle, llr_index, llr_limit, prior_index, in_index));
      finish_run();
    end
  end

  // CASE DATA
  logic [31:0]  case_config [MAX_BATCHES];
  logic [127:0] in_words    [MAX_BATCHES * IN_WORDS];
  logic [63:0]  prior_beats [MAX_BATCHES * PRIOR_BEATS];
  logic [63:0]  llr_beats   [MAX_BATCHES * PRIOR_BEATS];

  task automatic load_case(input string name, input int batches);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_config[i])
      case_config[i] = '0;
    foreach (in_words[i])
      in_words[i] = '0;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "in.hex"}, in_words);
    $readmemh({folder, "prior.hex"}, prior_beats);
    $readmemh({folder, "llr.hex"}, llr_beats);

    // A configuration line always has K of 1 to 4, so a zero marks the end
    batch_count = 0;
    while (batch_count < MAX_BATCHES && case_config[batch_count] != 0)
      batch_count++;
    if (batch_count == 0) begin
      report_error($sformatf("case %s has no configuration lines in %sconfig.hex", name, folder));
      finish_run();
    end
    batches_to_run = (batches > 0 && batches < batch_count) ? batches : batch_count;

    // Stream framing sanity
    for (int b = 0; b < batch_count; b++)
      if (in_words[b * IN_WORDS] != {4'h1, 124'd0} || in_words[b * IN_WORDS + 4 * GRAM_BURST] != {4'h2, 124'd0}) begin
        report_error($sformatf("case %s: in.hex does not hold %0d batches of %0d words", name, batch_count, IN_WORDS));
        finish_run();
      end

    in_limit    = batches_to_run * IN_WORDS;
    prior_limit = batches_to_run * PRIOR_BEATS;
    llr_limit   = batches_to_run * PRIOR_BEATS;
    note($sformatf("CASE %s: %0d batches in the case, %0d run", name, batch_count, batches_to_run));
  endtask

  // INGRESS SOURCE
  int  in_pause        = 1 << 30;    // words from this index on are held back
  int  in_gap_percent  = 0;
  int  inject_at       = -1;         // bad header is offered before this word
  bit  in_bad_offered  = 1'b0;
  bit  bad_header_sent = 1'b0;
  bit  reopen_seen     = 1'b0;
  int  release_cycle   = 0;
  int  reopen_delay    = 0;          // cycles from rst_n release to the first in_ transfer

  always @(posedge clk) begin
    int next_index;
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_index       <= 0;
      in_bad_offered <= 1'b0;
      reopen_seen    <= 1'b0;
      release_cycle  <= cycle;
    end else begin
      if (in_valid && in_ready && !reopen_seen) begin
        reopen_seen  <= 1'b1;
        reopen_delay <= cycle - release_cycle;
      end

      next_index = in_index;
      if (in_valid && in_ready) begin
        if (in_bad_offered)
          bad_header_sent <= 1'b1;
        else
          next_index = in_index + 1;
      end
      in_index <= next_index;

      if (in_valid && !in_ready) begin
        in_valid <= 1'b1;
      end else if (!bad_header_sent && !(in_valid && in_ready && in_bad_offered) && next_index == inject_at) begin
        in_valid       <= 1'b1;
        in_data        <= BAD_HEADER;
        in_bad_offered <= 1'b1;
      end else if (next_index < in_limit && next_index < in_pause && !chance(in_gap_percent)) begin
        in_valid       <= 1'b1;
        in_data        <= in_words[next_index];
        in_bad_offered <= 1'b0;
      end else begin
        in_valid       <= 1'b0;
        in_bad_offered <= 1'b0;
      end
    end
  end

  // PRIORS SOURCE
  int prior_pause       = 1 << 30;
  int prior_gap_percent = 0;
  bit config_ready [MAX_BATCHES];     // priors of a batch wait for its configuration
  int prior_start_cycle [MAX_BATCHES];
  int prior_record_cycle [MAX_BATCHES * RECORDS];   // last beat of each priors record taken

  initial begin
    foreach (config_ready[b]) begin
      config_ready[b]      = 1'b0;
      prior_start_cycle[b] = 0;
    end
    foreach (prior_record_cycle[r])
      prior_record_cycle[r] = 0;
  end

  always @(posedge clk) begin
    int next_index;
    bit batch_open;
    if (!rst_n) begin
      prior_valid <= 1'b0;
      prior_index <= 0;
    end else begin
      next_index = prior_index;
      if (prior_valid && prior_ready) begin
        if (prior_index % PRIOR_BEATS == 0)
          prior_start_cycle[prior_index / PRIOR_BEATS] <= cycle;
        if (prior_index % RECORD_BEATS == RECORD_BEATS - 1)
          prior_record_cycle[prior_index / RECORD_BEATS] <= cycle;
        next_index = prior_index + 1;
      end
      prior_index <= next_index;

      batch_open = (next_index % PRIOR_BEATS != 0) || config_ready[next_index / PRIOR_BEATS];
      if (prior_valid && !prior_ready) begin
        prior_valid <= 1'b1;
      end else if (next_index < prior_limit && next_index < prior_pause && batch_open && !chance(prior_gap_percent)) begin
        prior_valid <= 1'b1;
        prior_data  <= prior_beats[next_index];
      end else begin
        prior_valid <= 1'b0;
      end
    end
  end

  // LLR SINK AND CHECKER
  int          llr_ready_percent = 100;
  bit          llr_held          = 1'b0;
  logic [63:0] llr_held_data     = '0;
  int          record_cycle [MAX_BATCHES * RECORDS];

  initial
    foreach (record_cycle[r])
      record_cycle[r] = 0;

  always @(posedge clk) begin
    int batch;
    int record;
    int beat;
    if (!rst_n) begin
      llr_index <= 0;
      llr_held  <= 1'b0;
    end else begin
      if (llr_held && (!llr_valid || llr_data != llr_held_data))
        report_error($sformatf("llr_valid dropped or llr_data changed before the transfer of beat %0d", llr_index));

      if (llr_valid && llr_ready) begin
        batch  = llr_index / PRIOR_BEATS;
        record = (llr_index % PRIOR_BEATS) / RECORD_BEATS;
        beat   = llr_index % RECORD_BEATS;
        if (llr_index >= llr_limit) begin
          report_error($sformatf("llr beat %0d beyond the %0d expected: %h", llr_index, llr_limit, llr_data));
        end else begin
          if (llr_data != llr_beats[llr_index])
            report_error($sformatf("llr mismatch batch %0d record %0d beat %0d: got %h expected %h",
                                   batch, record, beat, llr_data, llr_beats[llr_index]));
          if (beat == 0)
            record_cycle[llr_index / RECORD_BEATS] <= cycle;
          beats_compared <= beats_compared + 1;
        end
        llr_index <= llr_index + 1;
      end

      llr_held      <= llr_valid && !llr_ready;
      llr_held_data <= llr_data;
    end
    llr_ready <= chance(llr_ready_percent);
  end

  // PORT CLOSURE DURING RESET
  int core_release_edges = 0;
  int apb_release_edges  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edges <= 0;
      if (ports_armed && (in_ready || prior_ready || llr_valid))
        report_error($sformatf("stream port open during rst_n (in_ready %b prior_ready %b llr_valid %b)",
                               in_ready, prior_ready, llr_valid));
    end else if (core_release_edges < 5) begin
      core_release_edges <= core_release_edges + 1;
      if (ports_armed && (in_ready || prior_ready || llr_valid))
        report_error($sformatf("stream port open %0d cycles after rst_n release", core_release_edges));
    end
  end

  always @(negedge rst_n) begin
    #(0.01);
    if (ports_armed && (in_ready || prior_ready || llr_valid))
      report_error("stream port still open after rst_n asserted");
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges <= 0;
      if (ports_armed && pready)
        report_error("pready high during presetn");
    end else if (apb_release_edges < 1) begin
      apb_release_edges <= apb_release_edges + 1;
      if (ports_armed && pready)
        report_error("pready high in the first pclk cycle after presetn release");
    end
  end

  always @(negedge presetn) begin
    #(0.01);
    if (ports_armed && pready)
      report_error("pready still high after presetn asserted");
  end

  // Once both resets have been asserted at the same time, the stream ports
  // open only with a transfer that the APB side starts after its own release.
  // Its synchronizer holds that side for at least two pclk edges, so the ports
  // stay closed until then and, with pclk stopped, indefinitely.
  bit joint_reset        = 1'b0;
  bit joint_reported     = 1'b0;   // one report for each joint reset
  int apb_released_edges = 0;

  always @(posedge pclk) begin
    if (!presetn)
      apb_released_edges <= 0;
    else if (apb_released_edges < 2)
      apb_released_edges <= apb_released_edges + 1;
  end

  always @(posedge clk) begin
    if (!rst_n && !presetn) begin
      joint_reset    <= 1'b1;
      joint_reported <= 1'b0;
    end else if (rst_n && presetn && apb_released_edges >= 2) begin
      joint_reset <= 1'b0;
    end
    if (ports_armed && rst_n && joint_reset && !joint_reported && (in_ready || prior_ready || llr_valid)) begin
      report_error($sformatf("stream port open after both resets, presetn %b, %0d pclk edges after its release (in_ready %b prior_ready %b llr_valid %b)",
                             presetn, apb_released_edges, in_ready, prior_ready, llr_valid));
      joint_reported <= 1'b1;
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error_response);
    int wait_cycles;

    // Drive and sample at the falling edge, half a cycle away from every register update
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? write_data : 32'd0;
    @(negedge pclk);
    penable = 1'b1;
    wait_cycles = 0;
    while (!pready && wait_cycles < 64) begin
      @(negedge pclk);
      wait_cycles++;
    end
    if (!pready)
      report_error($sformatf("APB access to 0x%03h got no pready in 64 pclk cycles", address));
    read_data      = prdata;
    error_response = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error_response;
    apb_access(1'b1, address, data, ignored, error_response);
    if (error_response)
      report_error($sformatf("pslverr on a write to listed register 0x%03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error_response;
    apb_access(1'b0, address, 32'd0, data, error_response);
    if (error_response)
      report_error($sformatf("pslverr on a read of listed register 0x%03h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected)
      report_error($sformatf("%s: register 0x%03h read %h, expected %h", label, address, data, expected));
  endtask

  task automatic write_config(input logic [31:0] config_word);
    apb_write(ADDR_ITER, {29'd0, config_word[2:0]});
    apb_write(ADDR_DAMP, {27'd0, config_word[12:8]});
    apb_write(ADDR_MOD, {16'd0, config_word[31:16]});
  endtask

  task automatic expect_config(input logic [31:0] config_word, input string label);
    apb_expect(ADDR_ITER, {29'd0, config_word[2:0]}, label);
    apb_expect(ADDR_DAMP, {27'd0, config_word[12:8]}, label);
    apb_expect(ADDR_MOD, {16'd0, config_word[31:16]}, label);
  endtask

  task automatic expect_defaults(input string label);
    expect_config(DEFAULTS, label);
  endtask

  task automatic expect_configured(input string label);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (!status[0])
      report_error($sformatf("%s: STATUS[0] clear, the core holds no configuration", label));
  endtask

  // No record, error or round trip is reported before the core has produced one
  task automatic expect_status_clear(input real until_ns, input string label);
    logic [31:0] data;
    while ($realtime < until_ns) begin
      apb_read(ADDR_STATUS, data);
      if (data[31:1] != 0)
        report_error($sformatf("%s: STATUS reads %h at %.1f ns, expected 0 records", label, data, $realtime));
      apb_read(ADDR_ERR, data);
      if (data != 0)
        report_error($sformatf("%s: ERR reads %h at %.1f ns, expected 0", label, data, $realtime));
      apb_read(ADDR_RT, data);
      if (data != 0)
        report_error($sformatf("%s: RT reads %h at %.1f ns, expected 0", label, data, $realtime));
    end
  endtask

  // RESET SEQUENCES
  task automatic clear_config_ready();
    foreach (config_ready[b])
      config_ready[b] = 1'b0;
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    core_resets++;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    apb_resets++;
    #(APB_RESET_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // Both resets fall together and each rises after its own minimum length
  task automatic pulse_both_resets();
    rst_n   = 1'b0;
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    core_resets++;
    apb_resets++;
    clear_config_ready();
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
  endtask

  // Release presetn now and rst_n after core_delay, reading the status
  // registers back to back from the presetn release until several transfers
  // after the core release
  task automatic release_apb_first(input real core_delay, input string label);
    real core_release;
    presetn      = 1'b1;
    core_release = $realtime + core_delay;
    note($sformatf("NOTE %s: rst_n released %.1f ns after presetn", label, core_delay));
    fork
      begin
        #(core_delay);
        rst_n = 1'b1;
      end
    join_none
    expect_status_clear(core_release + STATUS_WATCH_NS, label);
  endtask

  task automatic both_resets_apb_first(input real core_delay, input string label);
    rst_n   = 1'b0;
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    core_resets++;
    apb_resets++;
    #(APB_RESET_CYCLES * PCLK_PERIOD);
    release_apb_first(core_delay, label);
  endtask

  task automatic start_up(input string name, input int batches);
    load_case(name, batches);
    cycle_limit = 20000 + batches_to_run * 12000;
    repeat (4) @(posedge clk);
    ports_armed = 1'b1;
    repeat (3) @(posedge pclk);
    #(1.7);
    presetn = 1'b1;
    #(2.3);
    rst_n = 1'b1;
  endtask

  // Power-up with presetn released first and rst_n 100 to 300 ns later, with
  // in_ held back so that nothing reaches the core
  task automatic start_up_apb_first(input string name, input int batches);
    load_case(name, batches);
    cycle_limit = 20000 + batches_to_run * 12000;
    in_pause    = 0;
    repeat (4) @(posedge clk);
    ports_armed = 1'b1;
    repeat (3) @(posedge pclk);
    #(1.7);
    release_apb_first(100.0 + 200.0 * random_fraction(), "power-up");
    in_pause = 1 << 30;
  endtask

  task automatic configure_first_batch();
    write_config(case_config[0]);
    #(CONFIG_SETTLE_NS);
    expect_configured("after the first configuration");
    config_ready[0] = 1'b1;
  endtask

  // Batch b+1 is configured either at the batch boundary with the priors held
  // back, or while batch b runs, once its first priors beats are past the port
  // slice and the hub has bound it.
  task automatic run_config_sequence(input bit hold_at_boundary, input bit always_write);
    for (int b = 1; b < batches_to_run; b++) begin
      if (hold_at_boundary)
        wait (prior_index >= b * PRIOR_BEATS);
      else
        wait (prior_index >= (b - 1) * PRIOR_BEATS + 2 * RECORD_BEATS);
      if (always_write || case_config[b] != case_config[b - 1]) begin
        write_config(case_config[b]);
        #(CONFIG_SETTLE_NS);
      end
      config_ready[b] = 1'b1;
    end
  endtask

  task automatic wait_for_output();
    wait (llr_index >= llr_limit);
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  // Status counts the records sent since the last core reset
  task automatic final_checks();
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (!status[0])
      report_error("STATUS[0] clear at the end of the run");
    if (status[31:16] != 16'(llr_index / RECORD_BEATS))
      report_error($sformatf("STATUS records %0d, expected %0d", status[31:16], llr_index / RECORD_BEATS));
    apb_expect(ADDR_ERR, 32'd0, "ERR at the end of the run");
    apb_expect(ADDR_RT, 32'd9, "RT at the end of the run");
  endtask

  function automatic bit configs_equal();
    for (int b = 1; b < batches_to_run; b++)
      if (case_config[b] != case_config[0])
        return 1'b0;
    return 1'b1;
  endfunction

  // TESTS
  task automatic test_workload();
    int          first_record;
    int          last_record;
    int          symbol_cycles;
    logic [31:0] round_trip;
    start_up("workload", 0);
    configure_first_batch();
    fork
      run_config_sequence(1'b0, 1'b0);
    join_none
    wait_for_output();

    first_record = RECORDS;
    last_record  = 3 * RECORDS;
    if (batches_to_run < 4) begin
      report_error("workload needs 4 batches for the throughput window");
    end else begin
      symbol_cycles = (record_cycle[last_record] - record_cycle[first_record] + (last_record - first_record) / 2)
                      / (last_record - first_record);
      note($sformatf("FIGURE sc_symbol_cycles %0d", symbol_cycles));
      if (symbol_cycles > 48)
        report_error($sformatf("throughput %0d cycles per subcarrier-symbol, limit 48", symbol_cycles));
    end

    apb_read(ADDR_RT, round_trip);
    note($sformatf("FIGURE exchange_round_trip_cycles %0d", round_trip[7:0]));
    final_checks();
  endtask

  task automatic test_iterations();
    start_up("iterations", 0);
    configure_first_batch();
    fork
      run_config_sequence(1'b1, 1'b1);
    join_none
    wait_for_output();
    final_checks();
  endtask

  task automatic test_modswitch();
    start_up("modswitch", 0);
    configure_first_batch();
    fork
      run_config_sequence(1'b0, 1'b1);
    join_none
    wait_for_output();
    for (int b = 1; b < batches_to_run; b++)
      if (prior_start_cycle[b] > record_cycle[b * RECORDS - 1])
        report_error($sformatf("priors of batch %0d started after batch %0d had drained, no switch under traffic",
                               b, b - 1));
    final_checks();
  endtask

  // From batch 2 on, each priors record must be in before the LLR record of
  // the same subcarrier of the previous batch leaves, because its store entry
  // is freed well ahead of that record. Batch 1 is left out, since the port is
  // still busy with batch 0 while the first records of batch 0 leave.
  task automatic test_priors();
    int lead;
    int shortest_lead;
    start_up("priors", 0);
    configure_first_batch();
    fork
      run_config_sequence(1'b0, 1'b0);
    join_none
    wait_for_output();
    shortest_lead = 1 << 30;
    for (int b = 1; b < batches_to_run; b++) begin
      note($sformatf("NOTE priors of batch %0d started %0d cycles before the last record of batch %0d",
                     b, record_cycle[b * RECORDS - 1] - prior_start_cycle[b], b - 1));
      if (prior_start_cycle[b] > record_cycle[b * RECORDS - 1])
        report_error($sformatf("priors of batch %0d waited for batch %0d to drain, the store was not overwritten in place",
                               b, b - 1));
      for (int s = 0; s < RECORDS && b >= 2; s++) begin
        lead = record_cycle[(b - 1) * RECORDS + s] - prior_record_cycle[b * RECORDS + s];
        shortest_lead = (lead < shortest_lead) ? lead : shortest_lead;
        if (lead < 0)
          report_error($sformatf("priors record %0d of batch %0d taken %0d cycles after llr record %0d of batch %0d left",
                                 s, b, -lead, s, b - 1));
      end
    end
    note($sformatf("NOTE each priors record in at least %0d cycles before the llr record it replaces", shortest_lead));
    final_checks();
  endtask

  task automatic test_backpressure();
    start_up("short", 0);
    in_gap_percent    = 30;
    prior_gap_percent = 30;
    configure_first_batch();
    fork
      run_config_sequence(1'b0, 1'b0);
    join_none

    // Throttle phases, including full stalls long enough to fill the egress
    fork
      begin
        int phase;
        int percents [6] = '{60, 0, 100, 20, 0, 90};
        phase = 0;
        while (llr_index < llr_limit) begin
          llr_ready_percent = percents[phase % 6];
          phase++;
          repeat (300 + next_random() % 300) @(posedge clk);
        end
        llr_ready_percent = 100;
      end
    join_none

    wait_for_output();
    final_checks();
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    start_up("short", 0);
    if (!configs_equal() || case_config[0] == DEFAULTS)
      report_error("reset_core needs one non-default configuration for the whole case");
    configure_first_batch();
    foreach (config_ready[b])
      config_ready[b] = 1'b1;

    // Park in_ inside a Gram burst of batch 1 and prior_ inside a record
    in_pause    = IN_WORDS + 2 * GRAM_BURST + 40;
    prior_pause = PRIOR_BEATS + 5 * RECORD_BEATS + 4;
    wait (in_index == in_pause && prior_index == prior_pause && llr_index >= 8 * RECORD_BEATS);

    // Release both sources one cycle ahead so that their valids are up at the reset
    @(posedge clk);
    while (llr_index % RECORD_BEATS < 1 || llr_index % RECORD_BEATS > 4)
      @(posedge clk);
    in_pause    = 1 << 30;
    prior_pause = 1 << 30;
    @(posedge clk);
    #(0.1 + 0.8 * random_fraction() * clk_period);
    note($sformatf("NOTE rst_n asserted at in word %0d, prior beat %0d, llr beat %0d", in_index, prior_index, llr_index));
    pulse_core_reset();

    // The registers keep the configuration, which is not written again
    #(CONFIG_SETTLE_NS);
    if (reopen_seen)
      note($sformatf("NOTE first in_ transfer %0d cycles after the rst_n release", reopen_delay));
    apb_read(ADDR_STATUS, status);
    if (!status[0])
      report_error("STATUS[0] clear after rst_n alone");
    expect_config(case_config[0], "registers after rst_n alone");
    wait_for_output();
    final_checks();

    // Hold rst_n while the case configuration replaces the defaults, so that
    // the transfer in flight at the release still carries the defaults. That
    // transfer is lost to the reset, and both batches must run again on the
    // new configuration.
    write_config(DEFAULTS);
    #(CONFIG_SETTLE_NS);
    rst_n = 1'b0;
    core_resets++;
    repeat (8) @(posedge pclk);
    write_config(case_config[0]);
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;
    #(CONFIG_SETTLE_NS);
    expect_configured("after the configuration written during rst_n");
    wait_for_output();
    final_checks();
  endtask

  task automatic test_reset_apb();
    logic [31:0] status;
    logic [31:0] round_trip;
    start_up("short", 0);
    inject_at = IN_WORDS;
    configure_first_batch();
    wait (llr_index >= 10 * RECORD_BEATS && bad_header_sent);
    #(CONFIG_SETTLE_NS);
    apb_expect(ADDR_ERR, 32'd1, "ERR before presetn");
    apb_expect(ADDR_RT, 32'd9, "RT before presetn");

    // presetn falls inside the access phase of a write to ITER
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = ADDR_ITER;
    pwdata  = 32'd1;
    @(negedge pclk);
    penable = 1'b1;
    #(1.0 + 3.0 * random_fraction());
    presetn = 1'b0;
    apb_resets++;
    #(APB_RESET_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;

    // First access in the first pclk cycle after the release. STATUS still
    // reads its default there, because the status returns only with the first
    // acknowledge after the release.
    apb_read(ADDR_STATUS, status);
    if (status != 32'd0)
      report_error($sformatf("STATUS reads %h in the first access after presetn, expected 0", status));
    apb_expect(ADDR_ITER, 32'd3, "ITER after presetn");
    apb_expect(ADDR_DAMP, 32'd8, "DAMP after presetn");
    apb_expect(ADDR_MOD, 32'd0, "MOD after presetn");
    apb_expect(ADDR_ERR, 32'd0, "ERR after presetn");
    apb_expect(ADDR_ID, ID_VALUE, "ID after presetn");

    // Batch 1 is not bound yet and gets the case configuration again
    write_config(case_config[1]);
    #(CONFIG_SETTLE_NS);
    expect_configured("after presetn");
    config_ready[1] = 1'b1;

    // Second presetn once batch 1 is bound, with RT as the first access
    wait (prior_index >= PRIOR_BEATS + 2 * RECORD_BEATS);
    @(posedge pclk);
    #(1.0 + 8.0 * random_fraction());
    pulse_apb_reset();
    apb_read(ADDR_RT, round_trip);
    if (round_trip != 32'd0)
      report_error($sformatf("RT reads %h in the first access after presetn, expected 0", round_trip));
    expect_defaults("after the second presetn");

    wait_for_output();
    final_checks();
  endtask

  // Every trial starts with both resets together in mid-traffic, which also
  // fixes the phase of the configuration transfer. The reset under test then
  // falls at a swept offset from a fixed pclk edge, so the sweep walks across
  // one transfer period.
  localparam int  CORE_TRIALS    = 48;
  localparam int  APB_TRIALS     = 10;
  localparam real SWEEP_NS       = 50.0;
  localparam int  REFERENCE_EDGE = 12;

  task automatic test_reset_both();
    int  trials;
    int  core_trial;
    int  apb_trial;
    bit  core_kind;
    real offset;
    int  records_wanted;
    int  shortest_reopen;
    int  longest_reopen;
    shortest_reopen = 1 << 30;
    longest_reopen  = 0;
    start_up("short", 1);
    cycle_limit = 150000;
    configure_first_batch();
    wait (llr_index >= 2 * RECORD_BEATS);

    trials     = CORE_TRIALS + APB_TRIALS;
    core_trial = 0;
    apb_trial  = 0;
    for (int trial = 0; trial < trials; trial++) begin
      core_kind = (trial % 6 != 1) || apb_trial >= APB_TRIALS;
      if (core_kind) begin
        offset = SWEEP_NS * real'(core_trial) / real'(CORE_TRIALS);
        core_trial++;
      end else begin
        offset = SWEEP_NS * (real'(apb_trial) + 0.5) / real'(APB_TRIALS);
        apb_trial++;
      end

      // Both together at a random point of the running traffic
      #(random_fraction() * PCLK_PERIOD);
      pulse_both_resets();
      write_config(case_config[0]);
      repeat (25) @(posedge pclk);
      config_ready[0] = 1'b1;
      repeat (REFERENCE_EDGE) @(posedge pclk);
      #(offset);

      if (core_kind) begin
        pulse_core_reset();
        #(CONFIG_SETTLE_NS);
        expect_configured($sformatf("trial %0d, rst_n at %.2f ns", trial, offset));
      end else begin
        pulse_apb_reset();
        expect_defaults($sformatf("trial %0d, presetn at %.2f ns", trial, offset));
        write_config(case_config[0]);
        #(CONFIG_SETTLE_NS);
        expect_configured($sformatf("trial %0d, presetn at %.2f ns", trial, offset));
      end

      // A few records of the restarted or continuing batch before the next trial
      records_wanted = 1 + next_random() % 3;
      wait (llr_index >= records_wanted * RECORD_BEATS);
      if (core_kind) begin
        shortest_reopen = (reopen_delay < shortest_reopen) ? reopen_delay : shortest_reopen;
        longest_reopen  = (reopen_delay > longest_reopen) ? reopen_delay : longest_reopen;
      end
    end
    note($sformatf("NOTE first in_ transfer %0d to %0d cycles after a lone rst_n release", shortest_reopen, longest_reopen));

    // The last trial was a core reset, and the whole batch then has to come out
    wait_for_output();
    final_checks();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic        error_response;
    logic [31:0] records_seen;
    start_up_apb_first("short", 0);

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    expect_defaults("defaults");
    apb_read(ADDR_STATUS, data);
    if (data[31:1] != 0)
      report_error($sformatf("STATUS reads %h before any traffic", data));
    apb_expect(ADDR_ERR, 32'd0, "ERR default");
    apb_expect(ADDR_RT, 32'd0, "RT default");

    // Unlisted addresses
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h01C : (i == 1) ? 12'h020 : (i == 2) ? 12'h400 : 12'hFFC;
      apb_access(1'b0, address, 32'd0, data, error_response);
      if (!error_response || data != 0)
        report_error($sformatf("read of unlisted 0x%03h: data %h pslverr %b", address, data, error_response));
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error_response);
      if (!error_response)
        report_error($sformatf("write to unlisted 0x%03h without pslverr", address));
      apb_access(1'b0, address, 32'd0, data, error_response);
      if (data != 0)
        report_error($sformatf("unlisted 0x%03h reads %h after a write", address, data));
    end

    // Read-only registers ignore writes
    apb_access(1'b1, ADDR_ID, 32'd0, data, error_response);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_access(1'b1, ADDR_RT, 32'hFF, data, error_response);
    apb_expect(ADDR_RT, 32'd0, "RT after a write");
    expect_defaults("defaults after unlisted writes");

    // Traffic with a bad header in front of batch 1
    inject_at = IN_WORDS;
    configure_first_batch();
    wait (prior_index >= 2 * RECORD_BEATS);

    // Clamping while batch 0 runs and batch 1 waits
    apb_write(ADDR_ITER, 32'd0);
    apb_expect(ADDR_ITER, 32'd1, "ITER write 0");
    apb_write(ADDR_ITER, 32'd5);
    apb_expect(ADDR_ITER, 32'd4, "ITER write 5");
    apb_write(ADDR_ITER, 32'd7);
    apb_expect(ADDR_ITER, 32'd4, "ITER write 7");
    apb_write(ADDR_ITER, 32'd2);
    apb_expect(ADDR_ITER, 32'd2, "ITER write 2");
    apb_write(ADDR_DAMP, 32'd17);
    apb_expect(ADDR_DAMP, 32'd16, "DAMP write 17");
    apb_write(ADDR_DAMP, 32'd31);
    apb_expect(ADDR_DAMP, 32'd16, "DAMP write 31");
    apb_write(ADDR_DAMP, 32'd0);
    apb_expect(ADDR_DAMP, 32'd0, "DAMP write 0");
    apb_write(ADDR_DAMP, 32'd16);
    apb_expect(ADDR_DAMP, 32'd16, "DAMP write 16");
    apb_write(ADDR_MOD, 32'hFFFF_1E87);
    apb_expect(ADDR_MOD, 32'h0000_1E87, "MOD upper bits");
    apb_write(ADDR_MOD, 32'h0001_0000);
    apb_expect(ADDR_MOD, 32'h0000_0000, "MOD bit 16");
    apb_expect(ADDR_ID, ID_VALUE, "ID during traffic");

    // Restore the case configuration before batch 1 binds
    write_config(case_config[1]);
    #(CONFIG_SETTLE_NS);
    config_ready[1] = 1'b1;

    // Bad header: ERR[0] sets, a write of 0 keeps it, a write of 1 clears it
    wait (bad_header_sent);
    #(CONFIG_SETTLE_NS);
    apb_expect(ADDR_ERR, 32'd1, "ERR after a bad header");
    apb_write(ADDR_ERR, 32'd0);
    #(CONFIG_SETTLE_NS);
    apb_expect(ADDR_ERR, 32'd1, "ERR after writing 0");
    apb_write(ADDR_ERR, 32'd1);
    apb_expect(ADDR_ERR, 32'd0, "ERR after writing 1");
    #(CONFIG_SETTLE_NS);
    apb_expect(ADDR_ERR, 32'd0, "ERR one transfer after the clear");

    // Status counts up while the records leave
    records_seen = 0;
    while (llr_index < llr_limit) begin
      apb_read(ADDR_STATUS, data);
      if (data[31:16] < records_seen[15:0])
        report_error($sformatf("STATUS records went from %0d to %0d", records_seen, data[31:16]));
      records_seen = {16'd0, data[31:16]};
      #(1000.0);
    end

    wait_for_output();
    apb_expect(ADDR_ID, ID_VALUE, "ID at the end");
    expect_config(case_config[1], "configuration at the end");
    final_checks();
  endtask

  // Every trial of the sweep configures the core away from the defaults and
  // then asserts presetn and, inside the same pclk period, rst_n at minimum
  // length. The registers are not written again, so batch 0 must run on the
  // defaults. A lone presetn before the configuration fixes the phase of the
  // continuous transfer, and the trials move the reset by one pclk edge each.
  localparam int          ORDER_TRIALS  = 12;
  localparam logic [31:0] OLD_CONFIG    = 32'hFFFF_0C01;   // ITER 1, DAMP 12, MOD 0xFFFF
  localparam real         PCLK_START_NS = 60.331;

  task automatic test_reset_order();
    logic [31:0] status;
    pclk_on = 1'b0;
    load_case("defaults", 0);
    if (case_config[0] != DEFAULTS)
      report_error("reset_order needs a case on the default configuration");
    cycle_limit     = 20000 + (ORDER_TRIALS + 2) * 12000;
    config_ready[0] = 1'b1;

    // Power-up with pclk stopped until rst_n has been released
    repeat (4) @(posedge clk);
    ports_armed = 1'b1;
    repeat (8) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    #(PCLK_START_NS - $realtime);
    pclk_on = 1'b1;
    #(APB_RESET_CYCLES * PCLK_PERIOD + 1.7);
    presetn = 1'b1;
    wait_for_output();
    expect_defaults("registers after the late pclk start");
    final_checks();

    // Status set by traffic and a bad header, then both resets with presetn released first
    inject_at = IN_WORDS;
    wait (bad_header_sent);
    #(CONFIG_SETTLE_NS);
    apb_read(ADDR_STATUS, status);
    if (status[31:16] != 16'(RECORDS))
      report_error($sformatf("STATUS reads %h before the resets, expected %0d records", status, RECORDS));
    apb_expect(ADDR_ERR, 32'd1, "ERR before the resets");
    apb_expect(ADDR_RT, 32'd9, "RT before the resets");

    // No traffic while the status is read
    in_pause    = 0;
    prior_pause = 0;
    both_resets_apb_first(100.0 + 200.0 * random_fraction(), "after traffic");
    in_pause    = 1 << 30;
    prior_pause = 1 << 30;
    wait_for_output();
    final_checks();

    // Sweep over the transfer
    for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
      pulse_apb_reset();
      write_config(OLD_CONFIG);
      #(CONFIG_SETTLE_NS);
      expect_config(OLD_CONFIG, $sformatf("trial %0d before the resets", trial));
      expect_configured($sformatf("trial %0d before the resets", trial));

      repeat (1 + trial) @(posedge pclk);
      note($sformatf("NOTE trial %0d: presetn 0.15 ns after pclk edge %0d from the configuration check", trial, 1 + trial));
      #(0.15);
      presetn = 1'b0;
      apb_resets++;
      fork
        begin
          #(0.1);
          pulse_core_reset();
        end
        begin
          #(APB_RESET_CYCLES * PCLK_PERIOD);
          presetn = 1'b1;
        end
      join

      wait_for_output();
      expect_defaults($sformatf("trial %0d after the resets", trial));
      final_checks();
    end
  endtask

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    $display("RUN test=%s seed=%0d", test_name, seed);

    case (test_name)
      "workload":     test_workload();
      "iterations":   test_iterations();
      "modswitch":    test_modswitch();
      "priors":       test_priors();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "registers":    test_registers();
      "reset_order":  test_reset_order();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    run_complete = 1'b1;
    finish_run();
  end

endmodule
