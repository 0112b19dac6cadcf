// SRAM port arbitration between slot reads and wr_ loads.
module sic_cluster_loader (
  input  logic         clk,
  input  logic         rst_n,

  // load port
  input  logic         wr_valid,
  input  logic [1:0]   wr_sel,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  // reads, by SRAM: 0 and 1 Gram banks, 2 matched filter
  input  logic [2:0]   read_request,
  input  logic [7:0]   gram_read_addr,
  input  logic [7:0]   mf_read_addr,

  // SRAM pins
  output logic [2:0]   sram_ce,
  output logic [2:0]   sram_we,
  output logic [7:0]   sram_addr [3],
  output logic [127:0] sram_wdata
);

  // PORT REGISTER
  logic         load_valid;
  logic [1:0]   load_sel;
  logic [7:0]   load_addr;
  logic [127:0] load_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= wr_valid && (wr_sel != 2'd3);
  end

  always_ff @(posedge clk) begin
    load_sel  <= wr_sel;
    load_addr <= wr_addr;
    load_data <= wr_data;
  end

  // ARBITRATION
  // One write per cycle: a waiting load goes first, and a new load that
  // meets a read or the waiting load takes its place in the buffer.
  logic         held_valid;
  logic [1:0]   held_sel;
  logic [7:0]   held_addr;
  logic [127:0] held_data;
  logic         held_write;
  logic         load_write;
  logic         load_wait;

  assign held_write = held_valid && !read_request[held_sel];
  assign load_write = load_valid && !read_request[load_sel] && !held_write;
  assign load_wait  = load_valid && !load_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (load_wait)
      held_valid <= 1'b1;
    else if (held_write)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_wait) begin
      held_sel  <= load_sel;
      held_addr <= load_addr;
      held_data <= load_data;
    end
  end

  // The ingress order leaves the buffer empty whenever a load must wait
  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_wait && held_valid && !held_write));

  // SRAM PINS
  logic [1:0] write_sel;
  logic [7:0] write_addr;

  assign write_sel  = held_write ? held_sel : load_sel;
  assign write_addr = held_write ? held_addr : load_addr;
  assign sram_wdata = held_write ? held_data : load_data;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sram_we[s]   = (held_write || load_write) && (write_sel == 2'(s));
      sram_ce[s]   = read_request[s] || sram_we[s];
      sram_addr[s] = read_request[s] ? (s == 2 ? mf_read_addr : gram_read_addr) : write_addr;
    end
  end

endmodule
