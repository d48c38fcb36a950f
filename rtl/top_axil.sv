module top_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        reg_write,
  output logic [13:0] reg_write_word,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strb,
  output logic        reg_read,
  output logic [13:0] reg_read_word,
  input  logic [31:0] reg_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic        aw_held;
  logic        aw_held_next;
  logic [13:0] aw_word_q;
  logic        awready_q;
  logic        w_held;
  logic        w_held_next;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        ar_held;
  logic        ar_held_next;
  logic [13:0] ar_word_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        write_fire;
  logic        read_fire;
  logic        unused_byte_address;

  // a write performed in the same cycle as a read goes first
  assign write_fire = aw_held && w_held && !bvalid_q;
  assign read_fire = ar_held && !rvalid_q && !write_fire;

  // write address and data
  assign aw_held_next = (aw_held && !write_fire) || (axil_awvalid && awready_q);
  assign w_held_next = (w_held && !write_fire) || (axil_wvalid && wready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      awready_q <= 1'b0;
      w_held <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      awready_q <= !aw_held_next;
      w_held <= w_held_next;
      wready_q <= !w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && awready_q) begin
      aw_word_q <= axil_awaddr[15:2];
    end
    if (axil_wvalid && wready_q) begin
      w_data_q <= axil_wdata;
      w_strb_q <= axil_wstrb;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
    end else if (axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // read address
  assign ar_held_next = (ar_held && !read_fire) || (axil_arvalid && arready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      arready_q <= !ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arvalid && arready_q) begin
      ar_word_q <= axil_araddr[15:2];
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else if (read_fire) begin
      rvalid_q <= 1'b1;
    end else if (axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rdata_q <= reg_read_data;
    end
  end

  // register bus
  // registers are 32 bits wide and the byte offset inside a register is ignored
  assign unused_byte_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  assign reg_write = write_fire;
  assign reg_write_word = aw_word_q;
  assign reg_write_data = w_data_q;
  assign reg_write_strb = w_strb_q;
  assign reg_read = read_fire;
  assign reg_read_word = ar_word_q;

  assign axil_awready = awready_q;
  assign axil_wready = wready_q;
  assign axil_bresp = RESP_OKAY;
  assign axil_bvalid = bvalid_q;
  assign axil_arready = arready_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = RESP_OKAY;
  assign axil_rvalid = rvalid_q;

endmodule
