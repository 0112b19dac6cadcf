// LLR egress packer: four subcarrier records sent as 9 beats of 64 bits.
module sic_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eg_valid,
  input  logic [575:0] eg_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         credit_return,     // pulse, a record's last beat has left
  input  logic         record_sent,       // pulse, last beat taken on llr_
  output logic [15:0]  records_sent
);

  logic [575:0] records [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   occupancy;
  logic [3:0]   beat;
  logic         beat_taken;
  logic         record_done;

  // RECORD STORE
  // A record is written whole and stays in place while its beats are read.
  // Shifting the record down a beat at a time needed the beat handshake at
  // all 2,304 record flops, which missed the period by 279 ps at the top
  // (run route2); the beat select now reads from registered pointers only.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (eg_valid && write_pointer == 2'(i)) begin
        records[i] <= eg_data;
      end
    end
  end

  // BEAT SELECT
  assign out_valid   = (occupancy != 3'd0);
  assign out_data    = records[read_pointer][64 * beat +: 64];
  assign out_last    = (beat == 4'd8);
  assign beat_taken  = out_valid && out_ready;
  assign record_done = beat_taken && out_last;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      beat          <= '0;
      credit_return <= 1'b0;
      records_sent  <= '0;
    end else begin
      credit_return <= record_done;
      if (eg_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      case ({eg_valid, record_done})
        2'b10:   occupancy <= occupancy + 3'd1;
        2'b01:   occupancy <= occupancy - 3'd1;
        default: occupancy <= occupancy;
      endcase
      if (beat_taken) begin
        if (out_last) begin
          beat         <= '0;
          read_pointer <= read_pointer + 2'd1;
        end else begin
          beat <= beat + 4'd1;
        end
      end
      if (record_sent) begin
        records_sent <= records_sent + 16'd1;
      end
    end
  end

endmodule
