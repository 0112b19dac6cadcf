// Last core reset stage in front of one partition's reset pin.
module sic_reset_stage (
  input  logic clk,
  input  logic rst_n,       // reset pin, asserts asynchronously
  input  logic release_n,   // reset pipe, releases synchronously
  output logic rst_out_n
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_out_n <= 1'b0;
    end else begin
      rst_out_n <= release_n;
    end
  end

endmodule
