Dalaman-RFFT design review
==========================

The plan was reviewed by reading it against the requirements, working concrete cases through it
and recomputing its budgets. Findings R1 to R17 come from that review. S1 to S4 are the cases of a
second review of the plan that held for the plan. Each row gives the failing case, its severity,
the fix in the design or the reason for none, and the bench run, sign-off check or project script
that covers it. A bench run is a test of ``rfft_tb`` with its own fixed seed
(``+test=NAME +seed=N``). The runs are ``workload``, ``workload_fast``, ``reset_core``,
``reset_cfg``, ``reset_if``, ``reset_all``, ``markers``, ``stall``, ``lengths``, ``pause``,
``tables`` and ``irq``. Where a covering script or run does not exist yet, or has not been run, the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a reset, an overflow, leftover words of a resampled profile or stale words on a newly
       active lane, a FIFO head holds no marker, the sequencer waits for every lane and all FIFOs
       overflow.
     - serious
     - Marker hunt in each lane outside a chirp, drop to the next marker after an overflow, chirp
       ended with its error flag on overflow, underflow, mid-chirp marker or reset, skew window with
       sit-out, FIFOs cleared when a sequence wakes.
     - ``+test=markers`` (lost marker, the skew window's boundary with one lane 7 words late that
       joins and one 11 words late that sits out, late marker, marker without words, lanes 0 to 3
       and then lanes 4 to 7 outside the lane mask and re-activated with stale words, ratio with
       leftover words), ``+test=reset_if``, ``+test=reset_core``
   * - R2
     - The start handshake after the last pop leaves 3 to 6 idle cycles per chirp, and the FIFOs
       overflow after 25 to 40 back-to-back chirps while the throughput looks right.
     - serious
     - Lanes report the next marker with four words behind it while still in the chirp, and the next
       chirp starts in the group after the last pop.
     - ``+test=workload`` (throughput figure, FIFO levels at every chirp start of 30 back-to-back
       chirps, two fewer than the 32 that the case asks for), ``+test=workload_fast`` (the same with
       clk_if 100 ppm fast)
   * - R3
     - A 128-point chirp after a 256-point chirp meets the 256-point differences in stage 2, gating
       stage 1 strands its odd bins, and the 128-point frame overwrites unread words in the bank.
     - serious
     - Stage 1 is a plain delay for 128-point frames, so the latency does not depend on the length.
       The banks map 128-point frames in pairs. The sequencer inserts the length-change idle and drops
       a chirp inside it whole, flagged.
     - ``+test=lengths`` (256-128-128 and 128-256 back to back, where the chirps inside the idle
       must be dropped and flagged, and at the stated idle, where none may be)
   * - R4
     - The last chirp before a pause stays in the delay lines until the next sequence, and a lane
       removed at a sequence boundary is gated with its last frame inside.
     - serious
     - The table marks the last chirp, a flush of 256 filler points follows it, and the gates close and
       a new lane mask acts only after the flush, the tail and the drain.
     - ``+test=pause`` (both lengths within the delivery bound, lane 7 removed at a boundary)
   * - R5
     - The output budget read against the ``clk_core`` pin leaves about -225 ps of setup slack and
       ``out_ready`` about 85 ps short of hold.
     - serious
     - Link and stream budgets count from the mean clock arrival at the port registers, which the chip
       matches with balanced trees. The constraints use that reference.
     - sign-off timing of the second routed top (runs/top_signoff.rst): port skew and the stream
       ports' setup and hold pass; the link inputs miss hold by up to 83 ps at FF, open
   * - R6
     - Enable registers on the early branch of each gate arrive about 310 ps before every other
       flip-flop, which breaks the block skew and costs the sequencer's path as much.
     - serious
     - The enable registers stand beside their gates on balanced leaves and drive the gates' enables
       directly. The enable reaches a gate about 810 ps after the edge against about 1,150 ps required.
     - sign-off of the second routed top: one gate enable misses setup, the output gate's from the
       ``out_ready`` port (-61 ps at SS, runs/top_signoff.rst). That gate is gone: the port register
       loads through a multiplexer on the drain clock. ``scripts/clock_check`` gate enable table
       (source register, decode depth and enable slack of every regional gate)
   * - R7
     - Every clk_cfg to clk_core bit fails hold by 90 to 170 ps, about 1,500 hold cells if repaired.
     - serious
     - Hand-over registers are clocked by ``handover_clk``, whose gate enable is derived from the
       divider output, so they load only on the clk_core edge in the middle of a clk_cfg period.
       The constraints give a hold multicycle of one with its reason.
     - the immediate assertion in a clocked block of ``top_regs``, checked in every bench run, and
       sign-off hold of the third routed top before its ECO, where no hand-over register misses in
       either mode (the second top missed by 344 ps in shift mode, runs/shift_hold.rst)
   * - R8
     - With back-to-back 256-point chirps at full load, ``out_ready`` low longer than the bank slack
       lets a frame overwrite unread data without a flag, and the lag never shrinks.
     - serious
     - A bank that would overwrite an unread word drops the new frame whole and never sends
       overwritten data. The frame is absent from the stream and only the lane's overrun bit records
       it. The specification states the allowance as a running total.
     - ``+test=stall`` (200 cycles once at full load)
   * - R9
     - 25 ps of lane-pin spread plus 80 ps inside a lane exceeds the block's 100 ps.
     - minor
     - The lane's share is 65 ps, the top's own flip-flops keep 10 ps.
     - sign-off port skew of both routed levels (both pass) and ``scripts/clock_check`` (lane skew
       24.7 ps, block skew 261.0 ps at SS on the third routed top, a miss)
   * - R10
     - The insertion split added to 560 ps, not to the 595 ps ceiling.
     - minor
     - 595 ps and 420 ps are ceilings. The trunk takes at most 320 ps with the gate, the lane tree
       260 ps.
     - ``scripts/clock_check`` at SS and FF: lane tree 273 ps, block insertion 943.1 ps at SS on the
       third routed top, a miss (doc/trunk.rst)
   * - R11
     - One-cycle events between clk_core and clk_cfg are lost or counted twice.
     - minor
     - Events are held on ``handover_clk`` (a pulse before a clk_cfg rising edge first on
       ``cfg_edge_clk``) and taken once on clk_cfg. Pulses from gated regions are qualified by their
       gate-enable register. Register writes cross on the hand-over edge.
     - ``+test=irq`` (one interrupt per one-cycle event, a command performed once)
   * - R12
     - A table write while its region is gated is lost or never answered, and a gated active lane
       never updates its marker status.
     - minor
     - A pending access opens its region's gate, and active lanes and banks stay open for the whole
       sequence.
     - ``+test=tables`` (window and template accesses while idle and during a sequence),
       ``+test=markers`` (template reads while one template memory serves no active lane)
   * - R13
     - A supply grid above M7 at the top breaks the layer limit.
     - minor
     - The top routes signals and supply to M7 and has its supply pins on M7 straps.
     - sign-off routing, grid and static IR checks of the third routed top pass (0.88% and 0.93%),
       and ``scripts/check_layout`` finds nothing above M7 at the top.
   * - R14
     - The leakage subtraction overflows the 16-bit container.
     - minor
     - Saturation after the subtraction, bit-exact in the model.
     - ``+test=irq`` (the saturating template case), ``+test=tables`` (full-scale samples that
       saturate the FFT at W = 12, unscaled and scaled)
   * - R15
     - A divider reset by ``rst_core_n`` can emit a runt ``clk_cfg`` pulse, and without a reset it is
       unknown in four-state simulation.
     - minor
     - The divider is held low by the ``rst_cfg_n`` sequence synchronized to clk_core, and after the
       release of ``rst_core_n``.
     - ``+test=reset_cfg``, ``+test=reset_all``, ``scripts/power_up``, and ``scripts/reset_four_state``
       in three release orders (the lane passes all three; the top passes the staggered order and
       misses the other two, listed in signoff/pending).
   * - R16
     - In shift mode clk_scan reaches a lane's clk_if and clk_core roots at different times.
     - minor
     - The clk_if flip-flops have their own chain, a lock-up latch joins the chains at the top, and the
       lane's shift constraints carry an offset of 250 ps.
     - sign-off shift-mode hold of both routed levels (the lane passes; the third top before its
       ECO misses only on functional D paths, -124 ps at FF) and ``scripts/scan_shift`` through
       every chain of both final netlists; flat timing of the top after its ECO finds shift-mode
       hold misses inside the lanes (-74 ps at FF), where the two lane clock pins stand further
       apart than the 250 ps budget, open
   * - R17
     - The top's estimate of 15,000 cells leaves the drain and the bank staging (about 10,500) little
       room.
     - minor
     - The first synthesis gave 62,998 cells. Local clock gates on the wide bank and drain
       registers, registers that hold the complement of their value, and byte fields behind clock
       gates in ``top_regs`` bring the top's own logic to 42,529 cells at synthesis.
       That is still 2.8 times the estimate, which is not met. The lane, at the smallest rail width
       W = 12, is 42,738 cells against its estimate of 27,000, which is not met either.
     - the synthesis cell counts of both levels (the run record "Top-level cell count" gives the
       top's steps), ``+test=tables`` (read-back of every register, by byte lanes too, after the
       change to byte fields)
   * - S1
     - A lane that sits out for a late marker stops its hunt at that marker, overflows to the next
       marker and joins the next chirp with a frame that mixes two chirps, unflagged.
     - serious
     - Markers are matched to chirps by time: a lane sitting out discards every word in the first half
       of the running chirp, markers included, and keeps the next marker in the second half. A marker
       popped in the middle of a chirp ends it with the error flag.
     - ``+test=markers`` (lane 3's marker after the skew window, clean rejoin at the next chirp),
       ``+test=irq`` (markers in the second half of a chirp on the odd and then the even lanes)
   * - S2
     - A flush of 4N samples releases only one bin of the last 128-point frame, so the frame is lost
       or leaves during the next sequence.
     - serious
     - The flush is 256 filler points, 1,024 samples, for both lengths, and the gates close only
       after the tail and the drain.
     - ``+test=pause`` (128-point sequence before a pause)
   * - S3
     - ``rst_cfg_n`` alone, asserted just after the divider rises, sends a runt pulse on
       ``clk_cfg_out`` and clears profiles at an arbitrary point of a hand-over load.
     - serious
     - The assertion is synchronized to clk_core: hand-over loads pause, the registers clear on
       clk_cfg edges, the core takes the cleared configuration in one load, and the divider stops only
       while low. The minimum length covers these steps.
     - ``+test=reset_cfg`` (mid-traffic, across a handed-over write at each offset), with the
       bench's check that ``clk_cfg_out`` carries no pulse shorter than one clk_core cycle
   * - S4
     - Repeated short ``out_ready`` stalls, each well under the stated longest stall, add up while
       chirps are back to back and make the banks drop frames.
     - serious
     - The allowance is a running total since the drain last caught up, and each idle input cycle
       gives one cycle back.
     - ``+test=stall`` (20 cycles in every chirp over 8 back-to-back chirps, 160 cycles in all)

Clock structure review
----------------------

The second clock structure (doc/trunk.rst) was reviewed before its build against the requirements
and the changed plan alone, with stage delays computed from the kit's slow and fast Liberty views
and its wire RC on a model of the trunk. Findings C1 to C12 come from that review. The figures in
the fix column are the placed top's, at the clock-tree stage with global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The budget's own sums do not close: the top's registers end at 510 ps, the lanes' mean is
       455 ps rather than 480 ps, and the block skew is 100 ps rather than 90 ps once the top's
       own spread is counted.
     - serious
     - The budget gives the lanes' earliest, mean and latest flip-flop and places the top's
       registers inside that window.
     - ``scripts/clock_check`` latency split by segment on the routed top
   * - C2
     - The skew and spread budgets leave out the 5% derate: after common-path pessimism removal the
       derate alone adds about 17 ps to the lane-pin spread and 30 to 40 ps to the block skew.
     - serious
     - Skew and spread are figures of the mid arrival (the mean of early and late), as the sign-off
       constraints' own arrival measure gives them. The derate acts in the timing checks, with
       pessimism removal, and is not counted a second time in the clock figures.
     - ``scripts/clock_check``, sign-off timing
   * - C3
     - The budget closes only with the trunk on M6 and M7 under the non-default rule. On the
       platform's clock wire RC the lanes' flip-flops end at about 650 ps.
     - serious
     - Every clock net above the leaves is routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), the trunk
       nets carry a rule of double spacing, and clock wires are estimated on M6 at the
       clock-tree stage. The balance is judged at global route.
     - global-route parasitics at the clock-tree stage (runs/top_clock_tree.rst),
       ``scripts/clock_check`` on the routed top
   * - C4
     - clk_cfg's margin is 13 to 30 ps, not 55 ps: the divider's clock-to-output is 75 to 82 ps
       and a tree to the west end takes about 220 ps.
     - moderate
     - The divider stands beside the clock mux on the mux's output, on a DFFHQNx3, the inverter to
       the clk_cfg mux is an INVx5, the clk_cfg_out port's wire hangs on a buffer of its own, and
       the clk_cfg tree starts at a BUFx16f beside the mux.
     - ``scripts/clock_check`` clk_cfg insertion
   * - C5
     - With its registers balanced to the lanes, the output port misses its 450 ps budget by 59 to
       89 ps.
     - serious
     - The port budgets count from the mean clock arrival at the port registers
       (constraints/rfft_top_func.sdc), so the port registers' latency does not enter the budget.
     - sign-off timing (port paths)
   * - C6
     - The hold multicycle from clk_cfg to the hand-over registers hides a hold miss of 55 to 135 ps
       on the clk_core edge that coincides with the clk_cfg launch.
     - serious
     - A hand-over register loads only on the clk_core edge in the middle of a clk_cfg period, which
       an assertion in ``top_regs`` checks on cfg_phase. cfg_phase is taken from the divider's own
       output and the hand-over pauses around a configuration reset.
     - ``+test=reset_cfg``, ``+test=tables`` (assertion), sign-off timing with the multicycle
   * - C7
     - In shift mode the clk_cfg chain keeps clk_cfg's lead on clk_core, so scan hops from clk_cfg
       to clk_core registers miss hold by the lead.
     - serious
     - The chain in front of the clk_cfg mux's clk_scan input also takes out the lead of operation,
       so the two trees shift together.
     - sign-off timing in shift mode, ``scripts/flat_timing --mode shift``
   * - C8
     - One chain per root mux, sized at SS, leaves each lane's clk_if and clk_core pins apart by the
       step, the spread and corner drift, while the lanes time both pins as one clock in shift mode.
     - serious
     - The chain goes in front of the earlier mux, sized from the mean difference at SS. Lock-up
       latches inside the lanes are not added, since no lane chain crosses between the two trees,
       so the residue remains on functional crossings in shift mode and is measured.
     - ``scripts/flat_timing --mode shift`` at SS and FF
   * - C9
     - Equal pin loads on the trunk's leaves do not make equal wire: a tap buffer further from its
       leaf, or lane pins at different offsets, spread the lane pins by 3 to 22 ps at both corners.
     - moderate
     - The leaves drive only the two lane gates. The taps hang on the branches, and the lanes'
       status and lock-up buffers stand beside the lane gates.
     - ``scripts/clock_check`` lane-pin spread at SS and FF
   * - C10
     - A tap net reaching gates 100 um apart gives 105 ps of slew at SS at the gates' clock pins.
     - moderate
     - Each tap drives one feeder buffer beside each gate or root, and the tree builder builds
       below every gate.
     - ``scripts/clock_check`` clock-pin slew at TT, sign-off clock slew
   * - C11
     - The lane gates' status and lock-up registers and the divider stand outside the balanced
       window.
     - moderate
     - The status and lock-up registers are balanced like every top register. The divider is the
       source of clk_cfg and is left out of the clk_core figures by name.
     - ``scripts/clock_check``
   * - C12
     - The gated share must be counted flat, the enable net's repeaters count toward the four gates
       of decode, and nothing may cross the keep-out.
     - minor
     - The clock check counts the gated share over the lanes' and the top's flip-flops together and
       counts every cell between an enable register and its gate. The keep-out holds a placement
       and routing blockage up to M7.
     - ``scripts/clock_check`` gate enable table, ``scripts/check_floorplan``

