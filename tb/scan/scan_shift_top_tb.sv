`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 9;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       random_state;
  int                cycles;
  int                seed;

  // test_mode selects clk_scan at every clock mux, so the functional clocks stay low
  rfft_top dut (
    .clk_core(1'b0),
    .clk_if(1'b0),
    .clk_scan(shift_clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .rst_if_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_data(384'd0),
    .link_valid(8'd0),
    .link_marker(8'd0),
    .out_data(),
    .out_tag(),
    .out_last(),
    .out_valid(),
    .out_ready(1'b0),
    .clk_cfg_out(),
    .axil_awaddr(16'd0),
    .axil_awprot(3'd0),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_bresp(),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_araddr(16'd0),
    .axil_arprot(3'd0),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_rdata(),
    .axil_rresp(),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .irq()
  );

  // one line a cycle: the value shifted in and the chain outputs before that edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 16000;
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
