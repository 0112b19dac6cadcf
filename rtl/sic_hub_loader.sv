// Priors beat assembly and priors store occupancy for the hub.
module sic_hub_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prior_valid,
  output logic         prior_ready,
  input  logic [63:0]  prior_data,
  input  logic         release_sc,      // a last-iteration slot has arrived
  input  logic         write_allowed,
  input  logic         map_allowed,
  output logic         write_go,
  output logic [1:0]   write_pair,      // SRAM word pair of the record, 0 to 2
  output logic         map_go,
  output logic [575:0] record,
  output logic [6:0]   record_sc,
  output logic         record_bank
);

  localparam int BATCH_SIZE = 96;

  logic [3:0] beat;
  logic       full;
  logic [6:0] stored;        // subcarriers held and not yet released
  logic       accept;
  logic       record_start;
  logic       record_end;
  logic [3:0] beat_next;
  logic       full_next;
  logic [6:0] stored_next;

  // BEAT ASSEMBLY
  assign accept       = prior_valid & prior_ready;
  assign record_start = accept & (beat == 4'd0);
  assign record_end   = accept & (beat == 4'd8);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 9; t++) begin
      if (accept && beat == 4'(t)) begin
        record[64*t +: 64] <= prior_data;
      end
    end
  end

  // RECORD CONSUMPTION
  // The five words are written first, then the record enters the soft map.
  assign write_go = full & (write_pair != 2'd3) & write_allowed;
  assign map_go   = full & (write_pair == 2'd3) & map_allowed;

  // OCCUPANCY AND READY
  always_comb begin
    beat_next = beat;
    if (record_end) begin
      beat_next = 4'd0;
    end else if (accept) begin
      beat_next = beat + 4'd1;
    end

    full_next = record_end | (full & ~map_go);

    stored_next = stored;
    if (record_start && !release_sc) begin
      stored_next = stored + 7'd1;
    end else if (!record_start && release_sc && stored != 7'd0) begin
      stored_next = stored - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat        <= 4'd0;
      full        <= 1'b0;
      write_pair  <= 2'd0;
      record_sc   <= 7'd0;
      record_bank <= 1'b0;
      stored      <= 7'd0;
      prior_ready <= 1'b0;
    end else begin
      beat   <= beat_next;
      full   <= full_next;
      stored <= stored_next;

      if (record_end) begin
        write_pair <= 2'd0;
      end else if (write_go) begin
        write_pair <= write_pair + 2'd1;
      end

      if (map_go) begin
        if (record_sc == 7'(BATCH_SIZE - 1)) begin
          record_sc   <= 7'd0;
          record_bank <= ~record_bank;
        end else begin
          record_sc <= record_sc + 7'd1;
        end
      end

      prior_ready <= ~full_next & ((beat_next != 4'd0) | (stored_next < 7'(BATCH_SIZE)));
    end
  end

endmodule
