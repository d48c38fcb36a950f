module lane_link_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 48
) (
  input  logic                     clk_if,
  input  logic                     rst_if_n,
  input  logic                     test_mode,
  input  logic                     link_valid,
  input  logic                     link_marker,
  input  logic [WIDTH-1:0]         link_data,

  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] offset,
  output logic [$clog2(DEPTH):0]   level,
  output logic [WIDTH-1:0]         head_data,
  output logic                     head_marker,
  output logic                     next_marker,
  output logic                     offset_marker,
  output logic                     overflow,
  output logic                     link_reset
);

  localparam int AW = $clog2(DEPTH);
  localparam int RESET_HOLD = 4;

  function automatic logic [AW:0] gray_to_binary(input logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // storage, written on clk_if
  logic [WIDTH-1:0] store_data [DEPTH];
  logic [DEPTH-1:0] store_marker;
  logic [DEPTH-1:0] entry_clk;

  // write side
  logic [AW:0] write_binary;
  logic [AW:0] write_gray;
  logic [AW:0] read_gray_if;
  logic [AW:0] read_binary_if;
  logic        write_armed;
  logic        write_dropping;
  logic        write_full;
  logic        write_take;
  logic        write_lost;
  logic        overflow_toggle;
  logic [1:0]  reset_age;

  // read side
  logic [AW:0]           write_gray_core;
  logic [AW:0]           write_binary_core;
  logic [AW:0]           level_here;
  logic [AW:0]           level_after_read;
  logic [AW:0]           level_q;
  logic                  link_reset_seen_n;
  logic [RESET_HOLD-1:0] link_reset_hold;
  logic                  link_reset_q;
  logic [AW:0]           read_binary;
  logic [AW:0]           read_next;
  logic [AW:0]           read_after;
  logic [AW:0]           read_gray;
  logic                  marker_here;
  logic                  marker_next;
  logic                  marker_after;
  logic                  head_marker_q;
  logic                  next_marker_q;
  logic                  overflow_sync;
  logic                  overflow_seen;
  logic [AW-1:0]         offset_index;

  // write pointer and drop state
  cell_sync #(
    .WIDTH(AW + 1)
  ) u_read_pointer_sync (
    .clk(clk_if),
    .async_in(read_gray),
    .sync_out(read_gray_if)
  );

  assign read_binary_if = gray_to_binary(read_gray_if);
  assign write_full = (write_binary[AW] != read_binary_if[AW]) &&
                      (write_binary[AW-1:0] == read_binary_if[AW-1:0]);

  // After a reset the write side waits until it sees the read pointer back at zero, and then
  // takes words only from the next marker, so that no chirp fragment enters.
  assign write_take = link_valid && write_armed && !write_full && (!write_dropping || link_marker);
  assign write_lost = link_valid && write_armed && write_full && (!write_dropping || link_marker);

  // A link reset clears the overflow toggle only from its third clk_if cycle on. The clear then
  // reaches clk_core after the synchronized reset that masks it, and never shows as an overflow.
  always_ff @(posedge clk_if) begin
    if (!rst_if_n) begin
      reset_age <= {reset_age[0], 1'b1};
    end else begin
      reset_age <= 2'b00;
    end
  end

  always_ff @(posedge clk_if) begin
    if (!rst_if_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_armed <= 1'b0;
      write_dropping <= 1'b1;
      if (reset_age[1]) begin
        overflow_toggle <= 1'b0;
      end
    end else begin
      if (read_gray_if == write_gray) begin
        write_armed <= 1'b1;
      end

      if (write_take) begin
        write_binary <= write_binary + 1'b1;
        write_gray <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
      end

      if (write_take && link_marker) begin
        write_dropping <= 1'b0;
      end else if (write_lost) begin
        write_dropping <= 1'b1;
      end

      if (write_lost) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Each entry has its own clock gate in place of a load multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data_q;
    logic             marker_q;

    cell_clock_gate u_gate (
      .clk(clk_if),
      .enable(write_take && write_binary[AW-1:0] == AW'(i)),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= link_data;
      marker_q <= link_marker;
    end

    assign store_data[i] = data_q;
    assign store_marker[i] = marker_q;
  end

  // crossings to clk_core
  cell_sync #(
    .WIDTH(AW + 1)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .async_in(write_gray),
    .sync_out(write_gray_core)
  );

  cell_sync #(
    .WIDTH(1)
  ) u_link_reset_sync (
    .clk(clk_core),
    .async_in(rst_if_n),
    .sync_out(link_reset_seen_n)
  );

  cell_sync #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(clk_core),
    .async_in(overflow_toggle),
    .sync_out(overflow_sync)
  );

  // The link reset is held a few cycles past its release, because the synchronized write
  // pointer can show its old value for that long.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_reset_hold <= '1;
      link_reset_q <= 1'b1;
    end else begin
      link_reset_hold <= {link_reset_hold[RESET_HOLD-2:0], !link_reset_seen_n};
      link_reset_q <= !link_reset_seen_n || (|link_reset_hold);
    end
  end

  assign link_reset = link_reset_q;

  // The level is registered for the pointer of the next cycle, so that a read decision
  // starts from a flop. The write pointer passes one register more, as the link reset does,
  // so that the reset is never seen later than the pointer's return to zero.
  always_ff @(posedge clk_core) begin
    write_binary_core <= gray_to_binary(write_gray_core);
  end

  assign level_here = write_binary_core - read_binary;
  assign level_after_read = write_binary_core - read_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || link_reset) begin
      level_q <= '0;
    end else if (read) begin
      level_q <= level_after_read;
    end else begin
      level_q <= level_here;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || link_reset) begin
      read_binary <= '0;
      read_next <= (AW + 1)'(1);
      read_after <= (AW + 1)'(2);
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_next;
      read_next <= read_after;
      read_after <= read_after + 1'b1;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Marker bits at the head, registered for the pointer of the next cycle. An entry shows in
  // the level only cycles after its write, so these registers hold its settled value by then.
  assign marker_here = store_marker[read_binary[AW-1:0]];
  assign marker_next = store_marker[read_next[AW-1:0]];
  assign marker_after = store_marker[read_after[AW-1:0]];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || link_reset) begin
      head_marker_q <= 1'b0;
      next_marker_q <= 1'b0;
    end else if (read) begin
      head_marker_q <= marker_next;
      next_marker_q <= marker_after;
    end else begin
      head_marker_q <= marker_here;
      next_marker_q <= marker_next;
    end
  end

  assign level = link_reset ? '0 : level_q;

  // overflow events
  always_ff @(posedge clk_core) begin
    overflow_seen <= overflow_sync;
  end

  assign overflow = !link_reset && (overflow_sync != overflow_seen);

  // head views for the lane
  assign offset_index = read_binary[AW-1:0] + offset;
  assign head_data = store_data[read_binary[AW-1:0]];
  assign head_marker = head_marker_q;
  assign next_marker = next_marker_q;
  assign offset_marker = store_marker[offset_index];

endmodule
