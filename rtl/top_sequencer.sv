module top_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_released,

  input  logic         cfg_run,
  input  logic [7:0]   cfg_lane_mask,
  input  logic [7:0]   cfg_prof_len256,
  input  logic [63:0]  cfg_prof_scale,
  input  logic [127:0] cfg_prof_ratio,
  input  logic [79:0]  cfg_prof_npts,
  input  logic [191:0] cfg_seq_profile,
  input  logic [63:0]  cfg_seq_last,
  input  logic         win_acc_req,
  input  logic         lk_acc_req,

  input  logic [7:0]   sts_ready,
  input  logic [7:0]   sts_head_marker,
  input  logic [7:0]   sts_overflow,
  input  logic [7:0]   sts_underflow,
  input  logic [47:0]  sts_level,
  input  logic         drain_idle,

  output logic         cmd_grp,
  output logic         cmd_start,
  output logic [7:0]   cmd_join,
  output logic [9:0]   cmd_npts,
  output logic         cmd_pop,
  output logic         cmd_pop_zero,
  output logic         cmd_pop_par,
  output logic         cmd_emit,
  output logic         cmd_emit_par,
  output logic         cmd_fill,
  output logic         cmd_first,
  output logic         cmd_len256,
  output logic [7:0]   cmd_scale,
  output logic [9:0]   cmd_mu,
  output logic [2:0]   cmd_profile,
  output logic [7:0]   cmd_point,

  output logic         ftag_push,
  output logic [7:0]   ftag_chirp,
  output logic [2:0]   ftag_profile,
  output logic         ftag_len256,

  output logic [7:0]   seq_lane_mask,
  output logic         seq_busy,
  output logic         ev_seq_done,
  output logic         ev_chirp_start,
  output logic [7:0]   ev_lane_missed,
  output logic [7:0]   ev_lane_overflow,
  output logic [7:0]   ev_lane_underflow,
  output logic         ev_dropped,
  output logic [47:0]  lane_start_level,

  output logic [7:0]   gate_en_lane,
  output logic [7:0]   gate_en_bank,
  output logic         gate_en_win,
  output logic         gate_en_leak,
  output logic         gate_en_drain
);

  localparam logic [4:0] SKEW_WINDOW = 5'd16;
  localparam logic [3:0] LOOP_CYCLES = 4'd12;
  localparam logic [7:0] WAKE_GROUPS = 8'd4;
  localparam logic [7:0] TAIL_GROUPS = 8'd32;
  localparam logic [9:0] CLEAR_POINTS = 10'd32;
  localparam logic [8:0] FLUSH_POINTS = 9'd256;
  localparam logic [8:0] LENGTH_IDLE_POINTS = 9'd256;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAKE,
    S_RUN,
    S_FLUSH,
    S_TAIL,
    S_DRAIN
  } state_t;

  // lane status, registered on arrival
  logic [7:0]  ready_q;
  logic [7:0]  head_q;
  logic [7:0]  overflow_q;
  logic [7:0]  overflow_d;
  logic [7:0]  underflow_q;
  logic [7:0]  underflow_d;
  logic [47:0] level_q;
  logic        drain_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      head_q <= '0;
      overflow_q <= '0;
      overflow_d <= '0;
      underflow_q <= '0;
      underflow_d <= '0;
      drain_idle_q <= 1'b0;
    end else begin
      ready_q <= sts_ready;
      head_q <= sts_head_marker;
      overflow_q <= sts_overflow;
      overflow_d <= overflow_q;
      underflow_q <= sts_underflow;
      underflow_d <= underflow_q;
      drain_idle_q <= drain_idle;
    end
  end

  always_ff @(posedge clk) begin
    level_q <= sts_level;
  end

  // group slots: a group is decided in phase 3 and issued in phase 0
  logic [1:0] phase;
  logic       group_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign group_edge = (phase == 2'd3);

  // sequence state
  state_t     state;
  logic [7:0] wait_count;
  logic [7:0] mask_q;
  logic [5:0] entry;
  logic [6:0] seq_count;
  logic       restart;
  logic       last_started;
  logic       started_any;

  // pop stream and the running chirp
  logic [11:0] pop_count;
  logic        run_active;
  logic [11:0] run_base;
  logic [9:0]  run_npts;
  logic        run_par;
  logic        par_next;

  // frame being emitted
  logic        emit_valid;
  logic [11:0] e_base;
  logic [7:0]  e_k;
  logic [23:0] e_acc;
  logic [15:0] e_ratio;
  logic        e_len256;
  logic [7:0]  e_scale;
  logic [2:0]  e_profile;
  logic [7:0]  e_chirp;
  logic        e_par;

  // frame of a started chirp waiting for the emitter
  logic        pend_valid;
  logic [11:0] pend_base;
  logic [15:0] pend_ratio;
  logic        pend_len256;
  logic [7:0]  pend_scale;
  logic [2:0]  pend_profile;
  logic [7:0]  pend_chirp;
  logic        pend_par;

  // filler and alignment
  logic [8:0]  fill_left;
  logic [7:0]  point_count;
  logic        last_len256;
  logic        gap_done;

  // next table entry and its profile
  logic [2:0]  next_profile;
  logic        next_last_q;
  logic        next_len256_q;
  logic [7:0]  next_scale_q;
  logic [15:0] next_ratio_q;
  logic [9:0]  next_npts_q;
  logic [2:0]  next_profile_q;

  assign next_profile = cfg_seq_profile[3*entry +: 3];

  always_ff @(posedge clk) begin
    next_profile_q <= next_profile;
    next_last_q <= cfg_seq_last[entry];
    next_len256_q <= cfg_prof_len256[next_profile];
    next_scale_q <= cfg_prof_scale[8*next_profile +: 8];
    next_ratio_q <= cfg_prof_ratio[16*next_profile +: 16];
    next_npts_q <= cfg_prof_npts[10*next_profile +: 10];
  end

  // Group decisions use flags registered from the state. The state changes only at the
  // group edge, so by phase 3 every flag below has settled for at least one cycle.
  logic [11:0] e_pops;
  logic [11:0] e_target;
  logic [11:0] run_pops;

  assign e_pops = pop_count - e_base;
  assign e_target = {2'b00, e_acc[23:14]} + 12'd3;
  assign run_pops = pop_count - run_base;

  logic        f_hold;
  logic        f_emit_if_pop;
  logic        f_need;
  logic        f_run_last;
  logic        f_e_last;
  logic        f_e_next_last;
  logic [23:0] acc_next;
  logic [11:0] e_pops_q;
  logic        f_len_change;

  always_ff @(posedge clk) begin
    f_hold <= emit_valid && (e_pops == e_target);
    f_emit_if_pop <= emit_valid && (e_pops + 12'd1 == e_target);
    f_need <= emit_valid && (e_pops < e_target);
    f_run_last <= (run_pops + 12'd1 == {2'b00, run_npts});
    f_e_last <= (e_k == (e_len256 ? 8'd255 : 8'd127));
    f_e_next_last <= (e_k == (e_len256 ? 8'd254 : 8'd126));
    acc_next <= e_acc + {8'd0, e_ratio};
    e_pops_q <= e_pops;
    f_len_change <= (next_len256_q != last_len256) && !gap_done;
  end

  // A chirp may start while the frame before it has at most two emits left, and only when
  // those emits need no pop beyond the two that follow the start.
  logic [9:0] last_n;
  logic       f_e_ok;
  logic       f_quiet;
  logic       f_can_start;
  logic       f_idle_zone;

  assign last_n = f_e_last ? e_acc[23:14] : acc_next[23:14];

  always_ff @(posedge clk) begin
    f_e_ok <= !emit_valid ||
              (!f_hold && (f_e_last || f_e_next_last) && ({2'b00, last_n} + 12'd1 <= e_pops_q));
    f_quiet <= !emit_valid && !pend_valid && !run_active && (fill_left == 9'd0);
    f_can_start <= (state == S_RUN) && !last_started && !run_active && !pend_valid &&
                   (fill_left == 9'd0) && !f_len_change && f_e_ok;
    f_idle_zone <= (state == S_RUN) && !last_started && !run_active && !f_need &&
                   (f_len_change || fill_left != 9'd0);
  end

  // readiness of the lanes for the next start
  logic [7:0] ready_latch;
  logic [4:0] window_count;
  logic [3:0] since_start;
  logic [3:0] since_pop;
  logic       due_seen;
  logic       continuing;
  logic       status_fresh;
  logic       any_ready;
  logic       all_ready;
  logic       window_done;

  assign status_fresh = (since_start >= LOOP_CYCLES);
  assign any_ready = |ready_latch;
  assign all_ready = &(ready_latch | ~mask_q);
  assign window_done = (window_count == SKEW_WINDOW);

  // decisions of this group
  logic marker_wait;
  logic start_go;
  logic drop_go;
  logic clear_go;
  logic pop_go;
  logic zero_pop;
  logic real_emit;
  logic fill_emit;
  logic group_any;
  logic lane_reset_cmd;
  logic e_free_after;

  assign clear_go = (state == S_WAKE) && (wait_count == 8'd0);
  // A start right after the last pop of the previous chirp waits one group only for a lane
  // that holds its marker and lacks a word or two, as with a slow link. Any other late lane
  // sits out at once, because every idle group adds two words to each FIFO for the rest of
  // the sequence. A fresh start waits for the skew window.
  assign marker_wait = !due_seen && |(head_q & mask_q & ~ready_latch);
  assign start_go = f_can_start && any_ready &&
                    (all_ready || (continuing ? !marker_wait : window_done));
  assign drop_go = !start_go && f_idle_zone && status_fresh && (since_pop >= LOOP_CYCLES) &&
                   (|(head_q & mask_q));
  assign pop_go = start_go || (!f_hold && (run_active || f_need));
  assign zero_pop = pop_go && !start_go && !run_active;
  assign real_emit = emit_valid && (pop_go ? f_emit_if_pop : f_hold);
  assign fill_emit = !emit_valid && (fill_left != 9'd0);
  assign group_any = start_go || drop_go || clear_go || pop_go || real_emit || fill_emit;
  assign lane_reset_cmd = start_go || drop_go || clear_go;
  assign e_free_after = !emit_valid || (real_emit && f_e_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_latch <= '0;
      window_count <= '0;
      since_start <= '0;
      since_pop <= '0;
      due_seen <= 1'b0;
      continuing <= 1'b0;
    end else begin
      if (group_edge && lane_reset_cmd) begin
        ready_latch <= '0;
        window_count <= '0;
        since_start <= '0;
      end else begin
        ready_latch <= ready_latch | (ready_q & head_q & mask_q & {8{status_fresh}});
        if (any_ready && !window_done) begin
          window_count <= window_count + 5'd1;
        end
        if (!status_fresh) begin
          since_start <= since_start + 4'd1;
        end
      end

      if (group_edge && pop_go && !zero_pop) begin
        since_pop <= '0;
      end else if (since_pop < LOOP_CYCLES) begin
        since_pop <= since_pop + 4'd1;
      end

      if (group_edge) begin
        due_seen <= f_can_start && !start_go;
        if (pop_go && run_active && f_run_last) begin
          continuing <= 1'b1;
        end else begin
          continuing <= continuing && f_can_start && !start_go && !due_seen && any_ready;
        end
      end
    end
  end

  // sequence, pop and emit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      wait_count <= '0;
      mask_q <= '0;
      entry <= '0;
      seq_count <= '0;
      restart <= 1'b1;
      last_started <= 1'b0;
      started_any <= 1'b0;
      pop_count <= '0;
      run_active <= 1'b0;
      run_base <= '0;
      run_npts <= '0;
      run_par <= 1'b0;
      par_next <= 1'b0;
      emit_valid <= 1'b0;
      e_base <= '0;
      e_k <= '0;
      e_acc <= '0;
      e_ratio <= '0;
      e_len256 <= 1'b0;
      e_scale <= '0;
      e_profile <= '0;
      e_chirp <= '0;
      e_par <= 1'b0;
      pend_valid <= 1'b0;
      pend_base <= '0;
      pend_ratio <= '0;
      pend_len256 <= 1'b0;
      pend_scale <= '0;
      pend_profile <= '0;
      pend_chirp <= '0;
      pend_par <= 1'b0;
      fill_left <= '0;
      point_count <= '0;
      last_len256 <= 1'b0;
      gap_done <= 1'b1;
    end else begin
      if (!cfg_run) begin
        restart <= 1'b1;
      end

      if (group_edge) begin
        // pop stream
        if (pop_go) begin
          pop_count <= pop_count + 12'd1;
        end

        if (start_go) begin
          run_active <= (next_npts_q > 10'd1);
          run_base <= pop_count;
          run_npts <= next_npts_q;
          run_par <= par_next;
          par_next <= !par_next;
        end else if (pop_go && run_active && f_run_last) begin
          run_active <= 1'b0;
        end

        // table walk
        if (start_go || drop_go) begin
          entry <= entry + 6'd1;
          seq_count <= seq_count + 7'd1;
          if (next_last_q || seq_count == 7'd63) begin
            last_started <= 1'b1;
          end
        end

        if (start_go) begin
          started_any <= 1'b1;
          last_len256 <= next_len256_q;
          gap_done <= 1'b0;
        end

        // emitter
        if (real_emit) begin
          e_k <= e_k + 8'd1;
          e_acc <= acc_next;
          if (f_e_last) begin
            emit_valid <= 1'b0;
          end
        end

        if (start_go && e_free_after) begin
          emit_valid <= 1'b1;
          e_base <= pop_count;
          e_k <= '0;
          e_acc <= '0;
          e_ratio <= next_ratio_q;
          e_len256 <= next_len256_q;
          e_scale <= next_scale_q;
          e_profile <= next_profile_q;
          e_chirp <= {1'b0, seq_count};
          e_par <= par_next;
        end else if (start_go) begin
          pend_valid <= 1'b1;
          pend_base <= pop_count;
          pend_ratio <= next_ratio_q;
          pend_len256 <= next_len256_q;
          pend_scale <= next_scale_q;
          pend_profile <= next_profile_q;
          pend_chirp <= {1'b0, seq_count};
          pend_par <= par_next;
        end else if (pend_valid && e_free_after) begin
          pend_valid <= 1'b0;
          emit_valid <= 1'b1;
          e_base <= pend_base;
          e_k <= '0;
          e_acc <= '0;
          e_ratio <= pend_ratio;
          e_len256 <= pend_len256;
          e_scale <= pend_scale;
          e_profile <= pend_profile;
          e_chirp <= pend_chirp;
          e_par <= pend_par;
        end

        // FFT point count and filler
        if (real_emit || fill_emit) begin
          point_count <= point_count + 8'd1;
        end

        if (fill_emit) begin
          fill_left <= fill_left - 9'd1;
          if (fill_left == 9'd1) begin
            gap_done <= 1'b1;
          end
        end

        // sequence steps
        case (state)
          S_IDLE: begin
            if (cfg_run && cfg_lane_mask != 8'd0) begin
              state <= S_WAKE;
              wait_count <= WAKE_GROUPS;
              mask_q <= cfg_lane_mask;
              seq_count <= '0;
              last_started <= 1'b0;
              started_any <= 1'b0;
              gap_done <= 1'b1;
              if (restart) begin
                entry <= '0;
                restart <= 1'b0;
              end
            end
          end

          S_WAKE: begin
            if (clear_go) begin
              state <= S_RUN;
            end else begin
              wait_count <= wait_count - 8'd1;
            end
          end

          S_RUN: begin
            if (!cfg_run) begin
              last_started <= 1'b1;
            end
            // A sequence ends with a flush that pushes its last frame out of the FFT and
            // leaves the point count at a multiple of 256. A change of frame length waits
            // for a gap of the same size so that the banks have drained the previous frame.
            if (f_quiet) begin
              if (last_started) begin
                if (started_any) begin
                  fill_left <= FLUSH_POINTS + (point_count[7] ? 9'd128 : 9'd0);
                  state <= S_FLUSH;
                end else begin
                  state <= S_DRAIN;
                end
              end else if (f_len_change) begin
                fill_left <= LENGTH_IDLE_POINTS +
                             ((next_len256_q && point_count[7]) ? 9'd128 : 9'd0);
              end
            end
          end

          S_FLUSH: begin
            if (fill_emit && fill_left == 9'd1) begin
              state <= S_TAIL;
              wait_count <= TAIL_GROUPS;
            end
          end

          S_TAIL: begin
            if (wait_count == 8'd0) begin
              state <= S_DRAIN;
            end else begin
              wait_count <= wait_count - 8'd1;
            end
          end

          S_DRAIN: begin
            if (drain_idle_q) begin
              state <= S_IDLE;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // command bundle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_grp <= 1'b0;
      ftag_push <= 1'b0;
    end else begin
      cmd_grp <= group_edge && group_any;
      ftag_push <= group_edge && real_emit && (e_k == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_join <= '0;
      cmd_npts <= '0;
      cmd_pop <= 1'b0;
      cmd_pop_zero <= 1'b0;
      cmd_pop_par <= 1'b0;
      cmd_emit <= 1'b0;
      cmd_emit_par <= 1'b0;
      cmd_fill <= 1'b0;
      cmd_first <= 1'b0;
      cmd_len256 <= 1'b0;
      cmd_scale <= '0;
      cmd_mu <= '0;
      cmd_profile <= '0;
      cmd_point <= '0;
      ftag_chirp <= '0;
      ftag_profile <= '0;
      ftag_len256 <= 1'b0;
    end else if (group_edge) begin
      cmd_start <= lane_reset_cmd;
      cmd_join <= start_go ? (ready_latch & mask_q) : 8'd0;
      cmd_npts <= clear_go ? CLEAR_POINTS : next_npts_q;
      cmd_pop <= pop_go;
      cmd_pop_zero <= zero_pop;
      cmd_pop_par <= start_go ? par_next : run_par;
      cmd_emit <= real_emit || fill_emit;
      cmd_emit_par <= e_par;
      cmd_fill <= fill_emit;
      cmd_first <= real_emit && (e_k == 8'd0);
      cmd_len256 <= real_emit && e_len256;
      cmd_scale <= real_emit ? e_scale : 8'd0;
      cmd_mu <= real_emit ? e_acc[13:4] : 10'd0;
      cmd_profile <= e_profile;
      cmd_point <= e_k;
      ftag_chirp <= e_chirp;
      ftag_profile <= e_profile;
      ftag_len256 <= e_len256;
    end
  end

  // events
  logic events_on;

  assign events_on = (state != S_IDLE) && (state != S_WAKE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_seq_done <= 1'b0;
      ev_chirp_start <= 1'b0;
      ev_lane_missed <= '0;
      ev_lane_overflow <= '0;
      ev_lane_underflow <= '0;
      ev_dropped <= 1'b0;
      lane_start_level <= '0;
    end else begin
      ev_seq_done <= group_edge && (state == S_DRAIN) && drain_idle_q;
      ev_chirp_start <= group_edge && start_go;
      ev_lane_missed <= (group_edge && start_go) ? (mask_q & ~ready_latch) : 8'd0;
      ev_dropped <= (group_edge && drop_go) || (events_on && |(ready_q & ~head_q & mask_q));
      ev_lane_overflow <= overflow_q & ~overflow_d & mask_q & {8{events_on}};
      ev_lane_underflow <= underflow_q & ~underflow_d & mask_q & {8{events_on}};
      if (group_edge && start_go) begin
        lane_start_level <= level_q;
      end
    end
  end

  // status and gate enables, each register feeds the next-state input of a gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
      gate_en_lane <= '1;
      gate_en_bank <= '1;
      gate_en_win <= 1'b1;
      gate_en_leak <= 1'b1;
      gate_en_drain <= 1'b1;
    end else begin
      seq_busy <= (state != S_IDLE);
      gate_en_lane <= (!rst_released || state == S_IDLE) ? {8{!rst_released}} : mask_q;
      gate_en_bank <= (!rst_released || state == S_IDLE) ? {8{!rst_released}} : mask_q;
      gate_en_win <= !rst_released || (state != S_IDLE) || win_acc_req;
      gate_en_leak <= !rst_released || (state != S_IDLE) || lk_acc_req;
      gate_en_drain <= !rst_released || (state != S_IDLE);
    end
  end

  assign seq_lane_mask = mask_q;

endmodule
