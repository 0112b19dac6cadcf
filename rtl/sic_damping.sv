// Damping of one estimate field toward its new soft map.
module sic_damping #(
  parameter int WIDTH = 10
) (
  input  logic signed [WIDTH-1:0] x_old,
  input  logic signed [WIDTH-1:0] x_map,
  input  logic        [4:0]       beta,    // sixteenths, 0 to 16
  output logic signed [WIDTH-1:0] x_new
);

  logic signed [WIDTH:0]   difference;
  logic signed [WIDTH+5:0] step;

  assign difference = (WIDTH+1)'(x_map) - (WIDTH+1)'(x_old);
  // beta = 16 is the only value with bit 4 set, so it bypasses the product
  assign step       = beta[4] ? (WIDTH+6)'(difference) <<< 4 : difference * signed'({1'b0, beta[3:0]});
  assign x_new      = x_old + step[WIDTH+3:4];

endmodule
