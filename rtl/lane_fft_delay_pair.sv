module lane_fft_delay_pair #(
  parameter int W         = 12,
  parameter int ADDR_BITS = 8,
  parameter bit TWO_PORT  = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 strobe,
  input  logic [ADDR_BITS:0]   position,
  input  logic [W-1:0]         push_re,
  input  logic [W-1:0]         push_im,
  output logic [W-1:0]         head_re,
  output logic [W-1:0]         head_im
);

  // Two samples share a word. Even strobes read the word two ahead and odd strobes write the
  // pair just completed, so the port never sees a read and a write in one cycle.
  localparam int SAMPLE_BITS = 2 * W;
  localparam int PAIR_BITS   = 4 * W;

  logic [ADDR_BITS-1:0] word;
  logic                 odd;

  assign word = position[ADDR_BITS:1];
  assign odd = position[0];

  // even half of the pair being written
  logic [SAMPLE_BITS-1:0] even_sample;

  always_ff @(posedge clk) begin
    if (strobe && !odd) begin
      even_sample <= {push_im, push_re};
    end
  end

  // macro input registers; the even half of the write word comes straight from even_sample,
  // which holds until the next even strobe and so past the edge that writes the word
  logic [ADDR_BITS-1:0]   address_q;
  logic [SAMPLE_BITS-1:0] odd_sample_q;
  logic [PAIR_BITS-1:0]   write_data;

  always_ff @(posedge clk) begin
    if (odd) begin
      address_q <= word;
    end else begin
      address_q <= word + ADDR_BITS'(2);
    end
    odd_sample_q <= {push_im, push_re};
  end

  assign write_data = {odd_sample_q, even_sample};

  logic [63:0] read_data;

  if (TWO_PORT) begin : g_two_port
    logic read_enable_q;
    logic write_enable_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable_q <= 1'b0;
        write_enable_q <= 1'b0;
      end else begin
        read_enable_q <= strobe && !odd;
        write_enable_q <= strobe && odd;
      end
    end

    mem_tp_64x64 u_memory (
      .clk(clk),
      .read_enable(read_enable_q),
      .read_addr(address_q),
      .read_data(read_data),
      .write_enable(write_enable_q),
      .write_addr(address_q),
      .write_data(64'(write_data))
    );
  end else begin : g_single_port
    logic access_q;
    logic write_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        access_q <= strobe;
        write_q <= strobe && odd;
      end
    end

    if (ADDR_BITS == 8) begin : g_words256
      mem_sp_256x64 u_memory (
        .clk(clk),
        .ce(access_q),
        .we(write_q),
        .addr(address_q),
        .wdata(64'(write_data)),
        .rdata(read_data)
      );
    end else begin : g_words128
      mem_sp_128x64 u_memory (
        .clk(clk),
        .ce(access_q),
        .we(write_q),
        .addr(address_q),
        .wdata(64'(write_data)),
        .rdata(read_data)
      );
    end
  end

  // read return, two cycles after the strobe that asked for it
  logic read_issued;
  logic read_returning;
  logic slot_issued;
  logic slot_returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_issued <= strobe && !odd;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    slot_issued <= word[0];
    slot_returning <= slot_issued;
  end

  // The read data goes straight into the slot of its word parity, which is the macro output
  // register. A word lands three cycles after its strobe and is used from three strobes later.
  logic [PAIR_BITS-1:0] slot [2];

  always_ff @(posedge clk) begin
    if (read_returning) begin
      slot[slot_returning] <= read_data[PAIR_BITS-1:0];
    end
  end

  // head sample for the next strobe
  logic                   next_slot;
  logic                   next_odd;
  logic [PAIR_BITS-1:0]   next_pair;
  logic [SAMPLE_BITS-1:0] head;

  assign next_slot = position[1] ^ position[0];
  assign next_odd = !position[0];
  assign next_pair = slot[next_slot];

  always_ff @(posedge clk) begin
    if (strobe) begin
      if (next_odd) begin
        head <= next_pair[PAIR_BITS-1:SAMPLE_BITS];
      end else begin
        head <= next_pair[SAMPLE_BITS-1:0];
      end
    end
  end

  assign head_re = head[W-1:0];
  assign head_im = head[SAMPLE_BITS-1:W];

endmodule
