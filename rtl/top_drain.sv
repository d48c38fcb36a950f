module top_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic [7:0]    seq_lane_mask,
  input  logic          ftag_push,
  input  logic [7:0]    ftag_chirp,
  input  logic [2:0]    ftag_profile,
  input  logic          ftag_len256,
  output logic [3:0]    frame_id,
  output logic [2:0]    frame_profile,

  input  logic [7:0]    bank_frame_start,
  input  logic [7:0]    bank_word_done,
  input  logic [7:0]    bank_overrun,
  input  logic [7:0]    bank_empty,

  output logic [7:0]    bank_request,
  output logic [31:0]   bank_request_id,
  output logic [55:0]   bank_request_beat,
  input  logic [2047:0] bank_stage_data_n,
  input  logic [7:0]    bank_stage_fill,
  input  logic [7:0]    bank_stage_err,

  output logic [255:0]  out_data,
  output logic [23:0]   out_tag,
  output logic          out_last,
  output logic          out_valid,
  input  logic          out_ready,

  output logic          drain_idle
);

  localparam int LANES = 8;
  localparam int TAGS = 8;
  // a slot reaches bank k's chain stage LEAD cycles after its request, and one lane is asked
  // at most once in LEAD cycles, so the staging registers are never overwritten early
  localparam int LEAD = 6;
  localparam int BUFFER = 3;

  // beat tag fields that travel with a slot, lane and error aside
  typedef struct packed {
    logic       last;
    logic       len256;
    logic [6:0] beat;
    logic [2:0] profile;
    logic [7:0] chirp;
  } meta_t;

  typedef struct packed {
    meta_t        meta;
    logic [2:0]   lane;
    logic         err;
    logic [255:0] data;
  } beat_t;

  function automatic logic [2:0] lowest_bit(input logic [7:0] bits);
    logic [2:0] lowest;
    lowest = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 3'(i);
      end
    end
    return lowest;
  endfunction

  // registered bank status; the lane set is stable during a sequence
  logic [7:0]   active_lanes;
  logic [7:0]   frame_start_q;
  logic [7:0]   word_done_q;
  logic [7:0]   overrun_q;
  logic [7:0]   bank_empty_q;
  logic         start_event;
  logic         word_event;

  always_ff @(posedge clk) begin
    active_lanes <= seq_lane_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 8'd0;
      word_done_q <= 8'd0;
      overrun_q <= 8'd0;
      bank_empty_q <= 8'hff;
    end else begin
      frame_start_q <= bank_frame_start;
      word_done_q <= bank_word_done;
      overrun_q <= bank_overrun;
      bank_empty_q <= bank_empty;
    end
  end

  assign start_event = |(frame_start_q & active_lanes);
  assign word_event = |(word_done_q & active_lanes);

  // frame tag queue, entry 0 is the frame being drained, entries below tag_started have
  // reached the banks (the register arrays in this module are packed, because synthesis maps an
  // unpacked array as a memory, widens its words and merges address registers into its read
  // ports, after which the netlist's registers no longer match the RTL's)
  logic [TAGS-1:0][3:0] tag_id;
  logic [TAGS-1:0][7:0] tag_chirp;
  logic [TAGS-1:0][2:0] tag_profile;
  logic [TAGS-1:0] tag_len256;
  logic [TAGS-1:0][7:0] tag_dropped;
  logic [TAGS-1:0][7:0] dropped_marked;
  logic [3:0]   tag_count;
  logic [3:0]   tag_started;
  logic [3:0]   dropped_slot;
  logic [TAGS-1:0] unwanted;
  logic         tag_pop;
  logic         tag_remove;
  logic [2:0]   remove_slot;
  logic [3:0]   push_slot;
  logic [15:0]  id_used;
  logic [3:0]   next_id;
  logic [3:0]   free_id;
  logic [3:0]   push_id;
  logic [3:0]   next_frame_id;
  logic [2:0]   next_frame_profile;
  logic         head_valid;
  logic [7:0]   head_lanes;
  logic [7:0]   second_lanes;

  // a bank drops only the frame it is writing, which is the newest started frame, or the frame
  // starting now when its first sample found the bank full
  assign dropped_slot = start_event ? tag_started : tag_started - 4'd1;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      dropped_marked[i] = tag_dropped[i] | ((dropped_slot == 4'(i)) ? overrun_q : 8'd0);
    end
  end

  // the generator and the removal see drops one cycle late, which costs at most an empty slot
  assign head_valid = (tag_started != 4'd0);
  assign head_lanes = active_lanes & ~tag_dropped[0];
  assign second_lanes = active_lanes & ~tag_dropped[1];

  // a started frame that every lane dropped leaves the queue, one entry per cycle, so that a
  // long out_ready stall cannot fill it; the generator's own pop goes first
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      unwanted[i] = (4'(i) < tag_started) & ((active_lanes & ~tag_dropped[i]) == 8'd0);
    end
  end

  assign tag_remove = tag_pop | (|unwanted[TAGS-1:1]);
  assign remove_slot = tag_pop ? 3'd0 : lowest_bit(unwanted & 8'hfe);
  assign push_slot = tag_count - 4'(tag_remove);

  // a new frame takes the first id after the last one that no queued frame holds, because a
  // frame held by a long stall can outlive sixteen later frames that were dropped; the search
  // is registered, which is safe since pushes are hundreds of cycles apart
  always_comb begin
    id_used = 16'd0;
    for (int i = 0; i < TAGS; i++) begin
      if (4'(i) < tag_count) begin
        id_used[tag_id[i]] = 1'b1;
      end
    end
    free_id = next_id;
    for (int n = 15; n >= 0; n--) begin
      if (!id_used[next_id + 4'(n)]) begin
        free_id = next_id + 4'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    push_id <= free_id;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (tag_remove && 3'(i) >= remove_slot && i < TAGS - 1) begin
        tag_id[i] <= tag_id[(i + 1) % TAGS];
        tag_chirp[i] <= tag_chirp[(i + 1) % TAGS];
        tag_profile[i] <= tag_profile[(i + 1) % TAGS];
        tag_len256[i] <= tag_len256[(i + 1) % TAGS];
        tag_dropped[i] <= dropped_marked[(i + 1) % TAGS];
      end else begin
        tag_dropped[i] <= dropped_marked[i];
      end
      if (ftag_push && push_slot == 4'(i)) begin
        tag_id[i] <= push_id;
        tag_chirp[i] <= ftag_chirp;
        tag_profile[i] <= ftag_profile;
        tag_len256[i] <= ftag_len256;
        tag_dropped[i] <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= 4'd0;
      tag_started <= 4'd0;
      next_id <= 4'd0;
    end else begin
      tag_count <= tag_count + 4'(ftag_push) - 4'(tag_remove);
      tag_started <= tag_started + 4'(start_event && tag_started != tag_count) - 4'(tag_remove);
      if (ftag_push) begin
        next_id <= push_id + 4'd1;
      end
    end
  end

  // id and profile of the next frame to reach the banks, registered because they cross the strip
  assign next_frame_id = tag_id[tag_started[2:0]];
  assign next_frame_profile = tag_profile[tag_started[2:0]];

  always_ff @(posedge clk) begin
    frame_id <= next_frame_id;
    frame_profile <= next_frame_profile;
  end

  // progress of the frame being written, the same in every lane
  logic [3:0]   write_id;
  logic [8:0]   write_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_id <= 4'd0;
      write_words <= 9'd0;
    end else if (start_event) begin
      write_id <= next_frame_id;
      write_words <= 9'd0;
    end else if (word_event && !write_words[8]) begin
      write_words <= write_words + 9'd1;
    end
  end

  // stall, out_ready or room delayed by three cycles and copied to every chain stage's clock gate
  // (the kit has no enable flop, so held registers are clock gated instead of multiplexed)
  logic         ready1;
  logic         ready2;
  logic [LANES-1:0] move;
  logic [LANES-1:0] stage_clk;
  logic         room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready1 <= 1'b0;
      ready2 <= 1'b0;
    end else begin
      ready1 <= out_ready | room;
      ready2 <= ready1;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_stall
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        move[k] <= 1'b0;
      end else begin
        move[k] <= ready2;
      end
    end

    cell_clock_gate u_stage_gate (
      .clk(clk),
      .enable(move[k]),
      .test_enable(test_mode),
      .gated_clk(stage_clk[k])
    );
  end

  // slot generator: beat by beat, lanes in ascending order
  logic [2:0]   lane;
  logic [6:0]   beat;
  logic [LANES-1:0][2:0] gap;
  logic [7:0]   threshold;
  logic         beat_ready;
  logic         lane_ready;
  logic         issue;
  logic         skip;
  logic         discard;
  logic [7:0]   later_lanes;
  logic         last_lane;
  logic         last_beat;
  meta_t        slot;

  // beat j holds bins 2j and 2j+1, and bin 2j+1 is the later of the two in output order
  always_comb begin
    if (tag_len256[0]) begin
      threshold = {1'b1, beat[0], beat[1], beat[2], beat[3], beat[4], beat[5], beat[6]};
    end else begin
      threshold = {2'b01, beat[0], beat[1], beat[2], beat[3], beat[4], beat[5]};
    end
  end

  assign beat_ready = (tag_id[0] != write_id) | (write_words > {1'b0, threshold});
  assign lane_ready = (gap[lane] == 3'd0);
  assign later_lanes = head_lanes & ~((8'd2 << lane) - 8'd1);
  assign last_lane = (later_lanes == 8'd0);
  assign last_beat = tag_len256[0] ? (beat == 7'd127) : (beat == 7'd63);
  assign discard = head_valid & (head_lanes == 8'd0);
  assign issue = move[0] & head_valid & head_lanes[lane] & beat_ready & lane_ready;
  assign skip = move[0] & head_valid & ~head_lanes[lane] & ~discard;
  assign tag_pop = discard | ((issue | skip) & last_lane & last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 3'd0;
      beat <= 7'd0;
      for (int k = 0; k < LANES; k++) begin
        gap[k] <= 3'd0;
      end
    end else begin
      // the first lane of the next frame: from its drop marks if it is queued, else from the
      // lane set, which may change between sequences
      if (tag_pop) begin
        lane <= lowest_bit((tag_count > 4'd1) ? second_lanes : active_lanes);
        beat <= 7'd0;
      end else if (!head_valid) begin
        lane <= lowest_bit(active_lanes);
        beat <= 7'd0;
      end else if (issue || skip) begin
        lane <= last_lane ? lowest_bit(head_lanes) : lowest_bit(later_lanes);
        if (last_lane) begin
          beat <= beat + 7'd1;
        end
      end
      if (move[0]) begin
        for (int k = 0; k < LANES; k++) begin
          if (issue && lane == 3'(k)) begin
            gap[k] <= 3'(LEAD - 1);
          end else if (gap[k] != 3'd0) begin
            gap[k] <= gap[k] - 3'd1;
          end
        end
      end
    end
  end

  assign slot.last = last_beat;
  assign slot.len256 = tag_len256[0];
  assign slot.beat = beat;
  assign slot.profile = tag_profile[0];
  assign slot.chirp = tag_chirp[0];

  // request chain, LEAD stages ahead of the data chain
  logic [LANES-1:0] request_valid;
  logic [2:0]   request_lane [LANES];
  logic [3:0]   request_id [LANES];
  logic [6:0]   request_beat [LANES];
  logic [LANES-1:0] request_valid_in;
  logic [2:0]   request_lane_in [LANES];
  logic [3:0]   request_id_in [LANES];
  logic [6:0]   request_beat_in [LANES];
  logic [LEAD-1:0] slot_valid;
  meta_t [LEAD-1:0] slot_meta;
  logic [LEAD-1:0][2:0] slot_lane;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        request_valid_in[k] = issue;
        request_lane_in[k] = lane;
        request_id_in[k] = tag_id[0];
        request_beat_in[k] = beat;
      end else begin
        request_valid_in[k] = request_valid[k-1];
        request_lane_in[k] = request_lane[k-1];
        request_id_in[k] = request_id[k-1];
        request_beat_in[k] = request_beat[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      bank_request <= '0;
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (move[k]) begin
          request_valid[k] <= request_valid_in[k];
        end
        bank_request[k] <= move[k] & request_valid_in[k] & (request_lane_in[k] == 3'(k));
      end
      if (move[0]) begin
        slot_valid <= {slot_valid[LEAD-2:0], issue};
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    slot_meta[0] <= slot;
    slot_lane[0] <= lane;
    for (int i = 1; i < LEAD; i++) begin
      slot_meta[i] <= slot_meta[i-1];
      slot_lane[i] <= slot_lane[i-1];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_request
    logic [2:0] lane_q;
    logic [3:0] id_q;
    logic [6:0] beat_q;

    always_ff @(posedge stage_clk[k]) begin
      lane_q <= request_lane_in[k];
      id_q <= request_id_in[k];
      beat_q <= request_beat_in[k];
    end

    assign request_lane[k] = lane_q;
    assign request_id[k] = id_q;
    assign request_beat[k] = beat_q;
    assign bank_request_id[4*k +: 4] = request_id[k];
    assign bank_request_beat[7*k +: 7] = request_beat[k];
  end

  // data chain, one stage per bank position from west to east
  logic [LANES-1:0] chain_valid;
  meta_t        chain_meta [LANES];
  logic [2:0]   chain_lane [LANES];
  logic [LANES-1:0] chain_err;
  logic [255:0] chain_data [LANES];
  logic [LANES-1:0] arriving_valid;
  meta_t        arriving_meta [LANES];
  logic [2:0]   arriving_lane [LANES];
  logic [LANES-1:0] arriving_err;
  logic [255:0] arriving_data [LANES];
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] upstream_valid;
  logic [2:0]   upstream_lane [LANES];
  logic [LANES-1:0] own_beat;
  logic [LANES-1:0] pass_beat;
  logic [LANES-1:0] take_bank;
  logic [LANES-1:0] take_west;
  logic [LANES-1:0] inject;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        arriving_valid[k] = slot_valid[LEAD-1];
        arriving_meta[k] = slot_meta[LEAD-1];
        arriving_lane[k] = slot_lane[LEAD-1];
        arriving_err[k] = 1'b0;
        arriving_data[k] = '0;
      end else begin
        arriving_valid[k] = chain_valid[k-1];
        arriving_meta[k] = chain_meta[k-1];
        arriving_lane[k] = chain_lane[k-1];
        arriving_err[k] = chain_err[k-1];
        arriving_data[k] = chain_data[k-1];
      end
      inject[k] = move[k] & own_beat[k];
      next_valid[k] = inject[k] ? bank_stage_fill[k] : arriving_valid[k];
    end
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        upstream_valid[k] = slot_valid[LEAD-2];
        upstream_lane[k] = slot_lane[LEAD-2];
      end else begin
        upstream_valid[k] = next_valid[k-1];
        upstream_lane[k] = arriving_lane[k-1];
      end
    end
  end

  // whether the beat arriving at stage k is bank k's is decided one cycle ahead, from what the
  // stage before takes, so that each data bit is one AND-OR cell with registered selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= '0;
      own_beat <= '0;
      pass_beat <= '1;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (move[k]) begin
          chain_valid[k] <= next_valid[k];
          own_beat[k] <= upstream_valid[k] & (upstream_lane[k] == 3'(k));
          pass_beat[k] <= ~(upstream_valid[k] & (upstream_lane[k] == 3'(k)));
        end
      end
    end
  end

  // stage 0 has no beat from the west, so it takes bank 0 in every moving cycle
  assign take_bank = own_beat | LANES'(1);
  assign take_west = pass_beat & ~LANES'(1);

  for (genvar k = 0; k < LANES; k++) begin : g_chain
    meta_t        meta_q;
    logic [2:0]   lane_q;
    logic         err_q;
    logic [255:0] data_q;

    always_ff @(posedge stage_clk[k]) begin
      meta_q <= arriving_meta[k];
      lane_q <= arriving_lane[k];
      err_q <= own_beat[k] ? bank_stage_err[k] : arriving_err[k];
      data_q <= (~bank_stage_data_n[256*k +: 256] & {256{take_bank[k]}}) |
                (arriving_data[k] & {256{take_west[k]}});
    end

    assign chain_meta[k] = meta_q;
    assign chain_lane[k] = lane_q;
    assign chain_err[k] = err_q;
    assign chain_data[k] = data_q;
  end

  // output stage: a three-entry buffer behind the port register. The buffer is written by
  // every beat from the chain and read into the port register, which takes a beat straight
  // from the chain when the buffer is empty (the buffer entry written alongside is then
  // counted as read). Only the port register and the pointers depend on out_ready in the same
  // cycle.
  beat_t        buffer [BUFFER];
  beat_t        arriving_beat;
  beat_t        next_beat;
  beat_t        out_beat;
  beat_t        out_beat_n;
  logic [BUFFER-1:0] write_slot;
  logic [BUFFER-1:0] write_load;
  logic [BUFFER-1:0] buffer_clk;
  logic [BUFFER-1:0] next_write_slot;
  logic [BUFFER-1:0] read_slot;
  logic [1:0]   buffer_count;
  logic         buffered;
  logic         push;
  logic         next_push;
  logic         out_load;
  logic         take;

  assign arriving_beat.meta = chain_meta[LANES-1];
  assign arriving_beat.lane = chain_lane[LANES-1];
  assign arriving_beat.err = chain_err[LANES-1];
  assign arriving_beat.data = chain_data[LANES-1];
  assign push = move[LANES-1] & chain_valid[LANES-1];
  assign buffered = (buffer_count != 2'd0);

  // the last chain stage's next state tells one cycle ahead whether a beat arrives, so the
  // buffer write selects are registers
  assign next_push = ready2 & (move[LANES-1] ? (inject[LANES-1] ? bank_stage_fill[LANES-1] :
                                                                   arriving_valid[LANES-1]) :
                                                chain_valid[LANES-1]);
  assign next_write_slot = push ? {write_slot[BUFFER-2:0], write_slot[BUFFER-1]} : write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      write_load <= 3'b000;
    end else begin
      write_slot <= next_write_slot;
      write_load <= next_write_slot & {BUFFER{next_push}};
    end
  end

  // buffer entries and the port register hold the complement, so that the kit flop's inverted
  // output is the value itself and needs no inverter
  for (genvar i = 0; i < BUFFER; i++) begin : g_buffer
    beat_t beat_n;

    cell_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(write_load[i]),
      .test_enable(test_mode),
      .gated_clk(buffer_clk[i])
    );

    always_ff @(posedge buffer_clk[i]) begin
      beat_n <= ~arriving_beat;
    end

    assign buffer[i] = ~beat_n;
  end

  always_comb begin
    next_beat = arriving_beat;
    for (int i = 0; i < BUFFER; i++) begin
      if (buffered && read_slot[i]) begin
        next_beat = buffer[i];
      end
    end
  end

  assign out_load = ~out_valid | out_ready;
  assign take = out_load & (buffered | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 3'b001;
      buffer_count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        read_slot <= {read_slot[BUFFER-2:0], read_slot[BUFFER-1]};
      end
      buffer_count <= buffer_count + 2'(push) - 2'(take);
      if (out_load) begin
        out_valid <= buffered | push;
      end
    end
  end

  // the drain also moves with out_ready low while the beats held, plus one for each moving cycle
  // already decided, leave a place free, so that a beat is offered without waiting for out_ready.
  // A moving cycle decided by out_ready comes with a beat taken or with none held, so at most
  // four beats are held. room is decoded from registers and meets out_ready in one gate.
  logic [2:0]   committed;

  assign committed = 3'(out_valid) + 3'(buffer_count) + 3'(move[0]) + 3'(ready2) + 3'(ready1);
  assign room = (committed <= 3'(BUFFER));

  // port register, loaded when empty or taken. The load is a mux on the drain clock, not a clock
  // gate, because out_load follows out_ready in the same cycle and a gate enable must come from
  // registers. As a data path it has the rest of the cycle after the port's input delay.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat_n <= ~next_beat;
    end
  end

  assign out_beat = ~out_beat_n;

  assign out_data = out_beat.data;
  // the port register holds no reset, so out_last is qualified to be known from reset on
  assign out_last = out_beat.meta.last & out_valid;
  assign out_tag = {out_beat.meta.len256, out_beat.err, out_beat.meta.beat, 1'b0,
                    out_beat.lane, out_beat.meta.profile, out_beat.meta.chirp};

  // idle: no frame queued, none in a bank, none on the way out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_idle <= 1'b1;
    end else begin
      drain_idle <= (tag_count == 4'd0) & ~out_valid & ~buffered & ~(|request_valid) &
                    ~(|chain_valid) & ~(|slot_valid) & (&bank_empty_q);
    end
  end

endmodule
