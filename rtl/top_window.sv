module top_window (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_grp,
  input  logic         cmd_start,
  input  logic [7:0]   cmd_join,
  input  logic [9:0]   cmd_npts,
  input  logic         cmd_pop,
  input  logic         cmd_pop_zero,
  input  logic         cmd_pop_par,
  input  logic         cmd_emit,
  input  logic         cmd_emit_par,
  input  logic         cmd_fill,
  input  logic         cmd_first,
  input  logic         cmd_len256,
  input  logic [7:0]   cmd_scale,
  input  logic [9:0]   cmd_mu,
  input  logic [2:0]   cmd_profile,
  input  logic [7:0]   cmd_point,

  input  logic         win_acc_req,
  input  logic         win_acc_we,
  input  logic [7:0]   win_acc_addr,
  input  logic [127:0] win_acc_wdata,
  output logic         win_acc_ack,
  output logic [127:0] win_acc_rdata,

  output logic [7:0]   ctl_grp,
  output logic [7:0]   ctl_start,
  output logic [7:0]   ctl_join,
  output logic [79:0]  ctl_npts,
  output logic [7:0]   ctl_pop,
  output logic [7:0]   ctl_pop_zero,
  output logic [7:0]   ctl_pop_par,
  output logic [7:0]   ctl_emit,
  output logic [7:0]   ctl_emit_par,
  output logic [7:0]   ctl_fill,
  output logic [7:0]   ctl_first,
  output logic [7:0]   ctl_len256,
  output logic [63:0]  ctl_scale,
  output logic [79:0]  ctl_mu,
  output logic [127:0] ctl_coef
);

  localparam int PAIRS = 4;

  // strobes of the command, reset
  typedef struct packed {
    logic grp;
    logic start;
    logic pop;
    logic emit;
  } strobe_t;

  // fields that only matter with a strobe, not reset
  typedef struct packed {
    logic [9:0] npts;
    logic       pop_zero;
    logic       pop_par;
    logic       emit_par;
    logic       fill;
    logic       first;
    logic       len256;
    logic [7:0] scale;
    logic [9:0] mu;
  } field_t;

  strobe_t        cmd_strobe;
  field_t         cmd_field;
  strobe_t        strobe1;
  strobe_t        strobe2;
  strobe_t        strobe3;
  field_t         field1;
  field_t         field2;
  field_t         field3;
  logic [7:0]     join1;
  logic [7:0]     join2;
  logic [7:0]     join3;
  logic [2:0]     select1;
  logic [2:0]     select2;
  logic [15:0]    coef3;

  logic           datapath_read;
  logic           access_take;
  logic           access_busy;
  logic           access_wait1;
  logic           access_wait2;
  logic           mem_ce;
  logic           mem_we;
  logic [7:0]     mem_addr;
  logic [127:0]   mem_rdata;

  assign cmd_strobe.grp = cmd_grp;
  assign cmd_strobe.start = cmd_start;
  assign cmd_strobe.pop = cmd_pop;
  assign cmd_strobe.emit = cmd_emit;

  assign cmd_field.npts = cmd_npts;
  assign cmd_field.pop_zero = cmd_pop_zero;
  assign cmd_field.pop_par = cmd_pop_par;
  assign cmd_field.emit_par = cmd_emit_par;
  assign cmd_field.fill = cmd_fill;
  assign cmd_field.first = cmd_first;
  assign cmd_field.len256 = cmd_len256;
  assign cmd_field.scale = cmd_scale;
  assign cmd_field.mu = cmd_mu;

  // memory port: datapath read first, access in a free cycle
  assign datapath_read = cmd_grp & cmd_emit & ~cmd_fill;
  assign access_take = win_acc_req & ~access_busy & ~datapath_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      access_busy <= 1'b0;
      access_wait1 <= 1'b0;
      access_wait2 <= 1'b0;
      win_acc_ack <= 1'b0;
    end else begin
      mem_ce <= datapath_read | access_take;
      // the register block clears its request in the cycle after the ack
      if (access_take) begin
        access_busy <= 1'b1;
      end else if (win_acc_ack) begin
        access_busy <= 1'b0;
      end
      access_wait1 <= access_take;
      access_wait2 <= access_wait1;
      win_acc_ack <= access_wait2;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= access_take & win_acc_we;
    mem_addr <= datapath_read ? {cmd_profile, cmd_point[7:3]} : win_acc_addr;
  end

  // write data comes straight from the register block, which holds it from the request
  // until after the ack
  mem_sp_256x128 u_table (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(win_acc_wdata),
    .rdata(mem_rdata)
  );

  // access read data, taken in the cycle after the read edge
  always_ff @(posedge clk) begin
    win_acc_rdata <= mem_rdata;
  end

  // command delay, stages 1 to 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe1 <= '0;
      strobe2 <= '0;
      strobe3 <= '0;
    end else begin
      strobe1 <= cmd_strobe;
      strobe2 <= strobe1;
      strobe3 <= strobe2;
    end
  end

  always_ff @(posedge clk) begin
    field1 <= cmd_field;
    field2 <= field1;
    field3 <= field2;
    join1 <= cmd_join;
    join2 <= join1;
    join3 <= join2;
    select1 <= cmd_point[2:0];
    select2 <= select1;
    coef3 <= mem_rdata[16*select2 +: 16];
  end

  // broadcast stage, one register copy per lane pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    strobe_t     strobe4;
    field_t      field4;
    logic [1:0]  join4;
    logic [15:0] coef4;

    // keep: the copies have identical inputs and must not be merged, so that each can be
    // placed beside its two lanes
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        strobe4 <= '0;
      end else begin
        strobe4 <= strobe3;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      field4 <= field3;
      join4 <= join3[2*pair +: 2];
      coef4 <= coef3;
    end

    for (genvar side = 0; side < 2; side++) begin : g_lane
      localparam int LANE = 2 * pair + side;

      assign ctl_grp[LANE] = strobe4.grp;
      assign ctl_start[LANE] = strobe4.start;
      assign ctl_pop[LANE] = strobe4.pop;
      assign ctl_emit[LANE] = strobe4.emit;
      assign ctl_join[LANE] = join4[side];
      assign ctl_npts[10*LANE +: 10] = field4.npts;
      assign ctl_pop_zero[LANE] = field4.pop_zero;
      assign ctl_pop_par[LANE] = field4.pop_par;
      assign ctl_emit_par[LANE] = field4.emit_par;
      assign ctl_fill[LANE] = field4.fill;
      assign ctl_first[LANE] = field4.first;
      assign ctl_len256[LANE] = field4.len256;
      assign ctl_scale[8*LANE +: 8] = field4.scale;
      assign ctl_mu[10*LANE +: 10] = field4.mu;
      assign ctl_coef[16*LANE +: 16] = coef4;
    end
  end

endmodule
