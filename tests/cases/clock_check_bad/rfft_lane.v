module rfft_lane (
  clk_core, clk_if, rst_core_n, rst_if_n, test_mode, scan_en, scan_in, scan_out,
  link_data, link_valid, link_marker, ctl_start, sts_ready, res_data, res_valid
);
  input clk_core;
  input clk_if;
  input rst_core_n;
  input rst_if_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [1:0] link_data;
  input link_valid;
  input link_marker;
  input ctl_start;
  output sts_ready;
  output [1:0] res_data;
  output res_valid;

  wire core_clock;
  wire gated_clock;

  BUFx4_ASAP7_75t_R u_root (.A(clk_core), .Y(core_clock));
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clock), .ENA(ctl_start), .SE(test_mode), .GCLK(gated_clock));

  SDFHx1_ASAP7_75t_R free_0 (.CLK(core_clock), .D(link_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R free_1 (.CLK(core_clock), .D(link_data[1]), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R free_2 (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[2]), .QN(res_data[0]));
  SDFHx1_ASAP7_75t_R gated_0 (.CLK(gated_clock), .D(link_valid), .SE(scan_en), .SI(link_marker), .QN(res_data[1]));
  SDFHx1_ASAP7_75t_R link_0 (.CLK(clk_if), .D(rst_if_n), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));

  assign sts_ready = 1'b0;
  assign res_valid = 1'b0;
endmodule
