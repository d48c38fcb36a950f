module lane_fft_delay_single #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         strobe,
  input  logic [5:0]   position,
  input  logic [W-1:0] push_re,
  input  logic [W-1:0] push_im,
  output logic [W-1:0] head_re,
  output logic [W-1:0] head_im
);

  localparam int SAMPLE_BITS = 2 * W;

  // Every strobe writes its own sample and reads the word four samples ahead, so a read and
  // a write never meet on one word.
  logic                   read_enable_q;
  logic                   write_enable_q;
  logic [5:0]             read_address_q;
  logic [5:0]             write_address_q;
  logic [SAMPLE_BITS-1:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= strobe;
      write_enable_q <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= position + 6'd4;
    write_address_q <= position;
    write_data_q <= {push_im, push_re};
  end

  logic [63:0] read_data;

  mem_tp_64x64 u_memory (
    .clk(clk),
    .read_enable(read_enable_q),
    .read_addr(read_address_q),
    .read_data(read_data),
    .write_enable(write_enable_q),
    .write_addr(write_address_q),
    .write_data(64'(write_data_q))
  );

  // read return into the slot of the sample's two low bits
  logic       read_issued;
  logic       read_returning;
  logic [1:0] slot_issued;
  logic [1:0] slot_returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_issued <= strobe;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    slot_issued <= position[1:0];
    slot_returning <= slot_issued;
  end

  logic [SAMPLE_BITS-1:0] slot [4];

  always_ff @(posedge clk) begin
    if (read_returning) begin
      slot[slot_returning] <= read_data[SAMPLE_BITS-1:0];
    end
  end

  // head sample for the next strobe
  logic [1:0]             next_slot;
  logic [SAMPLE_BITS-1:0] head;

  assign next_slot = position[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (strobe) begin
      head <= slot[next_slot];
    end
  end

  assign head_re = head[W-1:0];
  assign head_im = head[SAMPLE_BITS-1:W];

endmodule
