Top sign-off
============

The routed top (runs/top_routing.rst) was judged by ``signoff run signoff/rfft_top.toml`` in three
parts run side by side, each with its own ``--out``: ``--only timing``, ``--only layout,decks`` and
``--only function,logic,project``. Together they cover every check of a whole run. The lanes are
timed by the routed lane's views (commit 400cd90) and merged from its GDS.

Timing
------

::

    FAIL  slack        32 of 42 items passed
          setup/func/SS: -0.54965 ns, u_sequencer/seq_lane_mask[5] to u_sequencer/last_started; 1175 of 30362 endpoints miss
          hold/func/FF: -0.11073 ns, g_lane[3].u_lane/res_data[0] to g_bank[3].u_bank/in_data[0]; 1305 of 30336 endpoints miss
          hold/shift/SS: -0.44643 ns, u_regs/g_prof[1].u_len256/field to u_regs/cfg_prof_len256_n[1]; 1558 of 29940 endpoints miss
    FAIL  clocks       7 of 13 items passed
          slew/func/TT: 471 ps (at most 60), g_lane[7].level_q[0]/CLK; 56 of 13840 pins over
          port_skew/func/SS/clk_core: 0.10408 ns (at most 0.05); 287 of 287 port registers over
    FAIL  electrical   0 of 13 items passed
          slew/func/SS: 1497 pins over; worst wire3071/Y 7.765 ns (at most 0.32)
          capacitance/func/SS: 38 pins over; worst u_leakage/g_memory[1].u_template/hold4956/Y 31.84 fF
    PASS  parasitics, corners, sdc, constrained, exceptions

``scripts/clock_check`` on the same database explains most of the timing misses. The trunk reaches
the lane pins at 509 to 535 ps at SS (spread 26.5 ps, 22.1 ps at FF), and the gated branches of the
top's own tree stand up to 736 ps apart at SS (461 ps at FF): the lane gates also clock the lanes'
status registers, at the trunk's latency and with a 471 ps edge, and the divider's early tap puts
clk_cfg's registers apart from clk_core's. Insertion is 1,015 ps for clk_core and 900 ps for
clk_cfg at SS. The flow repaired setup only with placement parasitics, after the tree, because its
repair after global routing is off, and the electrical misses are long nets that that repair would
have buffered.

``scripts/flat_timing`` (both netlists, each instance's parasitics) agrees at the top's boundary:
func setup at SS -549.7 ps on 7,901 endpoints, func hold at FF -115.0 ps on 1,325 endpoints. Its
sessions also fail because one driver is only partly annotated.

Layout and decks
----------------

Placement, macros, grid, power and routing pass. Static IR misses: 1.44% on VDD and 1.46% on VSS
against 1%, at the lanes (g_lane[2] and g_lane[7]), with the chip's 357 feed points a rail as
sources. The DRC deck splits the top's GDS into 429 windows; 97 of them had been checked when
this record was written and the run could not finish in the session, so the top has no DRC
figure yet. LVS fails on wells: 2,864 n-wells in the north strip and
at the channel ends reach no tap, because the rows there have no tap cell.

Function and logic
------------------

Lock, design, size, equiv, bench, coverage and gate-level simulation pass (the bench passes on the
synthesized and the final netlists from every start). Structure and crossings failed because the configuration listed no lock-up latch, constant or
unread interface bit and no crossing. With the ``[[allow]]`` and ``[[crossing]]`` entries now in
signoff/rfft_top.toml, ``--only structure,crossings`` passes everything but one item: scan_out[8]
has two drivers, the stitched chain's last flop and, it appears, the tie cell that held the port
low before the stitch. The rtl check finds 465 of 13,730 registers whose next
state differs from the RTL (the banks' read_kind1 first) and 149 RTL registers without a partner;
this is not yet diagnosed.
