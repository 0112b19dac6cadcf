// Pipeline station: one register stage for a valid and its data.
module sic_station #(
  parameter int WIDTH       = 8,
  parameter int VALID_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [WIDTH-1:0]       in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [WIDTH-1:0]       out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data has no enable because the valid qualifies it at the far side
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
