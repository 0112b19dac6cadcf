// Complex multiply-accumulate lane for one row of the cluster's block.
module sic_mac_lane #(
  parameter int ROW = 0
) (
  input  logic                clk,

  // stage C: Gram or inverse field and the shared operand
  input  logic [31:0]         coef_field,
  input  logic signed [15:0]  operand_re,     // c
  input  logic signed [16:0]  operand_sum,    // c + d
  input  logic signed [16:0]  operand_diff,   // d - c
  input  logic [7:0]          operand_var,

  // column tags of the later stages
  input  logic                stage_d_valid,
  input  logic [3:0]          stage_d_col,
  input  logic                stage_e_valid,
  input  logic [3:0]          stage_e_col,
  input  logic                stage_g_valid,
  input  logic [3:0]          stage_g_col,
  input  logic                stage_h_valid,
  input  logic [3:0]          stage_h_col,
  input  logic [31:0]         matched_field,  // z of this row

  output logic signed [15:0]  residual_re,    // for the inverse in the next slot
  output logic signed [15:0]  residual_im,
  output logic signed [11:0]  symbol_re,      // equalized, for the demapper
  output logic signed [11:0]  symbol_im,
  output logic [7:0]          llr_scale
);

  // SATURATION
  function automatic logic signed [15:0] sat16(input logic signed [24:0] value);
    if (value > 25'sd32767)
      return 16'sh7fff;
    if (value < -25'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [19:0] value);
    if (value > 20'sd2047)
      return 12'sh7ff;
    if (value < -20'sd2048)
      return 12'sh800;
    return value[11:0];
  endfunction

  // STAGE D: LANE COPIES
  // The complex product (a + jb)(c + jd) takes three multipliers:
  // k1 = c(a + b), k2 = a(d - c), k3 = b(c + d), real k1 - k3, imaginary k1 + k2.
  logic signed [11:0] coef_re;
  logic signed [11:0] coef_im;
  logic signed [12:0] coef_sum;
  logic        [7:0]  coef_extra;   // |G|^2 or LLR scale
  logic signed [15:0] op_re;
  logic signed [16:0] op_sum;
  logic signed [16:0] op_diff;
  logic        [7:0]  op_var;

  always_ff @(posedge clk) begin
    coef_re    <= coef_field[31:20];
    coef_im    <= coef_field[19:8];
    coef_sum   <= 13'(signed'(coef_field[31:20])) + 13'(signed'(coef_field[19:8]));
    coef_extra <= coef_field[7:0];
    op_re      <= operand_re;
    op_sum     <= operand_sum;
    op_diff    <= operand_diff;
    op_var     <= operand_var;
  end

  // STAGE E: HALF PRODUCTS
  // Each product is split on the coefficient, so that a half has at most
  // seven partial-product rows.
  logic signed [22:0] k1_low;
  logic signed [21:0] k1_high;
  logic signed [22:0] k2_low;
  logic signed [22:0] k2_high;
  logic signed [22:0] k3_low;
  logic signed [22:0] k3_high;
  logic        [15:0] var_product;

  always_ff @(posedge clk) begin
    k1_low      <= op_re * $signed({1'b0, coef_sum[6:0]});
    k1_high     <= op_re * $signed(coef_sum[12:7]);
    k2_low      <= op_diff * $signed({1'b0, coef_re[5:0]});
    k2_high     <= op_diff * $signed(coef_re[11:6]);
    k3_low      <= op_sum * $signed({1'b0, coef_im[5:0]});
    k3_high     <= op_sum * $signed(coef_im[11:6]);
    var_product <= coef_extra * op_var;
  end

  // STAGE F: PRODUCTS
  logic signed [28:0] k1;
  logic signed [28:0] k2;
  logic signed [28:0] k3;
  logic        [19:0] acc_var;

  always_ff @(posedge clk) begin
    k1 <= (29'(k1_high) <<< 7) + 29'(k1_low);
    k2 <= (29'(k2_high) <<< 6) + 29'(k2_low);
    k3 <= (29'(k3_high) <<< 6) + 29'(k3_low);
  end

  // The variance sum is complete two stages ahead of the others and holds
  // until column 0 of the next slot.
  always_ff @(posedge clk) begin
    if (stage_e_valid && stage_e_col == 4'd0)
      acc_var <= 20'(var_product);
    else if (stage_e_valid && stage_e_col < 4'd12)
      acc_var <= acc_var + 20'(var_product);
  end

  // STAGE G: TERMS
  logic signed [28:0] term_re;
  logic signed [28:0] term_im;

  always_ff @(posedge clk) begin
    term_re <= k1 - k3;
    term_im <= k1 + k2;
  end

  // STAGE H: ACCUMULATE
  logic signed [29:0] acc_re;
  logic signed [29:0] acc_im;
  logic               first_term;

  assign first_term = (stage_g_col == 4'd0) || (stage_g_col == 4'd12);

  always_ff @(posedge clk) begin
    if (stage_g_valid) begin
      if (first_term) begin
        acc_re <= 30'(term_re);
        acc_im <= 30'(term_im);
      end else begin
        acc_re <= acc_re + 30'(term_re);
        acc_im <= acc_im + 30'(term_im);
      end
    end
  end

  // RESIDUAL
  // No copy is kept for the inverse. The next slot reads the residual in
  // stage B of columns 12 to 15 and the interference in stage D of column
  // 12 + ROW, and its own column 11 overwrites both at the end of stage D of
  // column 15. A stage added ahead of H would break this.
  logic signed [15:0] matched_re;
  logic signed [15:0] matched_im;
  logic        [7:0]  interference;   // q >>> 12

  assign matched_re = matched_field[31:16];
  assign matched_im = matched_field[15:0];

  always_ff @(posedge clk) begin
    if (stage_h_valid && stage_h_col == 4'd11) begin
      residual_re  <= sat16(25'(matched_re) - 25'(acc_re >>> 7));
      residual_im  <= sat16(25'(matched_im) - 25'(acc_im >>> 7));
      interference <= acc_var[19:12];
    end
  end

  // EQUALIZED SYMBOL
  always_ff @(posedge clk) begin
    if (stage_h_valid && stage_h_col == 4'd15) begin
      symbol_re <= sat12(acc_re[29:10]);
      symbol_im <= sat12(acc_im[29:10]);
    end
  end

  // LLR SCALE
  always_ff @(posedge clk) begin
    if (stage_d_valid && stage_d_col == 4'(12 + ROW)) begin
      if (coef_extra > interference)
        llr_scale <= coef_extra - interference;
      else
        llr_scale <= 8'd0;
    end
  end

endmodule
