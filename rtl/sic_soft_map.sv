// Soft map of one layer a cycle in three pipeline stages, with damping.
module sic_soft_map (
  input  logic        clk,
  input  logic [35:0] extrinsic,       // LLR set, zero for a warm start
  input  logic [35:0] prior,           // LLR set
  input  logic        qam64,           // stage 1
  input  logic [4:0]  beta,            // stage 2
  input  logic        damp,            // stage 2
  input  logic        keep_old,        // stage 2
  input  logic [27:0] x_old,           // stage 2
  output logic [27:0] estimate_next,   // stage 2 result, unregistered
  output logic [27:0] estimate
);

  // T[a] = round(127 * tanh(a / 8)), constant from a = 25 on
  function automatic logic [6:0] tanh_level(input logic [6:0] magnitude);
    logic [6:0] level;
    case (magnitude)
      7'd0:    level = 7'd0;
      7'd1:    level = 7'd16;
      7'd2:    level = 7'd31;
      7'd3:    level = 7'd46;
      7'd4:    level = 7'd59;
      7'd5:    level = 7'd70;
      7'd6:    level = 7'd81;
      7'd7:    level = 7'd89;
      7'd8:    level = 7'd97;
      7'd9:    level = 7'd103;
      7'd10:   level = 7'd108;
      7'd11:   level = 7'd112;
      7'd12:   level = 7'd115;
      7'd13:   level = 7'd118;
      7'd14:   level = 7'd120;
      7'd15:   level = 7'd121;
      7'd16:   level = 7'd122;
      7'd17:   level = 7'd123;
      7'd18:   level = 7'd124;
      7'd19:   level = 7'd125;
      7'd20:   level = 7'd125;
      7'd21:   level = 7'd126;
      7'd22:   level = 7'd126;
      7'd23:   level = 7'd126;
      7'd24:   level = 7'd126;
      default: level = 7'd127;
    endcase
    return level;
  endfunction

  // Squarer with the symmetric partial products folded into nine rows
  function automatic logic [17:0] square(input logic [8:0] value);
    logic [17:0] sum;
    sum = 18'd0;
    for (int i = 0; i < 9; i++) begin
      if (value[i]) begin
        sum = sum + (((18'(value) >> (i+1)) << 2 | 18'd1) << (2*i));
      end
    end
    return sum;
  endfunction

  // PRIOR ADD AND TANH TABLE
  // Each bit is kept as sign and magnitude (t = -T[a] for a negative LLR),
  // so the products below are unsigned.
  logic [5:0] negative;
  logic [6:0] level [6];
  logic [5:0] negative_next;
  logic [6:0] level_next [6];

  for (genvar m = 0; m < 6; m++) begin : g_bit
    logic signed [6:0] llr;
    logic        [6:0] magnitude;

    assign llr              = 7'(signed'(extrinsic[6*m +: 6])) + 7'(signed'(prior[6*m +: 6]));
    assign magnitude        = llr[6] ? 7'(-llr) : 7'(llr);
    assign negative_next[m] = llr[6];
    assign level_next[m]    = tanh_level(magnitude);
  end

  logic [13:0] pair_level_next [2];    // T1 * T2 of each component

  assign pair_level_next[0] = level_next[1] * level_next[2];
  assign pair_level_next[1] = level_next[4] * level_next[5];

  logic [13:0] pair_level [2];

  always_ff @(posedge clk) begin
    negative      <= negative_next;
    level         <= level_next;
    pair_level    <= pair_level_next;
  end

  // STAGE 1: MEAN MAGNITUDE AND SYMBOL ENERGY
  logic       mean_negative  [2];
  logic [8:0] mean_magnitude [2];
  logic [17:0] energy        [2];

  for (genvar part = 0; part < 2; part++) begin : g_stage1
    logic               s0;
    logic               s1;
    logic               s2;
    logic signed [7:0]  t1;
    logic signed [7:0]  t2;
    logic signed [14:0] t1_t2;
    logic signed [7:0]  pair_ceiling;     // ceil(t1 * t2 / 128)
    logic signed [10:0] level_sum;
    logic        [9:0]  outer;            // m1, 132 to 893
    logic        [17:0] mean_product;
    logic signed [19:0] energy_sum;

    assign s0 = negative[3*part];
    assign s1 = negative[3*part+1];
    assign s2 = negative[3*part+2];
    assign t1 = s1 ? -signed'({1'b0, level[3*part+1]}) : signed'({1'b0, level[3*part+1]});
    assign t2 = s2 ? -signed'({1'b0, level[3*part+2]}) : signed'({1'b0, level[3*part+2]});

    assign t1_t2        = (s1 ^ s2) ? -signed'({1'b0, pair_level[part]}) : signed'({1'b0, pair_level[part]});
    assign pair_ceiling = (s1 ^ s2) ? -signed'({1'b0, pair_level[part][13:7]})
                                    : signed'(8'((15'(pair_level[part]) + 15'd127) >> 7));

    // m1 = 512 - ((t1 * (256 - t2)) >>> 7) for 64-QAM and 2 * (256 - t1)
    // for 16-QAM, which lets both modulations share the >> 8 of the mean.
    assign level_sum = 11'sd512 - (11'(t1) <<< 1) + (qam64 ? 11'(pair_ceiling) : 11'sd0);
    assign outer     = level_sum[9:0];

    assign mean_product = level[3*part] * outer + (s0 ? 18'd255 : 18'd0);

    assign energy_sum = (qam64 ? 20'sd86016 : 20'sd81920) - (20'(t1) <<< 9)
                      + (qam64 ? (20'(t1_t2) <<< 1) - (20'(t2) <<< 7) : 20'sd0);

    always_ff @(posedge clk) begin
      mean_negative[part]  <= s0;
      mean_magnitude[part] <= mean_product[16:8];
      energy[part]         <= energy_sum[17:0];
    end
  end

  // STAGE 2: VARIANCE
  logic signed [9:0] mean     [2];
  logic        [17:0] variance [2];
  logic        [18:0] variance_sum;
  logic        [7:0]  variance_map;

  for (genvar part = 0; part < 2; part++) begin : g_stage2
    logic [18:0] difference;

    assign mean[part]     = mean_negative[part] ? -signed'({1'b0, mean_magnitude[part]})
                                                : signed'({1'b0, mean_magnitude[part]});
    assign difference     = {1'b0, energy[part]} - {1'b0, square(mean_magnitude[part])};
    assign variance[part] = difference[18] ? 18'd0 : difference[17:0];
  end

  assign variance_sum = {1'b0, variance[0]} + {1'b0, variance[1]};
  assign variance_map = variance_sum[18] ? 8'd255 : variance_sum[17:10];

  // DAMPING
  logic signed [9:0] damped_real;
  logic signed [9:0] damped_imag;
  logic signed [8:0] damped_variance;

  sic_damping #(.WIDTH(10)) u_damp_real (
    .x_old (x_old[27:18]),
    .x_map (mean[0]),
    .beta  (beta),
    .x_new (damped_real)
  );

  sic_damping #(.WIDTH(10)) u_damp_imag (
    .x_old (x_old[17:8]),
    .x_map (mean[1]),
    .beta  (beta),
    .x_new (damped_imag)
  );

  sic_damping #(.WIDTH(9)) u_damp_variance (
    .x_old ({1'b0, x_old[7:0]}),
    .x_map ({1'b0, variance_map}),
    .beta  (beta),
    .x_new (damped_variance)
  );

  always_comb begin
    if (damp) begin
      estimate_next = {damped_real, damped_imag, damped_variance[7:0]};
    end else if (keep_old) begin
      estimate_next = x_old;
    end else begin
      estimate_next = {mean[0], mean[1], variance_map};
    end
  end

  always_ff @(posedge clk) begin
    estimate <= estimate_next;
  end

endmodule
