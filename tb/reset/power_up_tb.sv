`timescale 1ns/1ps

module power_up_tb;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LANE_MASK = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h52464654;

  // every reset asserted 0.1 ns after a clk_core edge for this many cycles, released together
  int reset_cycles = 20;
  int rounds = 200;
  int seed = 1;

  // the clk_cfg reset is released on the 11th clk_core edge after a release and the ready signals
  // rise on the 12th at the earliest
  int quiet_edges = 11;
  int least_cfg_edges = 4;
  int timeout_edges = 300;

  logic         clk_core = 1'b0;
  logic         clk_if = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rst_if_n = 1'b1;
  logic [8:0]   scan_out;
  logic [255:0] out_data;
  logic [23:0]  out_tag;
  logic         out_last;
  logic         out_valid;
  logic         clk_cfg_out;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [15:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         irq;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_if = !clk_if;
  end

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
    .axil_awaddr(axil_awaddr),
    .axil_awprot(3'd0),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(4'hF),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arprot(3'd0),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .irq(irq)
  );

  int  failures = 0;
  int  failed_rounds = 0;
  int  round = 0;
  bit  round_failed;
  bit  in_reset = 1'b0;
  int  cfg_edges;
  int  edges_after;
  bit  quiet;
  bit  offered_early;
  int  first_ready_edge;

  function automatic void fail(input string text);
    failures++;
    round_failed = 1'b1;
    if (failures <= 40) begin
      $display("FAIL power-up %0d: %s at %0.2f ns", round, text, $realtime);
    end
  endfunction

  // slave outputs as they stand at the next rising edge
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;

  always @(negedge clk_core) begin
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_bvalid = axil_bvalid;
    s_arready = axil_arready;
    s_rvalid = axil_rvalid;
    s_rdata = axil_rdata;
  end

  always @(posedge clk_cfg_out) begin
    if (in_reset) begin
      cfg_edges++;
    end
  end

  // no ready and no response from the release up to the 12th clk_core edge after it
  always @(posedge clk_core) begin
    if (quiet) begin
      edges_after++;
      if (first_ready_edge == 0 && (s_awready === 1'b1 || s_arready === 1'b1)) begin
        first_ready_edge = edges_after;
      end
      if (edges_after <= quiet_edges && (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0 ||
                                         s_bvalid !== 1'b0 || s_rvalid !== 1'b0)) begin
        if (!offered_early) begin
          fail($sformatf("ready or response on clk_core edge %0d after the release (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         edges_after, s_awready, s_wready, s_arready, s_bvalid, s_rvalid));
        end
        offered_early = 1'b1;
      end
    end
  end

  // the start state of the rst_cfg_n sequence and the slave, as a power-up may leave them
  task automatic power_up_state(input bit stopped);
    if (stopped) begin
      dut.u_clocking.u_cfg_reset_sync.stage1 = 1'b0;
      dut.u_clocking.u_cfg_reset_sync.stage2 = 1'b0;
      dut.u_clocking.cfg_reset_chain = 8'hFF;
      dut.u_clocking.divider_stop_q = 1'b1;
      dut.u_clocking.divider_q = 1'b0;
      dut.u_clocking.divider_copy_q = 1'b0;
      dut.u_axil.awready_q = 1'b1;
      dut.u_axil.arready_q = 1'b1;
      dut.u_axil.bvalid_q = 1'b1;
      dut.u_axil.rvalid_q = 1'b1;
    end else begin
      dut.u_clocking.u_cfg_reset_sync.stage1 = 1'($urandom);
      dut.u_clocking.u_cfg_reset_sync.stage2 = 1'($urandom);
      dut.u_clocking.cfg_reset_chain = 8'($urandom);
      dut.u_clocking.divider_stop_q = 1'($urandom);
      dut.u_clocking.divider_q = 1'($urandom);
      // a copy unlike the divider lasts one edge and only trips the hand-over check inside the reset
      dut.u_clocking.divider_copy_q = dut.u_clocking.divider_q;
      dut.u_clocking.cfg_reset_q = 8'($urandom);
      dut.u_clocking.handover_block_q = 1'($urandom);
      dut.u_clocking.cfg_clear_q = 1'($urandom);
      dut.u_clocking.cfg_edge_q = 1'($urandom);
      dut.u_axil.aw_held = 1'($urandom);
      dut.u_axil.awready_q = 1'($urandom);
      dut.u_axil.w_held = 1'($urandom);
      dut.u_axil.wready_q = 1'($urandom);
      dut.u_axil.bvalid_q = 1'($urandom);
      dut.u_axil.ar_held = 1'($urandom);
      dut.u_axil.arready_q = 1'($urandom);
      dut.u_axil.rvalid_q = 1'($urandom);
    end
  endtask

  // one access on its own channels; the master drives 0.25 ns after a clk_cfg_out rising edge
  task automatic write(input logic [15:0] address, input logic [31:0] value, output bit ok);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int waited = 0;

    ok = 1'b0;
    axil_awaddr = address;
    axil_wdata = value;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (!ok && waited < timeout_edges) begin
      @(posedge clk_cfg_out);
      waited++;
      if (s_bvalid && !(aw_done && w_done)) begin
        fail($sformatf("bvalid before the write to %h was taken", address));
      end else if (s_bvalid) begin
        ok = 1'b1;
      end
      if (axil_awvalid && s_awready) begin
        aw_done = 1'b1;
      end
      if (axil_wvalid && s_wready) begin
        w_done = 1'b1;
      end
      #0.25;
      axil_awvalid = !aw_done;
      axil_wvalid = !w_done;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (!ok) begin
      fail($sformatf("write to %h not answered", address));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value, output bit ok);
    bit ar_done = 1'b0;
    int waited = 0;

    ok = 1'b0;
    value = 'x;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while (!ok && waited < timeout_edges) begin
      @(posedge clk_cfg_out);
      waited++;
      if (s_rvalid && !ar_done) begin
        fail($sformatf("rvalid before the read of %h was taken", address));
      end else if (s_rvalid) begin
        ok = 1'b1;
        value = s_rdata;
      end
      if (axil_arvalid && s_arready) begin
        ar_done = 1'b1;
      end
      #0.25;
      axil_arvalid = !ar_done;
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    if (!ok) begin
      fail($sformatf("read of %h not answered", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit ok;

    read(address, value, ok);
    if (ok && (value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, written %h", address, value, expected));
    end
  endtask

  task automatic power_up(input bit stopped);
    bit write_ok;
    bit read_ok;
    logic [31:0] id;

    round_failed = 1'b0;
    offered_early = 1'b0;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_if_n = 1'b0;
    power_up_state(stopped);
    in_reset = 1'b1;
    cfg_edges = 0;
    repeat (reset_cycles) begin
      @(posedge clk_core);
    end
    if (cfg_edges < least_cfg_edges) begin
      fail($sformatf("clk_cfg_out rose %0d times during the reset", cfg_edges));
    end
    if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0 || s_bvalid !== 1'b0 || s_rvalid !== 1'b0) begin
      fail("a ready or response is still offered at the end of the reset");
    end
    #0.1;
    in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_if_n = 1'b1;
    edges_after = 0;
    first_ready_edge = 0;
    quiet = 1'b1;

    // a write and a read offered from the release on, then a second write and both read back
    fork
      write(REG_IRQ_ENABLE, 32'h3F, write_ok);
      read(REG_ID, id, read_ok);
    join
    quiet = 1'b0;
    if (round == 0) begin
      $display("power-up 0: clk_cfg_out rose %0d times in the reset, first ready on clk_core edge %0d after the release",
               cfg_edges, first_ready_edge);
    end
    if (read_ok && id !== ID_VALUE) begin
      fail($sformatf("ID reads %h", id));
    end
    write(REG_LANE_MASK, 32'h0F, write_ok);
    expect_read(REG_IRQ_ENABLE, 32'h3F, 32'h3F);
    expect_read(REG_LANE_MASK, 32'h0F, 32'hFF);
    if (round_failed) begin
      failed_rounds++;
    end
  endtask

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up(1'b1);
    for (round = 1; round < rounds; round++) begin
      power_up(1'b0);
    end
    $display("power-ups %0d, failed %0d (the first from the stopped sequence)", rounds, failed_rounds);
    $display("POWER_UP failures %0d", failures);
    $finish;
  end

  // a power-up that never ends
  initial begin
    #(1.0 * 400 * (rounds + 10) * 2);
    $display("FAIL timeout after %0.2f ns", $realtime);
    $display("POWER_UP failures %0d", failures + 1);
    $finish;
  end

endmodule