Review of the sixth clock structure
-----------------------------------

The sixth structure (doc/trunk.rst: tree buffers at their loads' median, far registers on sibling
buffers, the clk_if trunk, the shift-mode chain sized at SS) was reviewed against the requirements
and the changed plan alone, by working its budgets, corners and shift-mode cases through. The review
was made while release 1.2 was being built from it, after the tree-stage trials of
runs/top_clock_tree.rst, not before the build. Findings D1 to D12 follow, with the response and the
check that measures each; their figures are in runs/release.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Response
     - Covered by
   * - D1
     - One chain for all eight lanes, in steps of 25.6 ps at SS, leaves each lane's clk_core and
       clk_if pins apart by up to half a step plus the lanes' own pattern of clk_core pins (+4.6 to
       -6.5 ps about their mean at SS), about 19 ps at SS; at FF the unmatched wire adds about 60%
       of its delay, about 18 to 20 ps in all.
     - serious
     - The clk_if trunk removes the wire-dominated tree that put lane 7 82 ps apart at FF. The
       residual of step and pattern stays, and no lock-up latch is added inside the lanes (C8).
     - ``scripts/flat_timing --mode shift`` at SS and FF, hold inside the lanes
   * - D2
     - Above the split the two shift paths differ: the clk_core mux stands at the keep-out on the
       south edge and the clk_if mux in the north strip, and clk_scan reaches both as a repaired
       signal net, not a planned one.
     - serious
     - Left as it is. The chain is sized from the measured arrivals at the lane pins, which include
       the clk_scan feed; at FF the feed's wire is part of D1's residual.
     - ``scripts/flat_timing --mode shift`` at SS and FF
   * - D3
     - The clk_cfg shift chain centres clk_cfg's registers on clk_core's, but with both trees
       spreading by about 110 to 130 ps, some scan hops between them stand up to about 120 ps apart,
       and a chain sized at SS drifts at FF.
     - serious
     - The flow's shift-mode hold steps repair those hops at SS and FF, since they are timed paths
       with no exception.
     - sign-off slack, hold in shift mode at SS and FF
   * - D4
     - clk_cfg insertion (476.1 ps against 420 ps) and skew (126.4 ps against 100 ps) on release
       1.1 are not addressed; the budget's 180 ps for the clk_cfg tree against a measured 311.7 ps
       is wrong.
     - serious
     - Agreed. The structure removes the dummy loads and puts far registers on siblings, which
       moved clk_cfg's latest register from 431 to 401 ps on trial 13's global route; the 171 um
       wire from the clk_cfg mux to the register tree's root stays, and the miss stays listed.
     - ``scripts/clock_check`` clk_cfg insertion and skew at SS and FF
   * - D5
     - The hand-over relation is argued from a lead of clk_cfg that the measured arrivals do not
       keep: clk_cfg ends up to 52 ps after the hand-over registers at SS.
     - moderate
     - The hand-over is timed at the real skew of the two trees in both directions, with the hold
       multicycle of one resting on the cfg_phase assertion in ``top_regs``.
     - sign-off slack, setup and hold in func mode at SS, TT and FF; the bench's cfg_phase
       assertion
   * - D6
     - The block skew budget adds to exactly 100 ps, and its sinks are not defined.
     - moderate
     - The clock check counts the flip-flops of the top and of the lanes for skew, and flip-flops and
       memories for insertion; doc/trunk.rst states it.
     - ``scripts/clock_check`` block skew at SS and FF
   * - D7
     - The clk_if trunk's 150 ps budget is low against the clk_core trunk's measured 193 to 203 ps
       to the lane gates' inputs; with the lane's 220 ps it stays within 595 ps.
     - minor
     - The budget is checked against the routed figure.
     - ``scripts/clock_check`` clk_if insertion and lane-pin arrivals
   * - D8
     - The median move lengthens the wires to outlying branches, which the balance can only match by
       delaying the others, and can leave more than 60 um of clock wire unbuffered.
     - moderate
     - Accepted for clk_core, whose late end was the drain's main cluster: on trial 13 the latest
       register came 18 ps earlier. A buffer with two loads goes to their midpoint, and every gate
       level is moved before the level above reads its place.
     - sign-off clock slew at TT, ``scripts/clock_check`` block skew
   * - D9
     - A sibling far buffer adds a spur and an input pin to its parent net, and its registers come
       early.
     - moderate
     - The balance puts a chain in front of the sibling's input, which is a tree pin below which
       every register is early.
     - ``scripts/clock_check`` block skew, sign-off clock slew
   * - D10
     - A sibling taken from the input of a gate, a lane gate's status or lock-up buffer, or a trunk
       feeder would take another clock or load a lane pin's net.
     - serious
     - Siblings are taken only below the tree builder's own buffers (``clkbuf_*``); registers far
       from any other driver keep a BUFx4 on the driver's net, and the median move touches only
       ``clkbuf_*`` cells below clk_core.
     - ``scripts/clock_check`` lane-pin spread and gated share
   * - D11
     - Moving the gates below the regional gates lengthens their enable nets, and their enable
       timing is not reported.
     - moderate
     - The gate-enable table covers the regional gates and their copies; the gates below them are
       timed by sign-off like every register-to-gate path.
     - sign-off slack (clock-gating checks)
   * - D12
     - The balance reads the top on a global route and the lanes from the routed lane, 20 to 25 ps
       apart at the lane pins.
     - minor
     - Left as in the fifth structure (runs/top_clock_tree.rst).
     - ``scripts/clock_check`` block skew

