// Four-state check that no control output is unknown after reset.
`timescale 1ps/1ps
module sic_xcheck_tb;

  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic [127:0] in_data     = '0;
  logic         prior_valid = 1'b0;
  logic         prior_ready;
  logic [63:0]  prior_data  = '0;
  logic         llr_valid;
  logic         llr_ready   = 1'b1;
  logic [63:0]  llr_data;
  logic         psel        = 1'b0;
  logic         penable     = 1'b0;
  logic         pwrite      = 1'b0;
  logic [11:0]  paddr       = '0;
  logic [31:0]  pwdata      = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en     = 1'b0;
  logic [23:0]  scan_in     = '0;
  logic [23:0]  scan_out;

  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  always #508 clk = ~clk;
  always #5000 pclk = ~pclk;

  sic_top dut (.*);

  // CONTROL OUTPUTS
  // Top ports and every partition's valid and command inputs, which are the
  // top's control outputs toward the partitions.
  wire [31:0] control = {
    in_ready, prior_ready, llr_valid, pready, pslverr,
    dut.u_cluster0.cmd_valid, dut.u_cluster0.cmd_run, dut.u_cluster0.cmd_inv_run,
    dut.u_cluster0.wr_valid, dut.u_cluster1.wr_valid, dut.u_cluster2.wr_valid, dut.u_cluster3.wr_valid,
    dut.u_cluster0.dn_valid, dut.u_cluster3.dn_valid, dut.u_cluster0.cfg_valid, dut.u_cluster0.up_valid,
    dut.u_cluster3.up_valid, dut.u_hub.cmd_valid, dut.u_hub.cmd_run, dut.u_hub.cmd_last,
    dut.u_hub.cmd_next_first, dut.u_hub.up0_valid, dut.u_hub.prior_valid, dut.u_hub.prior_ready,
    dut.u_hub.cfg_valid, dut.u_hub.eg_valid, dut.u_hub.stat_exch_err, dut.u_hub.dn0_valid,
    dut.u_hub.dn3_valid, 3'b000
  };

  initial begin
    repeat (6) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Judge from the first cycle after both synchronizers have released
    repeat (8) @(negedge clk);
    repeat (2000) begin
      @(negedge clk);
      checked_cycles = checked_cycles + 1;
      if ($isunknown(control) || $isunknown(prdata)) begin
        if (unknown_cycles == 0)
          $display("unknown control output at %0t ps: %b", $time, control);
        unknown_cycles = unknown_cycles + 1;
      end
    end

    if (unknown_cycles == 0)
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked_cycles);
    else
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
