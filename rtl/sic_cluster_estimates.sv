// Estimate register file, one 336-bit entry for each subcarrier in flight.
module sic_cluster_estimates (
  input  logic         clk,

  // write from the exchange
  input  logic         dn_valid,
  input  logic [1:0]   dn_pos,
  input  logic [335:0] dn_data,

  // read for the cancellation
  input  logic [1:0]   read_pos,
  input  logic [3:0]   read_layer,   // other layer j, 0 to 11
  output logic [27:0]  read_estimate
);

  logic [335:0] entry [4];

  // The entries are the partition's input register for dn_data
  always_ff @(posedge clk) begin
    if (dn_valid)
      entry[dn_pos] <= dn_data;
  end

  // READ
  logic [27:0] layer_field [12];

  always_comb begin
    for (int j = 0; j < 12; j++)
      layer_field[j] = entry[read_pos][28*j +: 28];
  end

  // Columns 12 to 15 read residuals instead, so they share the last entry
  always_comb begin
    case (read_layer)
      4'd0:    read_estimate = layer_field[0];
      4'd1:    read_estimate = layer_field[1];
      4'd2:    read_estimate = layer_field[2];
      4'd3:    read_estimate = layer_field[3];
      4'd4:    read_estimate = layer_field[4];
      4'd5:    read_estimate = layer_field[5];
      4'd6:    read_estimate = layer_field[6];
      4'd7:    read_estimate = layer_field[7];
      4'd8:    read_estimate = layer_field[8];
      4'd9:    read_estimate = layer_field[9];
      4'd10:   read_estimate = layer_field[10];
      default: read_estimate = layer_field[11];
    endcase
  end

endmodule
