Top sign-off
============

The second routed top (runs/top_routing.rst) was judged by one whole
``signoff run signoff/rfft_top.toml --record -j 12``, with the lanes timed by the views of the lane
of runs/lane_signoff.rst and merged from its GDS. The first routed top had been judged in three
``--only`` parts, so this is the top's first whole run and its first row in runs/signoff.csv.

::

    figures: bench_throughput_permille=1000 synth_cells=42529 die_area_um2=2.0995e+05 core_area_um2=2.0786e+05
    cell_area_um2=9847.1 wire_length_um=7.7569e+05 power_mw=425.79 period_ns=1 setup_slack_ns=-0.31609
    hold_slack_ns=-0.34392 timed_endpoints=61385 exceptions=19 excepted_endpoints=2558 max_delays_ns=3
    SIGNOFF FAIL rfft_top (not signed off): 21 passed; failed: structure, lvs, slack, clocks, electrical,
    record; open: rtl, ir, levels

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings, placement, macros,
grid, routing, power, drc (0 violations, 2,015 s), corners, parasitics, sdc, constrained,
exceptions and goals. Structure, LVS and record failed only on pending rows that no longer had a
miss (scan_out[8]'s drivers, the wells, the missing record), which have been removed since. Levels
stays open while the lane fails.

Before and after
----------------

=====================================  ======================  ======================
Check                                  first routed top        second routed top
=====================================  ======================  ======================
setup, func, SS                        -549.7 ps, 1,175        -313.2 ps, 115
hold, func, FF                         -110.7 ps, 1,305        -83.3 ps, 1,032
hold, shift, SS                        -446.4 ps, 1,558        -343.9 ps, 1,033
clock-pin slew, TT                     471 ps, 56 pins         347.7 ps, 37 pins
port skew at the port registers        104 ps at SS (missed)   met
slew, SS                               1,497 pins              711 pins
capacitance, SS                        38 pins                 30 pins
static IR, VDD and VSS                 1.44% and 1.46%         1.33% and 1.34%
LVS wells                              2,864 untapped          met
scan_out[8] drivers                    2                       1 (met)
port buffers                           scan_in[8] bare         met
=====================================  ======================  ======================

Misses
------

- Setup at SS: the worst 115 endpoints are the leakage memory 1's data and address inputs. The
  leakage gate spans both leakage memories, 300 um apart, and its branch holds the latest registers
  of the tree (the memory's clock pin at about 940 ps against 730 ps for most flops), so the
  balance step, which can only add delay, cannot bring it back.
- Output setup at SS: lane ``scan_out[3]`` to the top's ``scan_out`` ports (-316 ps, 8 endpoints).
  In functional mode these carry nothing and are only bounded to one clk_core period; chain 3's end
  now sits behind the lane's shift-mode hold buffers.
- Hold in functional mode: the 400 link inputs, up to 87 ps at FF, which the hold ECO repairs (842
  buffers) but whose route did not finish in the session, and the rest of the 1,032 endpoints at
  FF.
- Hold in shift mode: clk_cfg registers into the hand-over registers, -344 ps at SS on 1,033
  endpoints. The flow's shift-mode hold steps, with placement parasitics, found two misses; the
  difference is not yet diagnosed.
- Clock-pin slew at TT: the lock-up latches of the lanes' chains hang on the lane gates' outputs
  without a buffer of their own (347.7 ps, 37 pins).
- Electrical: 711 pins over the slew limit and 30 over the load limit at SS, in long nets and in hold
  buffers with heavy loads, with the repair after global routing off.
- IR: 1.33% on VDD and 1.34% on VSS at the lanes, against the top's share of 1%.
- rtl: each bank holds two unnamed flops whose inputs repeat those of named registers, for which the
  check finds no partner; the 465 registers that they feed are reported. Gate-level simulation of
  both netlists passes.

Own checks
----------

=========================  ======================================================================
Script                     Result
=========================  ======================================================================
``clock_check``            trunk 511.2 to 533.1 ps at SS, lane-pin spread 21.9 ps at SS and 18.0 ps
                           at FF (PASS); clk_core insertion 917.5 ps and block skew 255.7 ps at SS
                           (FAIL), clk_cfg insertion 862.7 ps (FAIL), gated share 98.9% (PASS)
``check_layout``           channels 11.664 um, keep-out clear, M7 at most, SLVT 12.5% at the top and
                           20.1% over the block, all PASS
``scan_shift``             all nine chains of the final netlist (chain 8: 13,826 flops), PASS
``lane_wells``             2,864 n-wells in the lanes, each on a tap, PASS
``flat_timing``            both netlists flat: func setup -313.2 ps at SS (120 endpoints), func hold
                           -58.9 ps at FF (4,891 endpoints), shift setup met, shift hold -229.7 ps
                           at FF (2,008 endpoints), FAIL
=========================  ======================================================================
