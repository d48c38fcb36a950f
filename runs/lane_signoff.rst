Lane sign-off
=============

The lane was rebuilt from synthesis after the link FIFO fix (commit aaf55e3) with the lane flow of
commit 400cd90, routed without a violation (detailed routing 2,993 s, 0 violations after six
passes), and given a full ``signoff run signoff/rfft_lane.toml`` (1,239 s on 6 cores). The run's
figures are in runs/signoff.csv::

    figures: bench_throughput_permille=1000 synth_cells=42691 die_area_um2=13167 core_area_um2=12927
    cell_area_um2=6264.3 wire_length_um=1.4812e+05 power_mw=42.212 period_ns=1 setup_slack_ns=0.14429
    hold_slack_ns=-0.19571 timed_endpoints=28367 exceptions=12 excepted_endpoints=244
    SIGNOFF FAIL rfft_lane (not signed off): 23 passed; failed: crossings, slack, clocks, electrical

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, constrained, exceptions and sdc.
Setup has 144 ps to spare at SS in both modes, and hold is met in functional mode at every corner.

Misses
------

=====================  ==========================================  ===========================================
Check                  Figure                                      Cause
=====================  ==========================================  ===========================================
crossings              3,220 crossings with no entry               the configuration listed none; the six
                                                                   entries now in signoff/rfft_lane.toml pass
                                                                   (``--only crossings``: 8 of 8)
electrical             193 ns of slew on the scan enable           the flow read the functional constraints,
                                                                   whose case analysis holds scan_en constant,
                                                                   so placement never buffered its 6,938 pins
electrical             five scan ports without a buffer            the chains are stitched after the flow
                                                                   buffers the ports
slack, shift           -190 ps hold at FF into the link FIFO's     chain 3's ports carry the 250 ps offset
                       scan inputs, -196 ps at scan_out[3]         between the clock roots in shift mode, which
                                                                   the flow does not repair
clocks                 63.8 ps of clock-pin slew at TT against     the leaf that clocks ``u_if_reset_sync``
                       60 ps on 4 of 6,943 pins
=====================  ==========================================  ===========================================

The flow now reads ``flow/rfft_lane/flow.sdc`` with test_mode and scan_en free, and placement then
buffers the scan enable (a placement run of that flow stands at 52.7% of the rows with every chain
intact). That run has not yet been taken to routing, so the routed lane keeps the miss.

Own checks
----------

=========================  ======================================================================
Script                     Result
=========================  ======================================================================
``check_layout``           utilization 56.7% of the rows (FAIL against 54 +/- 2), SLVT 21.5%,
                           nothing above M6
``clock_check``            clk_core insertion 281.3 ps at SS and 166.7 ps at FF, skew 38.1 and
                           24.1 ps; clk_if 206.9 and 120.0 ps, skew 39.6 and 18.6 ps; all PASS
``scan_shift``             chains 0 to 2: 1,781 flops, inverted, chain 3: 1,596 flops, all PASS
``reset_four_state``       no control output unknown after reset, lane and top (RTL)
=========================  ======================================================================
