// Exchange round-trip monitor.
module sic_rt_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       exchange_expected,   // a measured slot's up words are due now
  input  logic       up_valid,            // cluster 0 port
  input  logic [2:0] dn_valid,            // cluster 1 to 3 ports
  output logic [7:0] round_trip
);

  logic       active;
  logic [7:0] count;
  logic [2:0] seen;
  logic [2:0] seen_now;

  assign seen_now = seen | dn_valid;

  // The value counts register edges, so an estimate loaded at the end of cycle T+8 reads 9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      count      <= '0;
      seen       <= '0;
      round_trip <= '0;
    end else if (exchange_expected && up_valid) begin
      active <= 1'b1;
      count  <= 8'd1;
      seen   <= '0;
    end else if (active) begin
      count <= count + 8'd1;
      seen  <= seen_now;
      if (seen_now == 3'b111) begin
        active     <= 1'b0;
        round_trip <= count + 8'd1;
      end else if (count == 8'd254) begin
        active     <= 1'b0;
        round_trip <= 8'd255;
      end
    end
  end

endmodule
