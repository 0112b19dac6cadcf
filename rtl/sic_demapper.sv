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

  // SCALED SYMBOL
  // Every metric is e, 256 - |e| or 128 - ||e| - 256|, and w >= 0, so each
  // metric times w follows from e*w and multiples of w without more products.
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic        [7:0]  scale;
  logic               qam64;

  always_ff @(posedge clk) begin
    product_re <= layer_re * $signed({1'b0, layer_scale});
    product_im <= layer_im * $signed({1'b0, layer_scale});
    scale      <= layer_scale;
    qam64      <= layer_qam64;
  end

  // BIT METRICS
  // |e*w| is never formed. The outer metric selects 256w - p or 256w + p on
  // the sign of p, and the pair metric splits on whether |p| passes 256w.
  function automatic logic signed [20:0] outer_scaled(input logic signed [19:0] product,
                                                     input logic [7:0] weight);
    logic signed [20:0] scale_256;
    scale_256 = 21'(weight) <<< 8;
    return product[19] ? scale_256 + 21'(product) : scale_256 - 21'(product);
  endfunction

  function automatic logic signed [20:0] pair_scaled(input logic signed [19:0] product,
                                                    input logic [7:0] weight);
    logic signed [20:0] scale_128;
    logic signed [20:0] scale_384;
    logic signed [20:0] outer;
    scale_128 = 21'(weight) <<< 7;
    scale_384 = 21'(weight) * 21'sd384;
    outer     = outer_scaled(product, weight);
    if (outer < 0)
      return product[19] ? scale_384 + 21'(product) : scale_384 - 21'(product);
    return product[19] ? -(scale_128 + 21'(product)) : 21'(product) - scale_128;
  endfunction

  logic signed [20:0] metric [6];   // L0, L1, L2 of the real part, then imaginary, times w
  logic signed [10:0] scaled [6];

  always_comb begin
    metric[0] = 21'(product_re);
    metric[1] = outer_scaled(product_re, scale);
    metric[2] = qam64 ? pair_scaled(product_re, scale) : 21'sd0;
    metric[3] = 21'(product_im);
    metric[4] = outer_scaled(product_im, scale);
    metric[5] = qam64 ? pair_scaled(product_im, scale) : 21'sd0;
  end

  always_ff @(posedge clk) begin
    if (|step[4:1]) begin
      for (int b = 0; b < 6; b++)
        scaled[b] <= metric[b][20:10];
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
