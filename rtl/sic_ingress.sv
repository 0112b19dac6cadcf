// Ingress burst parser that loads the cluster SRAMs.
module sic_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  // west clusters 0 and 1
  output logic         wr0_valid,
  output logic [1:0]   wr0_sel,
  output logic [7:0]   wr0_addr,
  output logic [127:0] wr0_data,
  output logic         wr1_valid,
  output logic [1:0]   wr1_sel,
  output logic [7:0]   wr1_addr,
  output logic [127:0] wr1_data,
  // shared east bus, one valid for each of clusters 2 and 3
  output logic [1:0]   east_valid,
  output logic [1:0]   east_sel,
  output logic [7:0]   east_addr,
  output logic [127:0] east_data,
  // sequencer
  input  logic         gram_release,      // a Gram bank is free again
  input  logic         mf_release,        // a matched-filter half is free again
  output logic         gram_loaded,       // all four Gram sets of a batch are in
  output logic [7:0]   mf_count,          // subcarriers with matched-filter words, modulo 256
  output logic         header_error
);

  localparam logic [3:0] KIND_GRAM = 4'd1;
  localparam logic [3:0] KIND_MF   = 4'd2;
  localparam logic [2:0] NEXT_MF   = 3'd4;

  logic         in_burst;
  logic [2:0]   next_header;     // 0 to 3 Gram set of that cluster, 4 matched filter
  logic [8:0]   word_count;
  logic [1:0]   batch;
  logic [1:0]   gram_released;
  logic [1:0]   mf_released;
  logic [127:0] expected_header;
  logic         header_match;
  logic         target_free;
  logic         accept;
  logic         write_word;
  logic         burst_end;
  logic         is_mf;
  logic [1:0]   destination;
  logic [1:0]   write_sel;
  logic [7:0]   write_addr;
  logic [1:0]   gram_in_use;
  logic [1:0]   mf_in_use;

  // HEADER CHECK
  assign is_mf = (next_header == NEXT_MF);

  always_comb begin
    expected_header = '0;
    if (is_mf) begin
      expected_header[127:124] = KIND_MF;
    end else begin
      expected_header[127:124] = KIND_GRAM;
      expected_header[121:120] = next_header[1:0];
    end
  end

  assign header_match = (in_data == expected_header);

  // Batch b may load once batch b-2 has released the same bank or half
  assign gram_in_use = batch - gram_released;
  assign mf_in_use   = batch - mf_released;
  assign target_free = is_mf ? (mf_in_use != 2'd2) : (gram_in_use != 2'd2);

  assign in_ready   = in_burst || !header_match || target_free;
  assign accept     = in_valid && in_ready;
  assign write_word = accept && in_burst;
  assign burst_end  = is_mf ? (word_count == 9'd383) : (word_count == 9'd127);

  // BURST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst    <= 1'b0;
      next_header <= '0;
      word_count  <= '0;
      batch       <= '0;
    end else if (accept) begin
      if (!in_burst) begin
        in_burst   <= header_match;
        word_count <= '0;
      end else if (burst_end) begin
        in_burst <= 1'b0;
        if (is_mf) begin
          next_header <= '0;
          batch       <= batch + 2'd1;
        end else begin
          next_header <= next_header + 3'd1;
        end
      end else begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // RELEASE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_released <= '0;
      mf_released   <= '0;
    end else begin
      if (gram_release) begin
        gram_released <= gram_released + 2'd1;
      end
      if (mf_release) begin
        mf_released <= mf_released + 2'd1;
      end
    end
  end

  // WRITE ADDRESS
  always_comb begin
    if (is_mf) begin
      destination = word_count[1:0];
      write_sel   = 2'd2;
      write_addr  = {batch[0], word_count[8:2]};
    end else begin
      destination = next_header[1:0];
      write_sel   = {1'b0, batch[0]};
      write_addr  = {1'b0, word_count[6:0]};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr0_valid    <= 1'b0;
      wr1_valid    <= 1'b0;
      east_valid   <= '0;
      gram_loaded  <= 1'b0;
      mf_count     <= '0;
      header_error <= 1'b0;
    end else begin
      wr0_valid     <= write_word && (destination == 2'd0);
      wr1_valid     <= write_word && (destination == 2'd1);
      east_valid[0] <= write_word && (destination == 2'd2);
      east_valid[1] <= write_word && (destination == 2'd3);
      gram_loaded   <= write_word && burst_end && (next_header == 3'd3);
      header_error  <= accept && !in_burst && !header_match;
      if (write_word && is_mf && (word_count[1:0] == 2'd3)) begin
        mf_count <= mf_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr0_sel   <= write_sel;
    wr0_addr  <= write_addr;
    wr0_data  <= in_data;
    wr1_sel   <= write_sel;
    wr1_addr  <= write_addr;
    wr1_data  <= in_data;
    east_sel  <= write_sel;
    east_addr <= write_addr;
    east_data <= in_data;
  end

endmodule
