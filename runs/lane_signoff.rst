Lane sign-off
=============

The lane was rebuilt from its constraints step with the lane flow of commit 98c520c (RTL of
aaf55e3): the flow's constraints leave scan_en and test_mode free, the chains' ports are buffered
at the stitch, registers far from their tree buffer get one of their own, and a step after the tree
repairs shift-mode hold. Detailed routing took 1,722 s and left no violation. The whole
``signoff run signoff/rfft_lane.toml --record`` took 1,018 s on 6 cores; its figures are in
runs/signoff.csv::

    figures: bench_throughput_permille=1000 synth_cells=42691 die_area_um2=13167 core_area_um2=12927
    cell_area_um2=6289.4 wire_length_um=1.4856e+05 power_mw=42.184 period_ns=1 setup_slack_ns=0.091063
    hold_slack_ns=-0.16762 timed_endpoints=28367 exceptions=12 excepted_endpoints=244
    SIGNOFF FAIL rfft_lane (not signed off): 24 passed; failed: slack, electrical; open: clocks

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, constrained, exceptions
and sdc. Setup has 91 ps to spare at SS in both modes, and hold is met in functional mode at every
corner. Electrical failed only on pending rows that no longer had a miss (the scan enable and the
scan ports), which have been removed since.

Before and after
----------------

=====================================  ==========================  ==========================
Check                                  routed lane of 400cd90      routed lane of 98c520c
=====================================  ==========================  ==========================
scan enable slew                       193 ns (6,938 pins)         met
scan ports without a buffer            5                           0
shift hold, FF                         -190 ps, 66 endpoints       -168 ps, 1 endpoint
scan_out[3] output hold, FF            -196 ps                     met
clock-pin slew, TT                     63.8 ps on 4 pins           68.3 ps on 3 pins
setup, SS                              +144 ps                     +91 ps
hold buffers (after the tree)          n/a                         3,309 and 145 (shift)
=====================================  ==========================  ==========================

Misses
------

The one shift-mode hold miss is ``scan_in[3]`` into ``u_fifo.g_entry[15].data_q[5]`` (SI), chain
3's first flop. The step after the tree repaired that path, but in the routed lane it holds only
the input buffer and two long-wire repeaters of the repair after global routing, so the hold
buffers did not survive to routing. A fast-corner hold ECO under the shift constraints, with
placement parasitics, found no miss on that path and is not part of the lane flow.

Three clock pins in ``u_fft.u_delay3`` see 68.3 ps of slew at TT against 60 ps. The step that
buffers registers more than 40 um from their tree buffer moved five clk_if registers, including the
reset synchronizer of the earlier miss, and did not reach these.

Own checks
----------

=========================  ======================================================================
Script                     Result
=========================  ======================================================================
``check_layout``           utilization 56.9% of the rows (FAIL against 54 +/- 2), SLVT 21.3%,
                           nothing above M6
``clock_check``            clk_core insertion 280.5 ps at SS and 168.4 ps at FF, skew 36.8 and
                           25.5 ps; clk_if 224.0 and 136.1 ps, skew 38.8 and 27.3 ps; all PASS
``scan_shift``             every chain of the routed netlist shifts, PASS
``reset_four_state``       no control output unknown after reset (RTL, unchanged)
=========================  ======================================================================
