// Damping of one estimate field toward its new soft map.
module sic_damping #(
  parameter int WIDTH = 10
) (
  input  logic signed [WIDTH-1:0] x_old,
  input  logic signed [WIDTH-1:0] x_map,
  input  logic        [4:0]       beta,    // sixteenths, 0 to 16
  output logic signed [WIDTH-1:0] x_new
);

  // x_new lies between x_old and x_map, so 16 * x_new plus the dropped
  // fraction fits in WIDTH + 4 bits and the sum may wrap above that.
  logic [WIDTH+3:0] difference;
  logic [WIDTH+3:0] sum;

  assign difference = (WIDTH+4)'(x_map) - (WIDTH+4)'(x_old);
  assign sum        = {x_old, 4'd0} + difference * beta[3:0];

  // beta = 16 is the only value with bit 4 set
  assign x_new = beta[4] ? x_map : sum[WIDTH+3:4];

endmodule
