module rfft_lane #(
  parameter int W = 12
) (
  input  logic        clk_core,
  input  logic        clk_if,
  input  logic        rst_core_n,
  input  logic        rst_if_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [47:0] link_data,
  input  logic        link_valid,
  input  logic        link_marker,

  input  logic        ctl_grp,
  input  logic        ctl_start,
  input  logic        ctl_join,
  input  logic [9:0]  ctl_npts,
  input  logic        ctl_pop,
  input  logic        ctl_pop_zero,
  input  logic        ctl_pop_par,
  input  logic        ctl_emit,
  input  logic        ctl_emit_par,
  input  logic        ctl_fill,
  input  logic        ctl_first,
  input  logic        ctl_len256,
  input  logic [7:0]  ctl_scale,
  input  logic [9:0]  ctl_mu,
  input  logic [15:0] ctl_coef,

  output logic        sts_ready,
  output logic        sts_head_marker,
  output logic        sts_overflow,
  output logic        sts_underflow,
  output logic [5:0]  sts_level,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_first,
  output logic        res_len256,
  output logic        res_err
);

  // scan chains are stitched by the flow
  assign scan_out = 4'b0000;

  // resets
  logic rst_core_sync_n;
  logic rst_if_sync_n;
  logic link_side_reset_n;

  cell_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  // Either reset clears the FIFO write side, so that both pointers always restart together
  // and the link takes no word while the core side that reads it is in reset.
  assign link_side_reset_n = rst_if_n && rst_core_n;

  cell_reset_sync u_if_reset_sync (
    .clk(clk_if),
    .rst_async_n(link_side_reset_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_if_sync_n)
  );

  // command inputs
  logic        grp_q;
  logic        start_q;
  logic        join_q;
  logic [9:0]  npts_q;
  logic        pop_q;
  logic        pop_zero_q;
  logic        pop_par_q;
  logic        emit_q;
  logic        emit_par_q;
  logic        fill_q;
  logic        first_q;
  logic        len256_q;
  logic [7:0]  scale_q;
  logic [9:0]  mu_q;
  logic [15:0] coef_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      grp_q <= 1'b0;
    end else begin
      grp_q <= ctl_grp;
    end
  end

  always_ff @(posedge clk_core) begin
    start_q <= ctl_start;
    join_q <= ctl_join;
    npts_q <= ctl_npts;
    pop_q <= ctl_pop;
    pop_zero_q <= ctl_pop_zero;
    pop_par_q <= ctl_pop_par;
    emit_q <= ctl_emit;
    emit_par_q <= ctl_emit_par;
    fill_q <= ctl_fill;
    first_q <= ctl_first;
    len256_q <= ctl_len256;
    scale_q <= ctl_scale;
    mu_q <= ctl_mu;
    coef_q <= ctl_coef;
  end

  // link FIFO
  logic [5:0]  level;
  logic [47:0] head_data;
  logic        head_marker;
  logic        next_marker;
  logic        offset_marker;
  logic        overflow;
  logic        link_reset;
  logic        fifo_read;
  logic [4:0]  offset;

  lane_link_fifo #(
    .DEPTH(32),
    .WIDTH(48)
  ) u_fifo (
    .clk_if(clk_if),
    .rst_if_n(rst_if_sync_n),
    .test_mode(test_mode),
    .link_valid(link_valid),
    .link_marker(link_marker),
    .link_data(link_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_sync_n),
    .read(fifo_read),
    .offset(offset),
    .level(level),
    .head_data(head_data),
    .head_marker(head_marker),
    .next_marker(next_marker),
    .offset_marker(offset_marker),
    .overflow(overflow),
    .link_reset(link_reset)
  );

  // chirp tracking
  logic       capture_first;
  logic       capture_second;
  logic       shift_valid;
  logic       shift_zero;
  logic       shift_par;
  logic [1:0] chirp_err;

  lane_control u_control (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .grp(grp_q),
    .start(start_q),
    .join_chirp(join_q),
    .npts(npts_q),
    .pop(pop_q),
    .pop_zero(pop_zero_q),
    .pop_par(pop_par_q),
    .level(level),
    .head_marker(head_marker),
    .next_marker(next_marker),
    .offset_marker(offset_marker),
    .overflow(overflow),
    .link_reset(link_reset),
    .read(fifo_read),
    .offset(offset),
    .capture_first(capture_first),
    .capture_second(capture_second),
    .shift_valid(shift_valid),
    .shift_zero(shift_zero),
    .shift_par(shift_par),
    .chirp_err(chirp_err),
    .sts_ready(sts_ready),
    .sts_head_marker(sts_head_marker),
    .sts_overflow(sts_overflow),
    .sts_underflow(sts_underflow),
    .sts_level(sts_level)
  );

  // the two words of a pop, taken from the FIFO head in consecutive cycles
  logic [47:0] word_first;
  logic [47:0] word_second;

  always_ff @(posedge clk_core) begin
    if (capture_first) begin
      word_first <= head_data;
    end
    if (capture_second) begin
      word_second <= head_data;
    end
  end

  // emits wait two cycles so that they see the taps after the pop of their group
  localparam int TAG_W = 12;

  logic             emit_d1;
  logic             emit_d2;
  logic             emit_par_d1;
  logic             emit_par_d2;
  logic [9:0]       mu_d1;
  logic [9:0]       mu_d2;
  logic [10:0]      info_d1;
  logic [10:0]      info_d2;
  logic [15:0]      coef_d1;
  logic [15:0]      coef_d2;
  logic [TAG_W-1:0] emit_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      emit_d1 <= 1'b0;
      emit_d2 <= 1'b0;
    end else begin
      emit_d1 <= grp_q && emit_q;
      emit_d2 <= emit_d1;
    end
  end

  always_ff @(posedge clk_core) begin
    emit_par_d1 <= emit_par_q;
    emit_par_d2 <= emit_par_d1;
    mu_d1 <= mu_q;
    mu_d2 <= mu_d1;
    info_d1 <= {scale_q, len256_q, first_q, fill_q};
    info_d2 <= info_d1;
    coef_d1 <= coef_q;
    coef_d2 <= coef_d1;
  end

  // tag of an emit: {scale, len256, first, fill, err}
  assign emit_tag = {info_d2, chirp_err[emit_par_d2] && !info_d2[0]};

  // resampler
  logic             sample_valid;
  logic [1:0]       sample_channel;
  logic [13:0]      sample_re;
  logic [13:0]      sample_im;
  logic [TAG_W-1:0] sample_tag;
  logic [15:0]      sample_next_coef;

  lane_resampler #(
    .TAG_W(TAG_W)
  ) u_resampler (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .shift_valid(shift_valid),
    .shift_zero(shift_zero),
    .shift_par(shift_par),
    .shift_data({word_second, word_first}),
    .emit_valid(emit_d2),
    .emit_fill(info_d2[0]),
    .emit_par(emit_par_d2),
    .emit_mu(mu_d2),
    .emit_tag(emit_tag),
    .emit_coef(coef_d2),
    .out_valid(sample_valid),
    .out_channel(sample_channel),
    .out_re(sample_re),
    .out_im(sample_im),
    .out_tag(sample_tag),
    .next_coef(sample_next_coef)
  );

  // window
  localparam int WTAG_W = 12;

  logic              window_valid;
  logic [W-1:0]      window_re;
  logic [W-1:0]      window_im;
  logic [WTAG_W-1:0] window_tag;
  logic [WTAG_W-1:0] sample_info;

  // tag after the window: {first sample, len256, scale, fill, err}
  assign sample_info = {sample_tag[2] && (sample_channel == 2'd0), sample_tag[3],
                        sample_tag[11:4], sample_tag[1:0]};

  lane_window #(
    .W(W),
    .TAG_W(WTAG_W)
  ) u_window (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .in_valid(sample_valid),
    .in_re(sample_re),
    .in_im(sample_im),
    .next_coef(sample_next_coef),
    .in_tag(sample_info),
    .out_valid(window_valid),
    .out_re(window_re),
    .out_im(window_im),
    .out_tag(window_tag)
  );

  // FFT
  logic         fft_valid;
  logic [W-1:0] fft_re;
  logic [W-1:0] fft_im;
  logic         fft_real;
  logic         fft_first;
  logic         fft_len256;
  logic         fft_err;

  lane_fft #(
    .W(W)
  ) u_fft (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .in_valid(window_valid),
    .in_re(window_re),
    .in_im(window_im),
    .in_real(!window_tag[1]),
    .in_first(window_tag[11]),
    .in_len256(window_tag[10]),
    .in_scale(window_tag[9:2]),
    .in_err(window_tag[0]),
    .out_valid(fft_valid),
    .out_re(fft_re),
    .out_im(fft_im),
    .out_real(fft_real),
    .out_first(fft_first),
    .out_len256(fft_len256),
    .out_err(fft_err)
  );

  // results
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_len256 <= 1'b0;
      res_err <= 1'b0;
    end else begin
      res_valid <= fft_valid && fft_real;
      res_first <= fft_valid && fft_real && fft_first;
      res_len256 <= fft_valid && fft_real && fft_len256;
      res_err <= fft_valid && fft_real && fft_err;
    end
  end

  always_ff @(posedge clk_core) begin
    res_data <= {{(16-W){fft_im[W-1]}}, fft_im, {(16-W){fft_re[W-1]}}, fft_re};
  end

endmodule
