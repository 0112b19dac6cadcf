// Complex multiply-accumulate lane for one row of the cluster's block.
module sic_mac_lane #(
  parameter int ROW = 0
) (
  input  logic                clk,

  input  logic [3:0]          stage_b_col,

  // stage C: Gram or inverse field, shared operand
  input  logic                stage_c_valid,
  input  logic [31:0]         coef_field,
  input  logic signed [15:0]  operand_re,     // c
  input  logic signed [16:0]  operand_sum,    // c + d
  input  logic signed [16:0]  operand_diff,   // d - c
  input  logic [7:0]          operand_var,

  // later stages
  input  logic                stage_d_valid,
  input  logic [3:0]          stage_d_col,
  input  logic                stage_e_valid,
  input  logic                stage_f_valid,
  input  logic [3:0]          stage_f_col,
  input  logic                stage_g_valid,
  input  logic [3:0]          stage_g_col,
  input  logic [31:0]         matched_field,  // z of this row

  output logic signed [15:0]  residual_re,    // previous slot, for the inverse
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

  // STAGE C: LANE COPIES
  // The complex product (a + jb)(c + jd) takes three multipliers:
  // k1 = c(a + b), k2 = a(d - c), k3 = b(c + d), real k1 - k3, imaginary k1 + k2.
  logic signed [11:0] coef_re;
  logic signed [11:0] coef_im;
  logic signed [12:0] coef_sum;
  logic        [7:0]  coef_extra;   // |G|^2 or LLR scale
  logic signed [16:0] op_re;
  logic signed [16:0] op_sum;
  logic signed [16:0] op_diff;
  logic        [7:0]  op_var;

  always_ff @(posedge clk) begin
    if (stage_c_valid) begin
      coef_re    <= coef_field[31:20];
      coef_im    <= coef_field[19:8];
      coef_sum   <= 13'(signed'(coef_field[31:20])) + 13'(signed'(coef_field[19:8]));
      coef_extra <= coef_field[7:0];
      op_re      <= 17'(operand_re);
      op_sum     <= operand_sum;
      op_diff    <= operand_diff;
      op_var     <= operand_var;
    end
  end

  // Hand the residual over to the inverse before the next slot overwrites
  // it. The copy is made before column 12 reads the first residual.
  logic signed [15:0] residual_hold_re;
  logic signed [15:0] residual_hold_im;
  logic        [7:0]  interference_hold;
  logic        [7:0]  interference;     // q >>> 12 of the slot being inverted

  always_ff @(posedge clk) begin
    if (stage_b_col == 4'd11) begin
      residual_re  <= residual_hold_re;
      residual_im  <= residual_hold_im;
      interference <= interference_hold;
    end
  end

  // LLR scale of this row
  always_ff @(posedge clk) begin
    if (stage_d_valid && stage_d_col == 4'(12 + ROW)) begin
      if (coef_extra > interference)
        llr_scale <= coef_extra - interference;
      else
        llr_scale <= 8'd0;
    end
  end

  // STAGE D: HALF PRODUCTS
  // A full 12x17 product does not fit one cycle at the slow corner, so each
  // operand is split at bit 9 and the halves are multiplied separately.
  logic signed [21:0] common_low;
  logic signed [20:0] common_high;
  logic signed [20:0] im_low;
  logic signed [19:0] im_high;
  logic signed [20:0] re_low;
  logic signed [19:0] re_high;
  logic        [15:0] var_product;

  always_ff @(posedge clk) begin
    if (stage_d_valid) begin
      common_low  <= coef_sum * $signed({1'b0, op_re[8:0]});
      common_high <= coef_sum * $signed(op_re[16:9]);
      im_low      <= coef_re * $signed({1'b0, op_diff[8:0]});
      im_high     <= coef_re * $signed(op_diff[16:9]);
      re_low      <= coef_im * $signed({1'b0, op_sum[8:0]});
      re_high     <= coef_im * $signed(op_sum[16:9]);
      var_product <= coef_extra * op_var;
    end
  end

  // STAGE E: TERMS
  logic signed [28:0] term_re;
  logic signed [28:0] term_im;
  logic        [15:0] term_var;

  always_ff @(posedge clk) begin
    if (stage_e_valid) begin
      term_re  <= ((29'(common_high) - 29'(re_high)) <<< 9) + 29'(common_low) - 29'(re_low);
      term_im  <= ((29'(common_high) + 29'(im_high)) <<< 9) + 29'(common_low) + 29'(im_low);
      term_var <= var_product;
    end
  end

  // STAGE F: ACCUMULATE
  logic signed [29:0] acc_re;
  logic signed [29:0] acc_im;
  logic        [19:0] acc_var;
  logic               first_term;

  assign first_term = (stage_f_col == 4'd0) || (stage_f_col == 4'd12);

  always_ff @(posedge clk) begin
    if (stage_f_valid) begin
      if (first_term) begin
        acc_re <= 30'(term_re);
        acc_im <= 30'(term_im);
      end else begin
        acc_re <= acc_re + 30'(term_re);
        acc_im <= acc_im + 30'(term_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_f_valid && stage_f_col == 4'd0)
      acc_var <= 20'(term_var);
    else if (stage_f_valid && stage_f_col < 4'd12)
      acc_var <= acc_var + 20'(term_var);
  end

  // STAGE G: RESIDUAL
  logic signed [15:0] matched_re;
  logic signed [15:0] matched_im;

  assign matched_re = matched_field[31:16];
  assign matched_im = matched_field[15:0];

  always_ff @(posedge clk) begin
    if (stage_g_valid && stage_g_col == 4'd11) begin
      residual_hold_re  <= sat16(25'(matched_re) - 25'(acc_re >>> 7));
      residual_hold_im  <= sat16(25'(matched_im) - 25'(acc_im >>> 7));
      interference_hold <= acc_var[19:12];
    end
  end

  // STAGE G: EQUALIZED SYMBOL
  always_ff @(posedge clk) begin
    if (stage_g_valid && stage_g_col == 4'd15) begin
      symbol_re <= sat12(acc_re[29:10]);
      symbol_im <= sat12(acc_im[29:10]);
    end
  end

endmodule
