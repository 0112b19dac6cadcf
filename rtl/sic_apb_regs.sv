// APB3 register file on pclk.
module sic_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,          // synchronized presetn
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [2:0]  iterations,
  output logic [4:0]  damping,
  output logic [15:0] modulation,
  input  logic        status_load,        // pclk pulse, status snapshot is stable
  input  logic        status_configured,
  input  logic [15:0] status_records,
  input  logic [1:0]  status_errors,
  input  logic [7:0]  status_round_trip
);

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_ITER   = 12'h004;
  localparam logic [11:0] ADDR_DAMP   = 12'h008;
  localparam logic [11:0] ADDR_MOD    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERR    = 12'h014;
  localparam logic [11:0] ADDR_RT     = 12'h018;
  localparam logic [31:0] ID_VALUE    = 32'h5349_4301;

  logic        configured;
  logic [15:0] records;
  logic [1:0]  errors;
  logic [7:0]  round_trip;
  logic        ready;
  logic        capture;
  logic        write_access;
  logic        listed;
  logic [31:0] read_value;
  logic [1:0]  error_clear;
  logic [2:0]  iterations_written;
  logic [4:0]  damping_written;

  // DECODE
  assign capture      = psel && !(penable && pready);
  assign write_access = psel && penable && pwrite && pready;

  always_comb begin
    listed     = 1'b1;
    read_value = '0;
    case (paddr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_ITER:   read_value = {29'd0, iterations};
      ADDR_DAMP:   read_value = {27'd0, damping};
      ADDR_MOD:    read_value = {16'd0, modulation};
      ADDR_STATUS: read_value = {records, 15'd0, configured};
      ADDR_ERR:    read_value = {30'd0, errors};
      ADDR_RT:     read_value = {24'd0, round_trip};
      default:     listed     = 1'b0;
    endcase
  end

  // Clamping is applied to the whole written word, so 8 in ITER stores 4
  always_comb begin
    if (pwdata == 32'd0) begin
      iterations_written = 3'd1;
    end else if (pwdata > 32'd4) begin
      iterations_written = 3'd4;
    end else begin
      iterations_written = pwdata[2:0];
    end
    if (pwdata > 32'd16) begin
      damping_written = 5'd16;
    end else begin
      damping_written = pwdata[4:0];
    end
  end

  // RESPONSE
  // pready waits one cycle after the reset so that prdata holds a value captured out of reset
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign pready = apb_rst_n && ready;

  // Read data and error are registered before the access phase ends
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (capture) begin
      prdata  <= read_value;
      pslverr <= !listed;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      iterations <= 3'd3;
      damping    <= 5'd8;
      modulation <= '0;
    end else if (write_access) begin
      if (paddr == ADDR_ITER) begin
        iterations <= iterations_written;
      end
      if (paddr == ADDR_DAMP) begin
        damping <= damping_written;
      end
      if (paddr == ADDR_MOD) begin
        modulation <= pwdata[15:0];
      end
    end
  end

  // STATUS REGISTERS
  assign error_clear = (write_access && paddr == ADDR_ERR) ? pwdata[1:0] : 2'b00;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      configured <= 1'b0;
      records    <= '0;
      errors     <= '0;
      round_trip <= '0;
    end else begin
      if (status_load) begin
        configured <= status_configured;
        records    <= status_records;
        round_trip <= status_round_trip;
      end
      // A new error wins over a clear in the same cycle
      errors <= (errors & ~error_clear) | (status_load ? status_errors : 2'b00);
    end
  end

endmodule
