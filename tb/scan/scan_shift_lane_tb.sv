`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int CHAINS = 4;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       random_state;
  int                cycles;
  int                seed;

  // chains 0 to 2 run on clk_core and chain 3 on clk_if, both taken from clk_scan at the top in shift mode
  rfft_lane dut (
    .clk_core(shift_clk),
    .clk_if(shift_clk),
    .rst_core_n(1'b1),
    .rst_if_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_data(48'd0),
    .link_valid(1'b0),
    .link_marker(1'b0),
    .ctl_grp(1'b0),
    .ctl_start(1'b0),
    .ctl_join(1'b0),
    .ctl_npts(10'd0),
    .ctl_pop(1'b0),
    .ctl_pop_zero(1'b0),
    .ctl_pop_par(1'b0),
    .ctl_emit(1'b0),
    .ctl_emit_par(1'b0),
    .ctl_fill(1'b0),
    .ctl_first(1'b0),
    .ctl_len256(1'b0),
    .ctl_scale(8'd0),
    .ctl_mu(10'd0),
    .ctl_coef(16'd0),
    .sts_ready(),
    .sts_head_marker(),
    .sts_overflow(),
    .sts_underflow(),
    .sts_level(),
    .res_data(),
    .res_valid(),
    .res_first(),
    .res_len256(),
    .res_err()
  );

  // one line a cycle: the value shifted in and the chain outputs before that edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);

    // clock gate latches settle in a low phase first
    #20;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
      scan_in = random_state[63 -: CHAINS];
      #1;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #4 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
