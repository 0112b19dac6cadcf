// Max-log demapper, one layer a cycle, writing the LLR word output register.
module sic_demapper (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,        // symbols and scales load this cycle
  input  logic [3:0]    modulation,   // per layer, 1 for 64-QAM
  input  logic [47:0]   symbol_re,    // 12 bits per layer
  input  logic [47:0]   symbol_im,
  input  logic [31:0]   llr_scale,    // 8 bits per layer

  output logic          up_valid,
  output logic [143:0]  up_data
);

  // SEQUENCE
  // step[k] is high k+1 cycles after start. Layer m is selected at step[m],
  // scaled at step[m+1] and written at step[m+2].
  logic [5:0] step;
  logic [3:0] modulation_keep;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step <= '0;
    else
      step <= {step[4:0], start};
  end

  always_ff @(posedge clk) begin
    if (start)
      modulation_keep <= modulation;
  end

  // LAYER SELECT
  logic signed [11:0] layer_re;
  logic signed [11:0] layer_im;
  logic        [7:0]  layer_scale;
  logic               layer_qam64;

  always_comb begin
    layer_re    = '0;
    layer_im    = '0;
    layer_scale = '0;
    layer_qam64 = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (step[m]) begin
        layer_re    = layer_re | symbol_re[12*m +: 12];
        layer_im    = layer_im | symbol_im[12*m +: 12];
        layer_scale = layer_scale | llr_scale[8*m +: 8];
        layer_qam64 = layer_qam64 | modulation_keep[m];
      end
    end
  end

  // BIT METRICS
  // |e| reaches 2048, so the metrics are formed in 13 bits and fit 12 after
  function automatic logic signed [12:0] magnitude(input logic signed [11:0] value);
    logic signed [12:0] wide;
    wide = 13'(value);
    return (wide < 0) ? -wide : wide;
  endfunction

  function automatic logic signed [11:0] outer_metric(input logic signed [11:0] value);
    return 12'(13'sd256 - magnitude(value));
  endfunction

  function automatic logic signed [11:0] pair_metric(input logic signed [11:0] value);
    logic signed [12:0] offset;
    offset = magnitude(value) - 13'sd256;
    if (offset < 0)
      offset = -offset;
    return 12'(13'sd128 - offset);
  endfunction

  logic signed [11:0] metric [6];   // L0, L1, L2 of the real part, then imaginary
  logic        [7:0]  metric_scale;

  always_ff @(posedge clk) begin
    if (|step[3:0]) begin
      metric[0]    <= layer_re;
      metric[1]    <= outer_metric(layer_re);
      metric[2]    <= layer_qam64 ? pair_metric(layer_re) : 12'sd0;
      metric[3]    <= layer_im;
      metric[4]    <= outer_metric(layer_im);
      metric[5]    <= layer_qam64 ? pair_metric(layer_im) : 12'sd0;
      metric_scale <= layer_scale;
    end
  end

  // SCALE
  logic signed [20:0] product [6];
  logic signed [10:0] scaled [6];

  always_comb begin
    for (int b = 0; b < 6; b++)
      product[b] = 21'(metric[b]) * 21'($signed({1'b0, metric_scale}));
  end

  always_ff @(posedge clk) begin
    if (|step[4:1]) begin
      for (int b = 0; b < 6; b++)
        scaled[b] <= product[b][20:10];
    end
  end

  // SATURATE
  function automatic logic signed [5:0] sat6(input logic signed [10:0] value);
    if (value > 11'sd31)
      return 6'sd31;
    if (value < -11'sd32)
      return -6'sd32;
    return value[5:0];
  endfunction

  logic [35:0] llr_set;

  always_comb begin
    for (int b = 0; b < 6; b++)
      llr_set[6*b +: 6] = sat6(scaled[b]);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (step[m+2])
        up_data[36*m +: 36] <= llr_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      up_valid <= 1'b0;
    else
      up_valid <= step[5];
  end

endmodule
