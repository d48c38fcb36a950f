`timescale 1ns/1ps

`define CHECK_PORT(port) check(`"port`", ^(port) === 1'bx, $sformatf("%b", port));

module reset_four_state_tb;

  // reset lengths in cycles of the reset's own clock, a little over the specification's minimum
  int core_cycles = 6;
  int if_cycles = 5;
  int cfg_cycles = 14;
  int check_cycles = 1000;


  logic         clk_core = 1'b0;
  logic         clk_if = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_if_n = 1'b0;
  logic [8:0]   scan_out;
  logic [255:0] out_data;
  logic [23:0]  out_tag;
  logic         out_last;
  logic         out_valid;
  logic         clk_cfg_out;
  logic         axil_awready;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         irq;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_if = !clk_if;
  end

  // clk_scan stopped, functional mode, every other input idle
  rfft_top dut (
    .clk_core(clk_core),
    .clk_if(clk_if),
    .clk_scan(1'b0),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_if_n(rst_if_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .link_data(384'd0),
    .link_valid(8'd0),
    .link_marker(8'd0),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .clk_cfg_out(clk_cfg_out),
    .axil_awaddr(16'd0),
    .axil_awprot(3'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_araddr(16'd0),
    .axil_arprot(3'd0),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .irq(irq)
  );

  // release points between edges, each reset counted on its own clock
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("if_cycles=%d", if_cycles));
    void'($value$plusargs("cfg_cycles=%d", cfg_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    fork
      #(1.0 * core_cycles + 0.25) rst_core_n = 1'b1;
      #(2.0 * if_cycles + 0.25) rst_if_n = 1'b1;
      #(1.0 * cfg_cycles + 0.25) rst_cfg_n = 1'b1;
    join
  end

  // one report for each output the first time it is unknown, from the last release on
  string reported[$];
  int    failures = 0;
  real   released_ns;
  real   last_unknown_ns = -1.0;

  task automatic check(input string name, input logic unknown, input string value);
    if (unknown) begin
      last_unknown_ns = $realtime;
      foreach (reported[i]) begin
        if (reported[i] == name) begin
          return;
        end
      end
      reported.push_back(name);
      failures++;
      $display("FAIL %s = %s at %0.2f ns, %0.2f ns after the last release", name, value, $realtime,
               $realtime - released_ns);
    end
  endtask

  // control outputs in every cycle, out_tag only with out_valid; out_data and axil_rdata carry data,
  // and scan_out is undefined in functional mode
  task automatic check_outputs;
    `CHECK_PORT(out_valid)
    `CHECK_PORT(out_last)
    `CHECK_PORT(clk_cfg_out)
    `CHECK_PORT(irq)
    `CHECK_PORT(axil_awready)
    `CHECK_PORT(axil_wready)
    `CHECK_PORT(axil_bvalid)
    `CHECK_PORT(axil_bresp)
    `CHECK_PORT(axil_arready)
    `CHECK_PORT(axil_rvalid)
    `CHECK_PORT(axil_rresp)
    if (out_valid === 1'b1) begin
      `CHECK_PORT(out_tag)
    end
  endtask

  initial begin
    wait (rst_core_n && rst_if_n && rst_cfg_n);
    released_ns = $realtime;
    $display("resets released at %0.2f ns", released_ns);
    $display("checked from the release for %0d clk_core cycles", check_cycles);
    repeat (check_cycles) begin
      @(negedge clk_core);
      check_outputs();
    end
    if (failures > 0) begin
      $display("last unknown output at %0.2f ns, %0.2f ns after the last release", last_unknown_ns,
               last_unknown_ns - released_ns);
    end
    $display("RESET_FOUR_STATE failures %0d", failures);
    $finish;
  end

endmodule
