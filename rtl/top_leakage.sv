module top_leakage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   seq_lane_mask,
  input  logic [7:0]   arrive_valid,
  input  logic [7:0]   arrive_first,
  input  logic [7:0]   arrive_len256,
  input  logic [2:0]   frame_profile,

  input  logic         lk_acc_req,
  input  logic         lk_acc_we,
  input  logic         lk_acc_sel,
  input  logic [7:0]   lk_acc_addr,
  input  logic [127:0] lk_acc_wdata,
  output logic         lk_acc_ack,
  output logic [127:0] lk_acc_rdata,

  output logic [255:0] leak_template
);

  logic [7:0]   lane_valid;
  logic         sample_valid;
  logic         sample_first;
  logic         sample_len256;
  logic [9:0]   sample_index;
  logic [7:0]   point;
  logic         near_bin;
  logic [2:0]   bin;
  logic [2:0]   sample_profile;

  logic [9:0]   next_index;
  logic         frame_len256;
  logic [2:0]   frame_profile_q;

  logic [1:0]   group_active;
  logic [1:0]   datapath_read;
  logic         datapath_any;
  logic         access_take;
  logic         access_busy;
  logic         access_wait1;
  logic         access_wait2;

  logic [1:0]   mem_ce;
  logic [1:0]   mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_rdata [2];

  // sample position, lanes in lockstep
  assign lane_valid = arrive_valid & seq_lane_mask;
  assign sample_valid = |lane_valid;
  assign sample_first = |(lane_valid & arrive_first);
  assign sample_len256 = sample_first ? |(lane_valid & arrive_len256) : frame_len256;
  assign sample_index = sample_first ? 10'd0 : next_index;
  assign sample_profile = sample_first ? frame_profile : frame_profile_q;
  assign point = sample_index[9:2];

  // bins 0 to 7 sit at points whose low five (256) or four (128) bits are zero
  always_comb begin
    if (sample_len256) begin
      near_bin = (point[4:0] == 5'd0);
      bin = {point[5], point[6], point[7]};
    end else begin
      near_bin = (point[3:0] == 4'd0);
      bin = {point[4], point[5], point[6]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 10'd0;
      frame_len256 <= 1'b0;
      frame_profile_q <= 3'd0;
    end else if (sample_valid) begin
      next_index <= sample_index + 10'd1;
      if (sample_first) begin
        frame_len256 <= sample_len256;
        frame_profile_q <= frame_profile;
      end
    end
  end

  // memory ports: datapath read first, access in a cycle with no template read
  assign group_active = {|seq_lane_mask[7:4], |seq_lane_mask[3:0]};
  assign datapath_read = {2{sample_valid & near_bin}} & group_active;
  assign datapath_any = sample_valid & near_bin;
  assign access_take = lk_acc_req & ~access_busy & ~datapath_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 2'b00;
      access_busy <= 1'b0;
      access_wait1 <= 1'b0;
      access_wait2 <= 1'b0;
      lk_acc_ack <= 1'b0;
    end else begin
      mem_ce[0] <= datapath_read[0] | (access_take & ~lk_acc_sel);
      mem_ce[1] <= datapath_read[1] | (access_take & lk_acc_sel);
      // the register block clears its request in the cycle after the ack
      if (access_take) begin
        access_busy <= 1'b1;
      end else if (lk_acc_ack) begin
        access_busy <= 1'b0;
      end
      access_wait1 <= access_take;
      access_wait2 <= access_wait1;
      lk_acc_ack <= access_wait2;
    end
  end

  always_ff @(posedge clk) begin
    mem_we[0] <= access_take & lk_acc_we & ~lk_acc_sel;
    mem_we[1] <= access_take & lk_acc_we & lk_acc_sel;
    mem_addr <= datapath_any ? {sample_profile, bin, sample_index[1:0]} : lk_acc_addr;
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    // write data comes straight from the register block, which holds it from the request
    // until after the ack
    mem_sp_256x128 u_template (
      .clk(clk),
      .ce(mem_ce[m]),
      .we(mem_we[m]),
      .addr(mem_addr),
      .wdata(lk_acc_wdata),
      .rdata(mem_rdata[m])
    );

    // each bank registers its own part of the template, so the macro output goes to a flop
    // beside the bank and the subtraction starts from a local register
    assign leak_template[128*m +: 128] = mem_rdata[m];
  end

  always_ff @(posedge clk) begin
    lk_acc_rdata <= lk_acc_sel ? mem_rdata[1] : mem_rdata[0];
  end

endmodule
