Top sign-off
============

Fifth top
---------

The fifth top has the RTL of commit cdda388 and the lane of runs/lane_signoff.rst. Placement was
redone with the committed placement hook, which connects the scan_en and test_mode quarter buffers,
and the clock tree is trial 10 of runs/top_clock_tree.rst (flow of commit 68d3017: SLVT clock cells,
feeders beside their taps, gates beside their tree's root, a buffer every 60 um, the balance read on a
global route to the routed lane's measured flop arrivals). Detailed routing ended with 0 violations
in 25 minutes, against 3 hours on the fourth top. The ECO then ran with the flow of commits 6bd44da
to 91cabe7:

=================================  ======================================================================
ECO step                           Result
=================================  ======================================================================
slew, load and setup at SS         1,003 slew and 12 load misses at a 25% margin: 811 buffers, 433 resized
                                   cells; 92 setup endpoints repaired to +25.3 ps (its margin)
shift-mode hold at SS and FF       60 endpoints, 51 buffers; 1,482 endpoints, 1,398 buffers
func hold at SS                    10 endpoints, 7 buffers
func hold at FF, then a full route 45 endpoints, 58 buffers; 58,248 nets routed, 0 violations
drive                              150 balance cells that drove five or more clock pins on BUFx6f, then a
                                   full route of 60,574 nets, 0 violations
=================================  ======================================================================

The hold buffers of the steps after the tree number 3,671 by their names (1,219 on scan hops into
the drain, 301 on scan hops in the register file, 256 on the drain's data, about 600 on the banks'
scan hops), against 4,271 on the fourth top.

Three steps failed on the way and are mended in the committed flow. The final hold step first kept
the wires of clock nets that no repair had touched, so that their arrivals would not move: detailed
routing then left clock nets open (DRT-0206), first those of cells that the slow-corner step had
legalized again, then 107 nets whose kept wires lay outside the guides of the new global route. The
step routes every net again, as before. The scan-tree step routed the two root nets of scan_en and
test_mode alone and stopped on a pin without an access point (DRT-1231); it now leaves the routed
top as it is when placement connected every quarter buffer. A quick sign-off run after the final
hold step found 553 clock pins with edges over 60 ps at TT (138 ps at worst): the balance's chains in
front of register groups ended in a BUFx2, which drove more than a dozen registers in 67 chains
and five to twelve in 83. The drive step puts those 150 cells on BUFx6f.

The fifth top was judged by one whole run, ``signoff run signoff/rfft_top.toml -j 10 --record``::

    PASS  parasitics   3 of 3 items passed, 348 s
    OPEN  electrical   1 of 13 items passed, 349 s
    FAIL  slack        38 of 45 items passed, 350 s
            fail pending/hold/func/SS: nothing fails under the pending row rfft_top:slack:hold/func/SS: remove the row
            fail setup/func/SS: -0.083682 ns (at least 0), u_sequencer/lane_start_level[26]$_SDFFE_PN0P_/QN to
              u_regs/level_max_q[4][1]$_SDFFCE_PP0P_/D; 35 of 30356 endpoints miss, by 1.022 ns in all
            fail hold/func/FF: -0.012026 ns (at least 0), u_sequencer/level_q[34]$_DFF_P_/QN to
              u_drain/slot_meta[49]$_DFF_P_/SI; 32 of 30322 endpoints miss, by 0.102 ns in all
    PASS  lvs          7 of 7 items passed, 639 s
    OPEN  clocks       11 of 13 items passed, 793 s
            fail slew/func/TT: 96.827 ps (at most 60), u_regs/event_taken_q[35]$_SDFF_PN0_/CLK; 20 of 13829 pins over
    PASS  routing      6 of 6 items passed, 1047 s
    OPEN  ir           0 of 2 items passed, 1193 s
            fail drop/VDD: 1.1433 % (at most 1), 8 mV at clkload440 (241.488, 61.29)
    PASS  drc          3 of 3 items passed, 2186 s
            note: the deck ran on 429 of the die's 2145 windows; --seed draws others
    figures: bench_throughput_permille=1000 synth_cells=43748 die_area_um2=2.0995e+05 cell_area_um2=9934.4
    wire_length_um=7.9861e+05 power_mw=424.25 period_ns=1 setup_slack_ns=-0.083682 hold_slack_ns=-0.012026
    SIGNOFF FAIL rfft_top (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical; not
    applicable: frozen, antenna, rebuilt, faults, record

The slack check failed only on three pending rows of the fourth top that no longer fail (hold in
func mode at SS and in shift mode at SS and TT); signoff/pending now holds the fifth top's rows, and
the slack, clocks and electrical checks, run again with them (``--only slack,clocks,electrical``),
end OPEN. Every other failing item is on the pending list.

=========================  ====================================  ====================================
Check                      fourth top                            fifth top
=========================  ====================================  ====================================
setup, SS                  -159.6 ps, 27 endpoints (drain)       -83.7 ps, 35 endpoints (22 clk_cfg
                                                                 registers fed from clk_core, 13 in
                                                                 the drain and bank 3)
hold, FF func              -47.6 ps, 248 endpoints (scan hops)   -12.0 ps, 32 endpoints (scan hops)
hold, SS and TT func       -24.1 ps and -36.7 ps                 met and -0.2 ps (one AXI4-Lite input)
hold, shift                -143.4 ps SS, -86.5 ps FF             met at SS and TT, -12.0 ps FF
clock-pin slew, TT         101.8 ps, 30 pins                     96.8 ps, 20 pins (a clk_cfg leaf);
                                                                 138 ps on 553 pins before the drive
                                                                 step
slew and load, SS          505 and 14 pins                       540 and 52 pins (long-wire buffers
                                                                 of the repairs in the drain)
IR, VDD / VSS              0.98% / 1.03%                         1.14% / 1.09% (missed)
DRC                        not run                               passes (429 of 2,145 windows)
=========================  ====================================  ====================================

Own checks on the fifth top: ``scripts/clock_check`` gives clk_core insertion 494.7 ps at SS and
370.0 ps at FF, block skew 99.9 ps at SS and 116.5 ps at FF (missed), clk_if 335.6 ps and 57.4 ps,
clk_cfg 473.6 ps at SS (missed) with a skew of 119.6 ps (missed; 98.5 ps at FF), lane-pin spread
7.7 ps at SS and 6.6 ps at FF, gated share 98.9%, and 34 regional gates whose enables come from
registers within four gates with their slack met (doc/trunk.rst); 3 failures.
``scripts/check_layout rfft_top`` passes (channels 11.664 um, SLVT 17.1% of the top and 22.3% of
the block, nothing above M7, keep-out clear). ``scripts/flat_timing`` gives func setup -83.7 ps at
SS, func hold -12.0 ps at FF, shift setup met and shift hold -31.5 ps at FF (-31.3 ps inside the
lanes on the FIFO pointer synchronizers); 3 failures. ``scripts/scan_shift rfft_top`` shifts all nine chains of the final netlist (chain 8: 13,815 flops).
``scripts/reset_four_state rfft_top`` passes.

Fourth top
----------

The fourth top was built on the lane of runs/lane_signoff.rst (200.61 um tall) with
the new clock structure of doc/trunk.rst, on the RTL of commit cdda388: synthesis and placement
with the flow of commit cdda388 (its scan_en and test_mode trees), the tree and its steps with the
flow of commit bdfd83f and the lane views of the lane's clock-tree database, routing, and then the
steps of commits fd61355 and 6d23afb with the routed lane's views: the trunk's rule set to double
spacing, the ECO (slew, load and setup at SS: 118 buffers and 73 resized cells, setup from -435.8
to +3.0 ps at SS in its own session; hold at FF: 1,409 buffers for 1,292 endpoints, then the
whole top routed again to 0 violations), and the scan-tree step. Three things went wrong on the way
and are mended in the committed flow:

- The first detailed route kept 226 violations (rect-only on M4 and M5, where the trunk's nets of
  double width come down to their buffers) through all 64 iterations, 3 hours of routing. The rule
  now has double spacing only, and the ECO's route ended with none.
- Placement left the quarter buffers of the scan_en and test_mode trees without an input, so both
  ports reached no pin. A first partial sign-off run found every register's clock undecided behind
  the clock muxes (equiv, rtl), unread ports and undriven pins (structure) and 830 unlisted crossings
  in shift mode. The placement hook now connects them, and ``scan_tree_eco.tcl`` connected and
  routed them on this top. An incremental global route gave the two nets no guides, so the step
  routes them from a global route of those nets alone.
- The lane views of the lane's clock-tree database gave the lanes a mid latency of 217 ps where
  the routed lane's views give 128 ps and its own clock check 173 to 208 ps, so the balance
  aimed the top's registers about 30 ps after the lanes' mean.

The routed top was judged by ``signoff run signoff/rfft_top.toml -j 12 --only`` with every check
of the layout and timing groups but drc, ir and macros (these from the run before the scan-tree
step), not a whole run and not recorded::

    PASS  structure    7 of 7 items passed, 49 s
    PASS  crossings    7 of 7 items passed, 61 s
    FAIL  parasitics   3 of 6 items passed, 289 s
    FAIL  electrical   1 of 13 items passed, 290 s
    OPEN  slack        35 of 42 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 307 s
    FAIL  lvs          7 of 8 items passed, 463 s
    FAIL  rtl          7 of 8 items passed, 463 s
    FAIL  routing      6 of 7 items passed, 624 s
    OPEN  clocks       11 of 13 items passed, 728 s
    SIGNOFF FAIL rfft_top (not signed off): 8 passed; failed: rtl, routing, lvs, parasitics,
    electrical; open: slack, clocks

The parasitics, LVS, routing and rtl failures are the pending rows of the third top, which no longer
fail ("nothing fails under the pending row ...: remove the row"); signoff/pending now holds the
fourth top's misses. The run before the scan-tree step gave IR 1.0334% on VSS (at most 1%) and
passed grid, macros, corners and power.

=========================  ====================================  ====================================
Check                      third top, after its ECO              fourth top
=========================  ====================================  ====================================
setup, SS                  -95.4 ps, 312 endpoints               -159.6 ps, 27 endpoints (drain)
hold, FF func              -49.4 ps, 11 endpoints                -47.6 ps, 248 endpoints (scan hops)
hold, shift                -49.4 ps                              -143.4 ps SS, -86.5 ps FF (clk_core
                                                                 into clk_cfg registers)
rtl                        465 registers unmatched               passes
routing, LVS, parasitics   123 nets open                         pass
clock-pin slew, TT         325.9 ps, 7 pins                      101.8 ps, 30 pins (drain)
slew, SS                   200 pins                              505 pins (behind two wire buffers
                                                                 in the drain)
IR, VSS                    0.93%                                 1.03% (missed)
=========================  ====================================  ====================================

Own checks on the fourth top: ``scripts/check_layout rfft_top`` passes (channels 11.664 um,
SLVT 14.4% of the top and 21.9% of the block, nothing above M7, keep-out clear).
``scripts/clock_check`` gives clk_core insertion 663.2 ps at SS (448.4 ps at FF), block skew
234.9 ps (184.4 ps at FF), clk_cfg 639.4 ps (365.5 ps at FF), clk_if 374.0 ps, lane-pin spread
5.1 ps at SS and 4.0 ps at FF, gated share 98.9%, and every regional gate's enable from a register
within three gates with its slack met (doc/trunk.rst). ``scripts/flat_timing`` gives func setup
-159.4 ps at SS, func hold -47.6 ps at FF, shift setup met and shift hold -86.7 ps at FF, with
-37.0 ps inside the lanes on the FIFO pointer synchronizers (-74.0 ps on the third top). DRC and
gate-level simulation were not run on this top.

Third top
---------

The third routed top was built on the lane of runs/lane_signoff.rst with the flow of commit
faf3b78 up to detailed routing: the shift-mode hold steps time the gated registers, clk_scan is
delayed into the clk_cfg mux by 26 tree buffers, memories and lock-up latches have clock buffers of
their own, and a last slow-corner step repairs slew and load (runs/shift_hold.rst). Detailed
routing left no violation. The routed database before the ECO stage (``5_3_fillcell.odb``, finished
to GDS in a folder of its own) was judged by one whole
``signoff run signoff/rfft_top.toml -j 6`` with the constraints of commit 9d2d633 and the lane's
views, and not recorded into runs/signoff.csv, which holds the figures of the run after the ECO
(below).

::

    figures: bench_throughput_permille=1000 synth_cells=42529 die_area_um2=2.0995e+05 core_area_um2=2.0786e+05
    cell_area_um2=9954.7 wire_length_um=7.7935e+05 power_mw=426.64 period_ns=1 setup_slack_ns=-0.30963
    hold_slack_ns=-0.12442 timed_endpoints=61385 exceptions=19 excepted_endpoints=2558 max_delays_ns=3
    SIGNOFF FAIL rfft_top (not signed off): 23 passed; failed: ir, slack, electrical, levels, record;
    open: rtl, clocks

Passed: lock, size, placement, structure, design, crossings, grid, parasitics, equiv, corners,
power, coverage, lvs, bench, macros, exceptions, sdc, constrained, routing, gatesim, mutants, drc
(0 violations on the 429 windows that the deck samples, 4,008 s) and goals. Electrical, IR, slack and
levels also failed on pending rows that no longer had a miss (the capacitance limits, the IR drop,
the scan_out bound and the lane, which now passes), which have been removed since. Record failed
because runs/signoff.csv then held the second top's hold figure (-0.344 ns).

Before and after
----------------

=====================================  ======================  ======================
Check                                  second routed top       third, before its ECO
=====================================  ======================  ======================
setup, func, SS                        -313.2 ps, 115          -309.6 ps, 212
output setup (scan_out), SS            -316.1 ps, 8            met
hold, func, FF                         -83.3 ps, 1,032         -124.4 ps, 1,786
hold, shift, SS                        -343.9 ps, 1,033        -93.5 ps, 295
clock-pin slew, TT                     347.7 ps, 37 pins       322.8 ps, 7 pins
slew, SS                               711 pins                706 pins
capacitance, SS                        30 pins                 met
static IR, VDD and VSS                 1.33% and 1.34%         0.88% and 0.93%
lane (levels)                          FAIL                    PASS
=====================================  ======================  ======================

Misses
------

- Setup at SS: ``u_drain/own_beat[3]`` to ``u_drain/g_chain[3].data_q[67]`` (-309.6 ps, 212
  endpoints). The leakage memory 1 no longer appears. The ECO's slow-corner step, with the routed
  wires, reads -248 ps at this endpoint and closes it by sizing.
- Hold in functional mode: bank stage registers into the drain's chain and the lanes' ``res_data``
  into the banks' ``in_data`` (-124.4 ps at FF, 1,786 endpoints). The same D paths are timed in shift
  mode. The hand-over registers, which missed by 344 ps in shift mode, pass. The ECO's fast-corner
  step repairs these misses with 3,179 hold buffers.
- Clock-pin slew at TT: one leaf of the drain region (``clknet_leaf_33_drain_clk_regs``) reaches
  registers from x 210 to 315 um, placed beside the banks that they serve (322.8 ps, 7 pins).
- Electrical: 706 pins over the slew limit at SS, worst 0.83 ns at bank 4's scan enable pins.
- rtl: unchanged from the second top (465 registers unmatched).

Own checks
----------

=========================  ======================================================================
Script                     Result
=========================  ======================================================================
``clock_check``            clk_core insertion 943.1 ps and block skew 261.0 ps at SS, clk_if block
                           skew 107.1 ps, clk_cfg insertion 919.6 ps and skew 106.4 ps, lane-pin
                           spread 29.6 ps at SS (FAIL, 19.3 ps at FF), gated share 98.9% (PASS)
``check_layout``           channels 11.664 um, keep-out clear, M7 at most, SLVT 12.3% at the top and
                           19.9% over the block, all PASS
``scan_shift``             not run on this top; after the ECO all nine chains shift, PASS
``flat_timing``            not run on this top (see below for the run after the ECO)
=========================  ======================================================================

After the ECO
-------------

The ECO stage then ran on the routed top, its slow-corner step with the script of commit faf3b78 and
its fast-corner step with that of f00eda6. The slow-corner step
read the extracted wires, repaired 229 slew misses (123 buffers, 54 resized cells) and 69 setup
misses (from -248.2 ps to -24.3 ps, 23 resized cells), and the fast-corner step repaired 2,462 hold
misses (-124.4 ps at worst) with 3,179 buffers, legalized the 7 cells that the slow-corner step had
resized in place, and routed the top again (71 minutes, 0 violations). It was judged by
``signoff run signoff/rfft_top.toml --record -j 8`` with every check but drc, which was left out for
time:

::

    figures: bench_throughput_permille=1000 synth_cells=42529 die_area_um2=2.0995e+05 core_area_um2=2.0786e+05
    cell_area_um2=10288 wire_length_um=7.8069e+05 power_mw=426.67 period_ns=1 setup_slack_ns=-0.095369
    hold_slack_ns=-0.049351 timed_endpoints=61385 exceptions=19 excepted_endpoints=2558 max_delays_ns=3
    SIGNOFF FAIL rfft_top (not signed off): 21 passed; failed: routing, lvs, parasitics; open: rtl, slack,
    clocks, electrical; not applicable: record; not run: frozen, antenna, drc, rebuilt, faults

IR (0.88% and 0.93%) and levels pass. Routing, LVS and parasitics failed on the ECO's unrouted nets,
which now have pending rows.

=====================================  ======================  ======================
Check                                  before the ECO          after the ECO
=====================================  ======================  ======================
setup, func, SS                        -309.6 ps, 212          -95.4 ps, 312
hold, func, FF                         -124.4 ps, 1,786        -49.4 ps, 11
hold, func, SS                         -93.5 ps, 295           -42.2 ps, 20
slew, SS                               706 pins                200 pins
clock-pin slew, TT                     322.8 ps, 7 pins        325.9 ps, 7 pins
routing, LVS opens                     none                    123 nets
parasitics                             met                     123 nets without
=====================================  ======================  ======================

The 123 open nets are the nets of the slow-corner step. That step leaves its nets unrouted for the
hold step, whose incremental global route gave guides only to the nets that changed in its own
session, so the detailed router never routed them. Their paths are timed without wire, so the
slack figures after the ECO are optimistic where they pass through those nets. The hold step now
routes globally in full; that version has not yet been run. The worst setup path after the ECO runs
from ``u_clocking/cfg_reset_q`` into the window-access registers of ``u_regs`` (-95.4 ps, 312
endpoints), and the worst hold from ``u_window/win_acc_rdata`` into a bank's stage registers
(-49.4 ps at FF).

The own checks after the ECO: ``clock_check`` gives clk_core insertion 944.6 ps and block skew
261.8 ps at SS, clk_cfg insertion 918.0 ps, lane-pin spread 28.4 ps at SS and 19.2 ps at FF (9
failures, as before the ECO); ``check_layout`` passes every item; ``scan_shift`` shifts all nine
chains of the final netlist (chain 8: 13,826 flops); ``flat_timing`` gives func setup -95.4 ps at SS
(312 endpoints), func hold -49.4 ps at FF (11), shift setup met and shift hold -74.0 ps at FF (638
endpoints), and finds the 123 unrouted nets without parasitics (8 failures).
