module lane_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       grp,
  input  logic       start,
  input  logic       join_chirp,
  input  logic [9:0] npts,
  input  logic       pop,
  input  logic       pop_zero,
  input  logic       pop_par,

  input  logic [5:0] level,
  input  logic       head_marker,
  input  logic       next_marker,
  input  logic       offset_marker,
  input  logic       overflow,
  input  logic       link_reset,
  output logic       read,
  output logic [4:0] offset,

  output logic       capture_first,
  output logic       capture_second,
  output logic       shift_valid,
  output logic       shift_zero,
  output logic       shift_par,
  output logic [1:0] chirp_err,

  output logic       sts_ready,
  output logic       sts_head_marker,
  output logic       sts_overflow,
  output logic       sts_underflow,
  output logic [5:0] sts_level
);

  localparam logic [5:0] START_WORDS = 6'd6;
  localparam logic [5:0] CONT_WORDS = 6'd4;

  typedef enum logic [1:0] {
    IDLE,
    IN_CHIRP,
    OUT_CHIRP,
    DROP
  } state_t;

  state_t      state;
  logic [9:0]  points_left;
  logic [9:0]  half_mark;
  logic [10:0] drop_left;
  logic        chirp_par;
  logic        second_word;
  logic        skip_marker;
  logic [1:0]  err;

  // commands of this cycle
  logic do_clear;
  logic do_start;
  logic do_pop;

  assign do_clear = grp && start && !pop;
  assign do_start = grp && start && pop;
  assign do_pop = grp && pop && !pop_zero && !start;

  // FIFO checks for a pop: two words, the first a marker only at a chirp start
  logic has_words;
  logic start_ok;
  logic pop_ok;
  logic first_half;

  assign has_words = (level >= 6'd2) && !link_reset;
  assign start_ok = has_words && head_marker && !next_marker;
  assign pop_ok = has_words && !head_marker && !next_marker;
  assign first_half = points_left > half_mark;

  // a read takes the FIFO port for one word; a pop holds it for two cycles
  logic pop_read;
  logic hunt_read;
  logic head_present;

  assign head_present = (level != 6'd0) && !link_reset;
  assign pop_read = (do_start && join_chirp && start_ok) || (do_pop && state == IN_CHIRP && pop_ok);

  always_comb begin
    hunt_read = 1'b0;
    if (head_present && !second_word && !pop_read) begin
      if (state == DROP) begin
        hunt_read = 1'b1;
      end else if (skip_marker && head_marker) begin
        hunt_read = 1'b1;
      end else if (state == IDLE) begin
        hunt_read = !head_marker;
      end else if (state == OUT_CHIRP) begin
        hunt_read = !head_marker || first_half;
      end
    end
  end

  assign read = pop_read || second_word || hunt_read;

  // chirp tracking
  logic [9:0] points_after;

  assign points_after = points_left - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      points_left <= '0;
      half_mark <= '0;
      drop_left <= '0;
      chirp_par <= 1'b0;
      second_word <= 1'b0;
      skip_marker <= 1'b0;
      err <= '0;
    end else begin
      second_word <= pop_read;

      if (do_clear) begin
        state <= DROP;
        drop_left <= {npts, 1'b0};
      end else if (do_start) begin
        chirp_par <= pop_par;
        points_left <= npts - 10'd1;
        half_mark <= npts - {1'b0, npts[9:1]};
        err[pop_par] <= !(join_chirp && start_ok);
        if (npts <= 10'd1) begin
          state <= IDLE;
        end else if (join_chirp && start_ok) begin
          state <= IN_CHIRP;
        end else begin
          state <= OUT_CHIRP;
        end
      end else if (do_pop && (state == IN_CHIRP || state == OUT_CHIRP)) begin
        points_left <= points_after;
        if (state == IN_CHIRP && !pop_ok) begin
          err[chirp_par] <= 1'b1;
          state <= OUT_CHIRP;
        end
        if (points_after == 10'd0) begin
          state <= IDLE;
        end
      end else if (state == DROP) begin
        drop_left <= drop_left - 11'd1;
        if (drop_left <= 11'd1) begin
          state <= IDLE;
        end
      end

      // An overflow or a link reset ends the chirp. After an overflow the marker at the head
      // belongs to the chirp whose words were dropped, so it is discarded as well.
      if ((overflow || link_reset) && state == IN_CHIRP && !do_start && !do_clear) begin
        err[chirp_par] <= 1'b1;
        if (!(do_pop && points_after == 10'd0)) begin
          state <= OUT_CHIRP;
        end
      end

      if (link_reset || do_clear || do_start) begin
        skip_marker <= 1'b0;
      end else if (overflow) begin
        skip_marker <= head_present && head_marker;
      end else if (hunt_read && skip_marker) begin
        skip_marker <= 1'b0;
      end
    end
  end

  assign chirp_err = err;

  // tap shift, two cycles after the pop while the second word is read
  logic       pop_valid_d1;
  logic       pop_zero_d1;
  logic       pop_par_d1;
  logic       shift_valid_q;
  logic       shift_zero_q;
  logic       shift_par_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid_d1 <= 1'b0;
      shift_valid_q <= 1'b0;
    end else begin
      pop_valid_d1 <= grp && pop;
      shift_valid_q <= pop_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    pop_zero_d1 <= !pop_read;
    pop_par_d1 <= pop_par;
    shift_zero_q <= pop_zero_d1 || link_reset;
    shift_par_q <= pop_par_d1;
  end

  assign capture_first = pop_read;
  assign capture_second = second_word;
  assign shift_valid = shift_valid_q;
  assign shift_zero = shift_zero_q;
  assign shift_par = shift_par_q;

  // readiness for the next chirp
  logic [10:0] chirp_words;
  logic [10:0] level_wide;
  logic        offset_in_range;
  logic        marker_in;
  logic        ready_in;
  logic        ready_out;
  logic        ready_idle;
  logic        keep_head;
  logic        chirp_whole;

  assign chirp_words = {points_left, 1'b0} + {10'd0, second_word};
  assign level_wide = {5'd0, level};
  assign offset_in_range = chirp_words < 11'd32;
  assign offset = chirp_words[4:0];
  assign marker_in = offset_in_range && (level_wide > chirp_words) && offset_marker && !link_reset;
  assign ready_in = marker_in && (level_wide - chirp_words >= {5'd0, CONT_WORDS});
  assign keep_head = head_present && head_marker && !skip_marker;
  assign ready_out = keep_head && !first_half && (level >= CONT_WORDS);
  // a chirp shorter than the start level starts once all its words are in
  assign chirp_whole = level_wide >= {npts, 1'b0};
  assign ready_idle = keep_head && (level >= START_WORDS || chirp_whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_head_marker <= 1'b0;
      sts_overflow <= 1'b0;
      sts_underflow <= 1'b0;
      sts_level <= '0;
    end else begin
      case (state)
        IDLE: begin
          sts_ready <= ready_idle;
          sts_head_marker <= keep_head;
        end
        IN_CHIRP: begin
          sts_ready <= ready_in;
          sts_head_marker <= marker_in;
        end
        OUT_CHIRP: begin
          sts_ready <= ready_out;
          sts_head_marker <= keep_head && !first_half;
        end
        // Dropping reports each marker that it discards as ready without a marker, a pair
        // that no other state gives, so the sequencer can flag the lost chirp.
        default: begin
          sts_ready <= hunt_read && head_marker;
          sts_head_marker <= 1'b0;
        end
      endcase
      sts_overflow <= overflow;
      sts_underflow <= (do_start && join_chirp && !has_words) ||
                       (do_pop && state == IN_CHIRP && !has_words);
      sts_level <= level;
    end
  end

endmodule
