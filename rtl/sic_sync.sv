// Two-flop synchronizer for one level signal.
module sic_sync (
  input  logic clk,     // receiving clock
  input  logic rst_n,   // receiving domain's synchronized reset
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Asynchronous reset keeps these flops out of the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
