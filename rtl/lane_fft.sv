module lane_fft #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic         in_real,
  input  logic         in_first,
  input  logic         in_len256,
  input  logic [7:0]   in_scale,
  input  logic         in_err,
  output logic         out_valid,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im,
  output logic         out_real,
  output logic         out_first,
  output logic         out_len256,
  output logic         out_err
);

  // input register
  logic         sample_valid;
  logic [W-1:0] sample_re;
  logic [W-1:0] sample_im;
  logic         sample_real;
  logic         sample_first;
  logic         sample_len256;
  logic [7:0]   sample_scale;
  logic         sample_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_real <= 1'b0;
      sample_first <= 1'b0;
      sample_len256 <= 1'b0;
      sample_scale <= 8'd0;
      sample_err <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_real <= in_real;
      sample_first <= in_first;
      sample_len256 <= in_len256;
      sample_scale <= in_scale;
      sample_err <= in_err;
    end
  end

  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // stage inputs, butterfly outputs and delay-line ports, indexed by stage
  logic         stage_valid [1:8];
  logic [W-1:0] stage_re [1:8];
  logic [W-1:0] stage_im [1:8];
  logic         sum_valid [1:8];
  logic [W-1:0] sum_re [1:8];
  logic [W-1:0] sum_im [1:8];
  logic [W-1:0] delayed_re [1:8];
  logic [W-1:0] delayed_im [1:8];
  logic [W-1:0] feedback_re [1:8];
  logic [W-1:0] feedback_im [1:8];

  assign stage_valid[1] = sample_valid;
  assign stage_re[1] = sample_re;
  assign stage_im[1] = sample_im;

  // frame tags and stage control
  logic [8:1] strobe;
  logic [8:1] butterfly;
  logic [8:1] scale;
  logic [8:0] position1;
  logic [7:0] position2;
  logic [6:0] position3;
  logic [5:0] position4;
  logic [1:0] turn1;
  logic       turn2;
  logic [7:0] turn3;
  logic [1:0] turn4;
  logic       turn5;
  logic [7:0] turn6;
  logic       turn7;

  assign strobe = {stage_valid[8], stage_valid[7], stage_valid[6], stage_valid[5],
                   stage_valid[4], stage_valid[3], stage_valid[2], stage_valid[1]};

  lane_fft_tags u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .strobe(strobe),
    .in_real(sample_real),
    .in_first(sample_first),
    .in_len256(sample_len256),
    .in_scale(sample_scale),
    .in_err(sample_err),
    .butterfly(butterfly),
    .scale(scale),
    .position1(position1),
    .position2(position2),
    .position3(position3),
    .position4(position4),
    .turn1(turn1),
    .turn2(turn2),
    .turn3(turn3),
    .turn4(turn4),
    .turn5(turn5),
    .turn6(turn6),
    .turn7(turn7),
    .out_real(out_real),
    .out_first(out_first),
    .out_len256(out_len256),
    .out_err(out_err)
  );

  // butterflies
  for (genvar s = 1; s <= 8; s++) begin : g_stage
    lane_fft_stage #(
      .W(W)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(stage_valid[s]),
      .in_re(stage_re[s]),
      .in_im(stage_im[s]),
      .delayed_re(delayed_re[s]),
      .delayed_im(delayed_im[s]),
      .butterfly(butterfly[s]),
      .scale(scale[s]),
      .feedback_re(feedback_re[s]),
      .feedback_im(feedback_im[s]),
      .out_valid(sum_valid[s]),
      .out_re(sum_re[s]),
      .out_im(sum_im[s])
    );
  end

  // delay lines: 512 and 256 samples in single-port macros, 128 and 64 in two-ports
  lane_fft_delay_pair #(
    .W(W),
    .ADDR_BITS(8),
    .TWO_PORT(1'b0)
  ) u_delay1 (
    .clk(clk),
    .rst_n(rst_n),
    .strobe(stage_valid[1]),
    .position(position1),
    .push_re(feedback_re[1]),
    .push_im(feedback_im[1]),
    .head_re(delayed_re[1]),
    .head_im(delayed_im[1])
  );

  lane_fft_delay_pair #(
    .W(W),
    .ADDR_BITS(7),
    .TWO_PORT(1'b0)
  ) u_delay2 (
    .clk(clk),
    .rst_n(rst_n),
    .strobe(stage_valid[2]),
    .position(position2),
    .push_re(feedback_re[2]),
    .push_im(feedback_im[2]),
    .head_re(delayed_re[2]),
    .head_im(delayed_im[2])
  );

  lane_fft_delay_pair #(
    .W(W),
    .ADDR_BITS(6),
    .TWO_PORT(1'b1)
  ) u_delay3 (
    .clk(clk),
    .rst_n(rst_n),
    .strobe(stage_valid[3]),
    .position(position3),
    .push_re(feedback_re[3]),
    .push_im(feedback_im[3]),
    .head_re(delayed_re[3]),
    .head_im(delayed_im[3])
  );

  lane_fft_delay_single #(
    .W(W)
  ) u_delay4 (
    .clk(clk),
    .rst_n(rst_n),
    .strobe(stage_valid[4]),
    .position(position4),
    .push_re(feedback_re[4]),
    .push_im(feedback_im[4]),
    .head_re(delayed_re[4]),
    .head_im(delayed_im[4])
  );

  // 32, 16, 8 and 4 samples in flip-flops
  for (genvar s = 5; s <= 8; s++) begin : g_delay
    lane_fft_delay_flops #(
      .W(W),
      .DEPTH(1024 >> s)
    ) u_delay (
      .clk(clk),
      .test_mode(test_mode),
      .strobe(stage_valid[s]),
      .push_re(feedback_re[s]),
      .push_im(feedback_im[s]),
      .head_re(delayed_re[s]),
      .head_im(delayed_im[s])
    );
  end

  // rotations between the stages
  lane_fft_w8 #(
    .W(W)
  ) u_turn1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[1]),
    .in_re(sum_re[1]),
    .in_im(sum_im[1]),
    .exponent(turn1),
    .out_valid(stage_valid[2]),
    .out_re(stage_re[2]),
    .out_im(stage_im[2])
  );

  lane_fft_rotate #(
    .W(W)
  ) u_turn2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[2]),
    .in_re(sum_re[2]),
    .in_im(sum_im[2]),
    .turn(turn2),
    .out_valid(stage_valid[3]),
    .out_re(stage_re[3]),
    .out_im(stage_im[3])
  );

  lane_fft_twiddle #(
    .W(W)
  ) u_turn3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[3]),
    .in_re(sum_re[3]),
    .in_im(sum_im[3]),
    .index(turn3),
    .out_valid(stage_valid[4]),
    .out_re(stage_re[4]),
    .out_im(stage_im[4])
  );

  lane_fft_w8 #(
    .W(W)
  ) u_turn4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[4]),
    .in_re(sum_re[4]),
    .in_im(sum_im[4]),
    .exponent(turn4),
    .out_valid(stage_valid[5]),
    .out_re(stage_re[5]),
    .out_im(stage_im[5])
  );

  lane_fft_rotate #(
    .W(W)
  ) u_turn5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[5]),
    .in_re(sum_re[5]),
    .in_im(sum_im[5]),
    .turn(turn5),
    .out_valid(stage_valid[6]),
    .out_re(stage_re[6]),
    .out_im(stage_im[6])
  );

  lane_fft_twiddle #(
    .W(W)
  ) u_turn6 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[6]),
    .in_re(sum_re[6]),
    .in_im(sum_im[6]),
    .index(turn6),
    .out_valid(stage_valid[7]),
    .out_re(stage_re[7]),
    .out_im(stage_im[7])
  );

  lane_fft_rotate #(
    .W(W)
  ) u_turn7 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid[7]),
    .in_re(sum_re[7]),
    .in_im(sum_im[7]),
    .turn(turn7),
    .out_valid(stage_valid[8]),
    .out_re(stage_re[8]),
    .out_im(stage_im[8])
  );

  assign out_valid = sum_valid[8];
  assign out_re = sum_re[8];
  assign out_im = sum_im[8];

endmodule
