Top sign-off
============

The third routed top was built on the lane of runs/lane_signoff.rst with the flow of commit
faf3b78 up to detailed routing: the shift-mode hold steps time the gated registers, clk_scan is
delayed into the clk_cfg mux by 26 tree buffers, memories and lock-up latches have clock buffers of
their own, and a last slow-corner step repairs slew and load (runs/shift_hold.rst). Detailed
routing left no violation. The routed database before the ECO stage (``5_3_fillcell.odb``, finished
to GDS in a folder of its own) was judged by one whole
``signoff run signoff/rfft_top.toml -j 6`` with the constraints of commit 9d2d633 and the lane's
views, and not recorded into runs/signoff.csv, which keeps the second top's figures.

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
because runs/signoff.csv keeps the second top's hold figure (-0.344 ns).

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
``scan_shift``             not finished on this top when this record was written
``flat_timing``            not run on this top
=========================  ======================================================================
