module top_clocking (
  input  logic       clk_core,
  input  logic       clk_if,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       rst_if_n,
  input  logic [7:0] gate_en_lane,
  input  logic [7:0] gate_en_bank,
  input  logic       gate_en_win,
  input  logic       gate_en_leak,
  input  logic       gate_en_drain,
  output logic       clk_core_root,
  output logic       clk_if_root,
  output logic       clk_cfg,
  output logic       clk_cfg_out,
  output logic       handover_clk,
  output logic       cfg_edge_clk,
  output logic [7:0] lane_clk,
  output logic [7:0] bank_clk,
  output logic       win_clk,
  output logic       leak_clk,
  output logic       drain_clk,
  output logic [7:0] bank_clock_on,
  output logic       win_clock_on,
  output logic       leak_clock_on,
  output logic       cfg_phase,
  output logic       rst_core_sync_n,
  output logic [7:0] rst_cfg_sync_n,
  output logic       rst_cfg_core_n,
  output logic       rst_released
);

  localparam int CHAIN = 8;

  logic             cfg_reset_seen_n;
  logic             cfg_reset_request;
  logic [CHAIN-1:0] cfg_reset_chain;
  logic             handover_block_q;
  logic             cfg_clear_q;
  logic [7:0]       cfg_reset_q;
  logic             core_running_q;
  logic             divider_stop_q;
  logic             divider_q;
  logic             divider_copy_q;
  logic             divider_next;
  logic             cfg_edge_q;
  logic             rst_if_core_n;
  logic [1:0]       release_delay;
  logic [7:0]       unused_lane_enable;
  logic             unused_drain_enable;

  // clock roots
  cell_clock_mux u_core_mux (
    .clk_func(clk_core),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_core_root)
  );

  cell_clock_mux u_if_mux (
    .clk_func(clk_if),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_if_root)
  );

  // rst_cfg_n sequence
  // Assertion is synchronized as well as release, so that the clk_cfg registers clear on a
  // clk_cfg edge, hand-over loads pause around the clear and the divider never emits a runt.
  cell_sync #(
    .WIDTH(1)
  ) u_cfg_reset_sync (
    .clk(clk_core_root),
    .async_in(rst_cfg_n),
    .sync_out(cfg_reset_seen_n)
  );

  assign cfg_reset_request = !cfg_reset_seen_n && !test_mode;

  always_ff @(posedge clk_core_root) begin
    cfg_reset_chain <= {cfg_reset_chain[CHAIN-2:0], cfg_reset_request};
  end

  // Hand-over stops for the first five cycles of a reset, while the clk_cfg registers clear,
  // and resumes before the divider stops so that the core takes the cleared configuration.
  always_ff @(posedge clk_core_root) begin
    handover_block_q <= cfg_reset_request && !cfg_reset_chain[4];
    cfg_clear_q <= |cfg_reset_chain;
  end

  // The divider never stops while rst_core_n holds. At power-up the sequence can start with its
  // chain full and the stop set, and clk_cfg would then stop before the clk_cfg registers had a
  // clearing edge; every reset is asserted at power-up, so the core reset keeps the divider
  // running through it. The first cycle after the core reset's release holds the divider low
  // once, which also gives a four-state simulation a known divider.
  always_ff @(posedge clk_core_root) begin
    core_running_q <= rst_core_sync_n;
    divider_stop_q <= rst_core_sync_n && (!core_running_q || (cfg_reset_request && (&cfg_reset_chain)));
  end

  // The clk_cfg registers take their reset from eight copies of one register, one for each group
  // of them, because a single register cannot reach them all in half a clk_cfg period. keep stops
  // synthesis from merging the copies. They change only on the clk_core edges where clk_cfg
  // falls, or while clk_cfg is stopped, half a clk_cfg period from the registers' own edge.
  // Simulation, where clk_cfg rises a delta after clk_core, and the hardware then see it on the
  // same edge.
  for (genvar k = 0; k < 8; k++) begin : g_cfg_reset
    (* keep *)
    always_ff @(posedge clk_core_root) begin
      if (divider_copy_q || divider_stop_q) begin
        cfg_reset_q[k] <= |cfg_reset_chain;
      end
    end
  end

  assign rst_cfg_sync_n = ~cfg_reset_q | {8{test_mode}};
  assign rst_cfg_core_n = !cfg_clear_q || test_mode;

  // divider and hand-over phase
  // A stop only holds the divider low: a high phase always lasts one full clk_core cycle.
  assign divider_next = !divider_q && !divider_stop_q;

  (* keep *)
  always_ff @(posedge clk_core_root) begin
    divider_q <= divider_next;
  end

  always_ff @(posedge clk_core_root) begin
    cfg_edge_q <= !divider_next;
  end

  // The divider is clocked ahead of every other clk_core register, so the clk_core logic reads
  // a copy with the same next state, clocked with the rest. The copy equals the divider from the
  // first edge on whatever the start state, so a hand-over load can only fall on an edge where
  // clk_cfg falls.
  (* keep *)
  always_ff @(posedge clk_core_root) begin
    divider_copy_q <= divider_next;
  end

  assign cfg_phase = divider_copy_q && !handover_block_q;

  cell_clock_mux u_cfg_mux (
    .clk_func(divider_q),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_cfg)
  );

  assign clk_cfg_out = clk_cfg;

  cell_clock_gate u_handover_gate (
    .clk(clk_core_root),
    .enable(cfg_phase),
    .test_enable(test_mode),
    .gated_clk(handover_clk)
  );

  // passes the clk_core edges on which clk_cfg rises
  cell_clock_gate u_cfg_edge_gate (
    .clk(clk_core_root),
    .enable(cfg_edge_q),
    .test_enable(test_mode),
    .gated_clk(cfg_edge_clk)
  );

  // core and link resets
  cell_reset_sync u_core_reset_sync (
    .clk(clk_core_root),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  cell_reset_sync u_if_reset_sync (
    .clk(clk_core_root),
    .rst_async_n(rst_if_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_if_core_n)
  );

  // The lanes synchronize their resets behind their own gates, so the release is reported
  // two cycles late to cover a synchronizer that resolves one cycle after this one.
  always_ff @(posedge clk_core_root) begin
    if (!rst_core_sync_n || !rst_if_core_n) begin
      release_delay <= 2'b00;
    end else begin
      release_delay <= {release_delay[0], 1'b1};
    end
  end

  assign rst_released = release_delay[1];

  // regional gates
  for (genvar k = 0; k < 8; k++) begin : g_lane_gate
    top_clocking_gate u_gate (
      .clk(clk_core_root),
      .rst_n(rst_core_sync_n),
      .enable_next(gate_en_lane[k]),
      .test_mode(test_mode),
      .enable(unused_lane_enable[k]),
      .gated_clk(lane_clk[k])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank_gate
    top_clocking_gate u_gate (
      .clk(clk_core_root),
      .rst_n(rst_core_sync_n),
      .enable_next(gate_en_bank[k]),
      .test_mode(test_mode),
      .enable(bank_clock_on[k]),
      .gated_clk(bank_clk[k])
    );
  end

  top_clocking_gate u_win_gate (
    .clk(clk_core_root),
    .rst_n(rst_core_sync_n),
    .enable_next(gate_en_win),
    .test_mode(test_mode),
    .enable(win_clock_on),
    .gated_clk(win_clk)
  );

  top_clocking_gate u_leak_gate (
    .clk(clk_core_root),
    .rst_n(rst_core_sync_n),
    .enable_next(gate_en_leak),
    .test_mode(test_mode),
    .enable(leak_clock_on),
    .gated_clk(leak_clk)
  );

  top_clocking_gate u_drain_gate (
    .clk(clk_core_root),
    .rst_n(rst_core_sync_n),
    .enable_next(gate_en_drain),
    .test_mode(test_mode),
    .enable(unused_drain_enable),
    .gated_clk(drain_clk)
  );

endmodule
