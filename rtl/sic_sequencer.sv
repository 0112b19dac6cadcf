// Slot sequencer: plans work items four slots ahead and issues slot commands.
module sic_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  // load state
  input  logic       gram_loaded,         // pulse, one per batch
  input  logic [7:0] mf_count,
  input  logic [7:0] prior_count,
  input  logic       credit_return,       // pulse, an egress record has left
  // configuration binding
  input  logic       bind_valid,
  input  logic       bind_bank,
  input  logic [2:0] bind_iterations,
  // slot command, cluster fields
  output logic       cmd_valid,
  output logic       cmd_run,
  output logic [1:0] cmd_pos,
  output logic [6:0] cmd_sc,
  output logic [2:0] cmd_rb,
  output logic       cmd_bank,
  output logic       cmd_inv_run,
  output logic       cmd_inv_bank,
  output logic [2:0] cmd_inv_rb,
  // slot command, hub fields
  output logic [1:0] hub_pos,             // estimate entry of this slot's dn words
  output logic       cmd_last,
  output logic       cmd_next_first,
  output logic [6:0] cmd_next_sc,
  // bank state
  output logic       gram_release,
  output logic       mf_release,
  output logic       drained,             // pulse, a batch has left every pipeline
  output logic       exchange_expected    // cluster up words of a measured slot are due
);

  typedef struct packed {
    logic       run;
    logic       first;
    logic       last;
    logic       batch_end;
    logic [1:0] pos;
    logic [6:0] sc;
    logic [2:0] rb;
    logic       bank;
  } slot_t;

  logic [3:0] timer;
  logic       plan_now;
  logic       issue_now;
  slot_t      queue [4];
  slot_t      head;
  slot_t      planned;
  slot_t      candidate;

  // next work item
  logic [1:0] plan_batch;
  logic [4:0] plan_group;
  logic [2:0] plan_rb;
  logic [1:0] plan_third;          // group within its resource block
  logic [2:0] plan_iteration;
  logic [1:0] plan_pos;
  logic [7:0] group_base;          // first subcarrier of the group since reset, modulo 256

  logic [2:0] iterations [2];      // K of each configuration bank
  logic [2:0] batch_iterations;
  logic [1:0] gram_batches;
  logic [2:0] credit;
  logic [7:0] mf_ahead;
  logic [7:0] prior_ahead;
  logic       loads_ready;
  logic       first_item;
  logic       last_item;
  logic       may_start;
  logic [4:0] batch_end_history;
  logic [2:0] measure_history;

  // SLOT TIMER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      timer <= timer + 4'd1;
    end
  end

  assign plan_now  = (timer == 4'd14);
  assign issue_now = (timer == 4'd15);

  // CONFIGURATION COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations[0] <= 3'd1;
      iterations[1] <= 3'd1;
    end else if (bind_valid) begin
      iterations[bind_bank] <= bind_iterations;
    end
  end

  assign batch_iterations = iterations[plan_batch[0]];

  // START CONDITIONS
  assign mf_ahead    = mf_count - group_base;
  assign prior_ahead = prior_count - group_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_batches <= '0;
      loads_ready  <= 1'b0;
    end else begin
      if (gram_loaded) begin
        gram_batches <= gram_batches + 2'd1;
      end
      loads_ready <= (gram_batches != plan_batch) && (mf_ahead >= 8'd4) && (prior_ahead >= 8'd4);
    end
  end

  assign first_item = (plan_iteration == 3'd1) && (plan_pos == 2'd0);
  assign last_item  = (plan_iteration == batch_iterations);
  assign may_start  = (!first_item || loads_ready) && (!last_item || credit != 3'd0);

  always_comb begin
    candidate.run       = may_start;
    candidate.first     = (plan_iteration == 3'd1);
    candidate.last      = last_item;
    candidate.batch_end = last_item && (plan_pos == 2'd3) && (plan_group == 5'd23);
    candidate.pos       = plan_pos;
    candidate.sc        = {plan_group, plan_pos};
    candidate.rb        = plan_rb;
    candidate.bank      = plan_batch[0];
  end

  // PLANNING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_batch     <= '0;
      plan_group     <= '0;
      plan_rb        <= '0;
      plan_third     <= '0;
      plan_iteration <= 3'd1;
      plan_pos       <= '0;
      group_base     <= '0;
      planned        <= '0;
    end else if (plan_now) begin
      planned <= candidate;
      if (may_start) begin
        plan_pos <= plan_pos + 2'd1;
        if (plan_pos == 2'd3) begin
          if (!last_item) begin
            plan_iteration <= plan_iteration + 3'd1;
          end else begin
            plan_iteration <= 3'd1;
            group_base     <= group_base + 8'd4;
            if (plan_group == 5'd23) begin
              plan_group <= '0;
              plan_rb    <= '0;
              plan_third <= '0;
              plan_batch <= plan_batch + 2'd1;
            end else begin
              plan_group <= plan_group + 5'd1;
              if (plan_third == 2'd2) begin
                plan_third <= '0;
                plan_rb    <= plan_rb + 3'd1;
              end else begin
                plan_third <= plan_third + 2'd1;
              end
            end
          end
        end
      end
    end
  end

  // EGRESS CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'd4;
    end else begin
      case ({plan_now && may_start && last_item, credit_return})
        2'b10:   credit <= credit - 3'd1;
        2'b01:   credit <= credit + 3'd1;
        default: credit <= credit;
      endcase
    end
  end

  // PLAN QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
    end else if (issue_now) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
      queue[2] <= queue[3];
      queue[3] <= planned;
    end
  end

  // COMMAND OUTPUT
  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid      <= 1'b0;
      cmd_run        <= 1'b0;
      cmd_pos        <= '0;
      cmd_sc         <= '0;
      cmd_rb         <= '0;
      cmd_bank       <= 1'b0;
      cmd_inv_run    <= 1'b0;
      cmd_inv_bank   <= 1'b0;
      cmd_inv_rb     <= '0;
      hub_pos        <= '0;
      cmd_last       <= 1'b0;
      cmd_next_first <= 1'b0;
      cmd_next_sc    <= '0;
    end else begin
      cmd_valid <= issue_now;
      if (issue_now) begin
        cmd_run        <= head.run;
        cmd_pos        <= head.pos;
        cmd_sc         <= head.sc;
        cmd_rb         <= head.rb;
        cmd_bank       <= head.bank;
        cmd_inv_run    <= cmd_run;
        cmd_inv_bank   <= cmd_bank;
        cmd_inv_rb     <= cmd_rb;
        cmd_last       <= head.run && head.last;
        cmd_next_first <= planned.run && planned.first;
        cmd_next_sc    <= planned.sc;
        // A warm start for slot n+4 can only meet a slot n at its last iteration or empty
        hub_pos        <= (planned.run && planned.first) ? planned.pos : head.pos;
      end
    end
  end

  // BANK RELEASE AND DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_end_history <= '0;
      measure_history   <= '0;
      gram_release      <= 1'b0;
      mf_release        <= 1'b0;
      drained           <= 1'b0;
    end else begin
      gram_release <= issue_now && batch_end_history[2];
      mf_release   <= issue_now && batch_end_history[1];
      drained      <= issue_now && batch_end_history[4];
      if (issue_now) begin
        batch_end_history <= {batch_end_history[3:0], head.run && head.batch_end};
        measure_history   <= {measure_history[1:0], head.run && !head.last};
      end
    end
  end

  // The cluster up words of a slot are due 47 cycles after its command leaves the sequencer
  assign exchange_expected = (timer == 4'd15) && measure_history[2];

endmodule
