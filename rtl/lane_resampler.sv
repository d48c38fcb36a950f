module lane_resampler #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             shift_valid,
  input  logic             shift_zero,
  input  logic             shift_par,
  input  logic [95:0]      shift_data,

  input  logic             emit_valid,
  input  logic             emit_fill,
  input  logic             emit_par,
  input  logic [9:0]       emit_mu,
  input  logic [TAG_W-1:0] emit_tag,
  input  logic [15:0]      emit_coef,

  output logic             out_valid,
  output logic [1:0]       out_channel,
  output logic [13:0]      out_re,
  output logic [13:0]      out_im,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      next_coef
);

  localparam int LATENCY = 8;

  // taps per channel, index 3 is the newest
  logic signed [11:0] tap_re [4][4];
  logic signed [11:0] tap_im [4][4];
  logic               tap_par [4][4];
  logic               tap_live [4][4];

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      for (int c = 0; c < 4; c++) begin
        for (int t = 0; t < 3; t++) begin
          tap_re[c][t] <= tap_re[c][t+1];
          tap_im[c][t] <= tap_im[c][t+1];
          tap_par[c][t] <= tap_par[c][t+1];
        end
        tap_re[c][3] <= shift_zero ? 12'sd0 : shift_data[24*c +: 12];
        tap_im[c][3] <= shift_zero ? 12'sd0 : shift_data[24*c+12 +: 12];
        tap_par[c][3] <= shift_par;
      end
    end
  end

  // taps that were never loaded since reset read as zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int t = 0; t < 4; t++) begin
          tap_live[c][t] <= 1'b0;
        end
      end
    end else if (shift_valid) begin
      for (int c = 0; c < 4; c++) begin
        for (int t = 0; t < 3; t++) begin
          tap_live[c][t] <= tap_live[c][t+1];
        end
        tap_live[c][3] <= 1'b1;
      end
    end
  end

  // one channel per cycle for four cycles after the emit
  logic             active;
  logic [1:0]       channel;
  logic             emit_fill_q;
  logic             emit_par_q;
  logic [9:0]       emit_mu_q;
  logic [TAG_W-1:0] emit_tag_q;
  logic [15:0]      emit_coef_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel <= '0;
    end else if (emit_valid) begin
      active <= 1'b1;
      channel <= '0;
    end else if (active) begin
      channel <= channel + 2'd1;
      active <= (channel != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      emit_fill_q <= emit_fill;
      emit_par_q <= emit_par;
      emit_mu_q <= emit_mu;
      emit_tag_q <= emit_tag;
      emit_coef_q <= emit_coef;
    end
  end

  // stage 1: select the channel's taps, other parity reads zero
  logic               s1_valid;
  logic [1:0]         s1_channel;
  logic [9:0]         s1_mu;
  logic [TAG_W-1:0]   s1_tag;
  logic [15:0]        s1_coef;
  logic signed [11:0] s1_re [4];
  logic signed [11:0] s1_im [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    s1_channel <= channel;
    s1_mu <= emit_mu_q;
    s1_tag <= emit_tag_q;
    s1_coef <= emit_coef_q;
    for (int t = 0; t < 4; t++) begin
      if (tap_live[channel][t] && tap_par[channel][t] == emit_par_q && !emit_fill_q) begin
        s1_re[t] <= tap_re[channel][t];
        s1_im[t] <= tap_im[channel][t];
      end else begin
        s1_re[t] <= 12'sd0;
        s1_im[t] <= 12'sd0;
      end
    end
  end

  // stage 2: outer = xm1 + x2, inner = x0 + x1, slope = 3*x1 - x0
  // The slope is one 3:2 row and one adder. The +1 of -x0 goes into the free carry LSB.
  function automatic logic [29:0] slope_rows(input logic signed [11:0] x1,
                                             input logic signed [11:0] x0);
    logic [14:0] a;
    logic [14:0] b;
    logic [14:0] c;
    a = 15'(x1);
    b = 15'(x1) << 1;
    c = ~15'(x0);
    return {a ^ b ^ c, ((a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0])), 1'b1};
  endfunction

  logic [29:0] slope_re;
  logic [29:0] slope_im;
  logic [14:0] slope_sum_re;
  logic [14:0] slope_sum_im;

  assign slope_re = slope_rows(s1_re[2], s1_re[1]);
  assign slope_im = slope_rows(s1_im[2], s1_im[1]);

  lane_resampler_sum #(
    .WIDTH(15)
  ) u_slope_re (
    .a(slope_re[29:15]),
    .b(slope_re[14:0]),
    .sum(slope_sum_re)
  );

  lane_resampler_sum #(
    .WIDTH(15)
  ) u_slope_im (
    .a(slope_im[29:15]),
    .b(slope_im[14:0]),
    .sum(slope_sum_im)
  );

  logic signed [12:0] s2_outer_re;
  logic signed [12:0] s2_outer_im;
  logic signed [12:0] s2_inner_re;
  logic signed [12:0] s2_inner_im;
  logic signed [14:0] s2_slope_re;
  logic signed [14:0] s2_slope_im;
  logic signed [11:0] s2_x0_re;
  logic signed [11:0] s2_x0_im;
  logic [9:0]         s2_mu;

  always_ff @(posedge clk) begin
    s2_outer_re <= 13'(s1_re[0]) + 13'(s1_re[3]);
    s2_outer_im <= 13'(s1_im[0]) + 13'(s1_im[3]);
    s2_inner_re <= 13'(s1_re[1]) + 13'(s1_re[2]);
    s2_inner_im <= 13'(s1_im[1]) + 13'(s1_im[2]);
    s2_slope_re <= slope_sum_re;
    s2_slope_im <= slope_sum_im;
    s2_x0_re <= s1_re[1];
    s2_x0_im <= s1_im[1];
    s2_mu <= s1_mu;
  end

  // stage 3: polynomial coefficients, doubled
  logic signed [13:0] s3_c2_re;
  logic signed [13:0] s3_c2_im;
  logic signed [14:0] s3_c1_re;
  logic signed [14:0] s3_c1_im;
  logic signed [11:0] s3_x0_re;
  logic signed [11:0] s3_x0_im;
  logic [9:0]         s3_mu;

  always_ff @(posedge clk) begin
    s3_c2_re <= 14'(s2_outer_re) - 14'(s2_inner_re);
    s3_c2_im <= 14'(s2_outer_im) - 14'(s2_inner_im);
    s3_c1_re <= s2_slope_re - 15'(s2_outer_re);
    s3_c1_im <= s2_slope_im - 15'(s2_outer_im);
    s3_x0_re <= s2_x0_re;
    s3_x0_im <= s2_x0_im;
    s3_mu <= s2_mu;
  end

  // stages 4 and 5: v = c1x2 + ((c2x2 * mu) >>> 10). c1x2 enters the product at weight
  // 2^10, so one sum and one shift give the floored result exactly.
  logic [25:0]        product_u_sum_re;
  logic [25:0]        product_u_sum_im;
  logic [25:0]        product_u_carry_re;
  logic [25:0]        product_u_carry_im;
  logic [25:0]        s4_sum_re;
  logic [25:0]        s4_sum_im;
  logic [25:0]        s4_carry_re;
  logic [25:0]        s4_carry_im;
  logic signed [11:0] s4_x0_re;
  logic signed [11:0] s4_x0_im;
  logic [9:0]         s4_mu;

  lane_resampler_product #(
    .A_W(14),
    .B_W(10),
    .P_W(26)
  ) u_product_u_re (
    .a(s3_c2_re),
    .b(s3_mu),
    .addend(26'(s3_c1_re) <<< 10),
    .sum(product_u_sum_re),
    .carry(product_u_carry_re)
  );

  lane_resampler_product #(
    .A_W(14),
    .B_W(10),
    .P_W(26)
  ) u_product_u_im (
    .a(s3_c2_im),
    .b(s3_mu),
    .addend(26'(s3_c1_im) <<< 10),
    .sum(product_u_sum_im),
    .carry(product_u_carry_im)
  );

  always_ff @(posedge clk) begin
    s4_sum_re <= product_u_sum_re;
    s4_sum_im <= product_u_sum_im;
    s4_carry_re <= product_u_carry_re;
    s4_carry_im <= product_u_carry_im;
    s4_x0_re <= s3_x0_re;
    s4_x0_im <= s3_x0_im;
    s4_mu <= s3_mu;
  end

  logic signed [25:0] sum_v_re;
  logic signed [25:0] sum_v_im;
  logic signed [15:0] s5_v_re;
  logic signed [15:0] s5_v_im;
  logic signed [11:0] s5_x0_re;
  logic signed [11:0] s5_x0_im;
  logic [9:0]         s5_mu;

  lane_resampler_sum #(
    .WIDTH(26)
  ) u_sum_v_re (
    .a(s4_sum_re),
    .b(s4_carry_re),
    .sum(sum_v_re)
  );

  lane_resampler_sum #(
    .WIDTH(26)
  ) u_sum_v_im (
    .a(s4_sum_im),
    .b(s4_carry_im),
    .sum(sum_v_im)
  );

  always_ff @(posedge clk) begin
    s5_v_re <= 16'(sum_v_re >>> 10);
    s5_v_im <= 16'(sum_v_im >>> 10);
    s5_x0_re <= s4_x0_re;
    s5_x0_im <= s4_x0_im;
    s5_mu <= s4_mu;
  end

  // stages 6 and 7: 2*x0 + ((v * mu) >>> 10), the same way
  logic [26:0]        product_w_sum_re;
  logic [26:0]        product_w_sum_im;
  logic [26:0]        product_w_carry_re;
  logic [26:0]        product_w_carry_im;
  logic [26:0]        s6_sum_re;
  logic [26:0]        s6_sum_im;
  logic [26:0]        s6_carry_re;
  logic [26:0]        s6_carry_im;

  lane_resampler_product #(
    .A_W(16),
    .B_W(10),
    .P_W(27)
  ) u_product_w_re (
    .a(s5_v_re),
    .b(s5_mu),
    .addend(27'(s5_x0_re) <<< 11),
    .sum(product_w_sum_re),
    .carry(product_w_carry_re)
  );

  lane_resampler_product #(
    .A_W(16),
    .B_W(10),
    .P_W(27)
  ) u_product_w_im (
    .a(s5_v_im),
    .b(s5_mu),
    .addend(27'(s5_x0_im) <<< 11),
    .sum(product_w_sum_im),
    .carry(product_w_carry_im)
  );

  always_ff @(posedge clk) begin
    s6_sum_re <= product_w_sum_re;
    s6_sum_im <= product_w_sum_im;
    s6_carry_re <= product_w_carry_re;
    s6_carry_im <= product_w_carry_im;
  end

  logic signed [26:0] sum_y_re;
  logic signed [26:0] sum_y_im;
  logic signed [16:0] s7_sum_re;
  logic signed [16:0] s7_sum_im;

  lane_resampler_sum #(
    .WIDTH(27)
  ) u_sum_y_re (
    .a(s6_sum_re),
    .b(s6_carry_re),
    .sum(sum_y_re)
  );

  lane_resampler_sum #(
    .WIDTH(27)
  ) u_sum_y_im (
    .a(s6_sum_im),
    .b(s6_carry_im),
    .sum(sum_y_im)
  );

  always_ff @(posedge clk) begin
    s7_sum_re <= 17'(sum_y_re >>> 10);
    s7_sum_im <= 17'(sum_y_im >>> 10);
  end

  // stage 8: saturate to 14 bits
  function automatic logic signed [13:0] saturate14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end else if (value < -17'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate14(s7_sum_re);
    out_im <= saturate14(s7_sum_im);
  end

  // control beside the data
  logic [LATENCY-2:0] valid_line;
  logic [1:0]         channel_line [LATENCY-1];
  logic [TAG_W-1:0]   tag_line [LATENCY-1];
  logic [15:0]        coef_line [LATENCY-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-3:0], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    channel_line[0] <= s1_channel;
    tag_line[0] <= s1_tag;
    coef_line[0] <= s1_coef;
    for (int i = 1; i < LATENCY - 1; i++) begin
      channel_line[i] <= channel_line[i-1];
      tag_line[i] <= tag_line[i-1];
    end
    for (int i = 1; i < LATENCY - 2; i++) begin
      coef_line[i] <= coef_line[i-1];
    end
  end

  assign out_valid = valid_line[LATENCY-2];
  assign out_channel = channel_line[LATENCY-2];
  assign out_tag = tag_line[LATENCY-2];
  assign next_coef = coef_line[LATENCY-3];

endmodule
