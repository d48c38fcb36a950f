`timescale 1ns/1ps

`define CHECK_PORT(port) check(`"port`", ^(port) === 1'bx, $sformatf("%b", port));

module reset_four_state_lane_tb;

  // reset lengths in cycles of the reset's own clock, a little over the specification's minimum
  int core_cycles = 6;
  int if_cycles = 5;
  int check_cycles = 1000;


  logic        clk_core = 1'b0;
  logic        clk_if = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_if_n = 1'b0;
  logic [3:0]  scan_out;
  logic        sts_ready;
  logic        sts_head_marker;
  logic        sts_overflow;
  logic        sts_underflow;
  logic [5:0]  sts_level;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_first;
  logic        res_len256;
  logic        res_err;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_if = !clk_if;
  end

  // functional mode, every other input idle
  rfft_lane dut (
    .clk_core(clk_core),
    .clk_if(clk_if),
    .rst_core_n(rst_core_n),
    .rst_if_n(rst_if_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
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
    .sts_ready(sts_ready),
    .sts_head_marker(sts_head_marker),
    .sts_overflow(sts_overflow),
    .sts_underflow(sts_underflow),
    .sts_level(sts_level),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_len256(res_len256),
    .res_err(res_err)
  );

  // release points between edges, each reset counted on its own clock
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("if_cycles=%d", if_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    fork
      #(1.0 * core_cycles + 0.25) rst_core_n = 1'b1;
      #(2.0 * if_cycles + 0.25) rst_if_n = 1'b1;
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

  // res_first, res_len256 and res_err count only with res_valid; res_data carries data, and
  // scan_out is undefined in functional mode
  task automatic check_outputs;
    `CHECK_PORT(sts_ready)
    `CHECK_PORT(sts_head_marker)
    `CHECK_PORT(sts_overflow)
    `CHECK_PORT(sts_underflow)
    `CHECK_PORT(sts_level)
    `CHECK_PORT(res_valid)
    if (res_valid === 1'b1) begin
      `CHECK_PORT(res_first)
      `CHECK_PORT(res_len256)
      `CHECK_PORT(res_err)
    end
  endtask

  initial begin
    wait (rst_core_n && rst_if_n);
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