Review of the seventh clock structure
-------------------------------------

The seventh structure (commit d46ee12: copies of a second gate for remote groups, the balance once
more on the first route's wires, M5 to M7 whole for global routing, the last route on kept guides)
was reviewed against the requirements and the changed plan alone, by working its budgets, gate
rules, hand-over, shift-mode and corner cases through. The review was made after the preview of
runs/top_block_skew.rst had been built, not before it, and read that preview's logs and netlist.
Findings E1 to E12 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Response
     - Covered by
   * - E1
     - The latency tables of this document predate the change: the clk_cfg budget claims 55 ps of
       margin where release 1.4 measured 129.1 ps through the divider and mux and 224.5 ps of tree,
       and the preview 390.5 ps in all (29.5 ps under 420 ps); the clk_core table names a lane mean
       of about 480 ps where the balance aims at the middle of the lanes' flops.
     - moderate
     - Closed: doc/trunk.rst now gives the budget beside release 1.6's measured split (clk_cfg 30.2,
       130.0 and 222.7 ps, 382.9 ps in all; clk_core target 410.9 ps, the middle of the lanes'
       flip-flops), and its arrival and gate-enable tables are the clock check's of that run.
     - ``scripts/clock_check`` insertion, latency split
   * - E2
     - The balance counts whole cells rounded down, so a branch 8 to 22 ps early takes none: the
       preview's 5% point stayed 20 ps under its target.
     - moderate
     - Kept as it is: rounded to the nearest whole cell (commit 6f3297d), the second preview's
       routed balance took 707 cells and its block skew came to 106.6 ps at SS, with the drain
       gate's registers at 499.1 ps, so rounding down stays.
     - 5_4_eco_balance log, ``scripts/clock_check`` block skew
   * - E3
     - A small group within 50 um of some kept group joins the nearest pair by index, which with
       kept groups on both sides can be the far one.
     - moderate
     - A small group now joins the kept group whose loads stand nearest, centre to centre, and the
       tree stage logs each such join with the pair that the index rule would have chosen. On
       release 1.5's placement the tree stage (run to its split, 4 threads) logs no join at all:
       every group there is large or remote.
     - tree stage log, ``scripts/clock_check`` block skew
   * - E4
     - A remote copy could put a second gate behind another second gate or leave a leaf over two
       clusters.
     - serious
     - Confirmed absent on the preview: ``local_gate_6`` hangs on the drain gate's tree and drives
       its own tree root.
     - netlist of the preview
   * - E5
     - The gate-enable table covers the regional gates and their copies, not the 59 second gates
       and their copies, whose enables (a stage's ``move`` register, 150 um from the remote copy)
       are timed by sign-off only.
     - moderate
     - ``scripts/clock_check`` traces every gate below the regional ones to its registers and
       fails on any other source or a negative slack at SS or FF (runs/top_gate_enables.rst: 273
       gates pass on release 1.5's routed top; ``make check-clock-second-fail`` shows the reject).
     - ``scripts/clock_check`` second gate enables
   * - E6
     - With the top's registers later, clk_cfg no longer leads clk_core everywhere (preview:
       clk_cfg 311 to 390.5 ps, clk_core from about 389 ps), so clk_core to clk_cfg hold paths lose
       the lead. The hand-over's multicycle still rests on the cfg_phase gate and assertion, and the
       two request flops on ungated clk_core on their hold-checked AND with cfg_phase.
     - moderate
     - Hold on those paths is timed by sign-off at FF (met on the preview, +18.0 ps).
     - sign-off slack, bench cfg_phase assertion
   * - E7
     - The shift-mode chains are sized at the tree stage and not again after the routed balance
       (about one 25.6 ps cell of error); the balance added one BUFx2 in front of lane 3's lock-up
       buffer only; the last shift-mode hold step keeps a 10 ps margin.
     - moderate
     - Shift-mode hold is met on the preview (+12.3 ps at FF); the release's scan-shift simulation
       and shift hold decide.
     - sign-off slack (shift), ``scripts/scan_shift``, ``scripts/flat_timing``
   * - E8
     - A 20 ps margin on the last route is under the 21.4 ps drift of the trial that set it.
     - moderate
     - Kept at 20 ps: at 25 ps (commit 6f3297d) the last hold step of a preview reached its
       buffer limit with 3,688 cells at +17.6 ps, since the round before it stops at 20 ps; the
       first preview at 20 ps met hold at FF (+18.0 ps).
     - sign-off slack, hold at FF
   * - E9
     - The balance step has no route of its own, so the first round's design and hold steps time
       the split clock nets on their old wires (over 1,000 STA-1651 warnings) and the new chains
       without wires until the first round's route.
     - moderate
     - Accepted: that route comes before any hold step whose result is kept, and the preview met
       hold; a route straight after the balance is not built.
     - hold-cell counts of the ECO logs, sign-off slack
   * - E10
     - The balance reads SS only, so lane-pin spread and block skew at FF rest on one preview.
     - minor
     - ``tree_input`` stops at trunk cells and lane gates, so the lanes' pins take no chain; the
       preview gave 9.5 and 7.3 ps of spread and 73.8 ps of skew at FF.
     - ``scripts/clock_check`` at SS and FF
   * - E11
     - The clk_cfg root's copy drives 345 um of wire to ``clock_far_1`` (0.364 ns at SS).
     - serious
     - The far-register step puts a BUFx12f half way on any such wire over 150 um (commit
       6f3297d).
     - sign-off slew
   * - E12
     - IR, DRC, LVS and equivalence did not run on the preview, after 250 cells were added to a
       routed top.
     - moderate
     - Release 1.6 (commit ee1611e) ran them on the seventh structure: IR (0.91% on VDD, 0.96% on
       VSS), DRC, LVS, routing and equivalence pass (runs/release.rst).
     - ``make signoff``
