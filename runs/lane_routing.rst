Lane clock tree and routing
===========================

The lane was taken from its placed database (commit 450f08b) through the clock tree, global and
detailed routing, fill and GDS on 8 threads.

Clock tree
----------

An earlier trial of the stock clock-tree stage left hold repair at -50 ps on 3,855 endpoints: the
tree builder gave the four memories a tree of their own, whose arrival drifted from the
registers'. The memories' clock pins now leave their net before the tree and join the nearest
register leaf buffer afterwards (``flow/rfft_lane/clock_pre.tcl`` and ``clock.tcl``), and clock
wires are estimated on M5::

    clock: u_fft.u_delay1.g_single_port.g_words256.u_memory.u_macro/clk on clknet_leaf_162_clk_core_regs, 12.8 um away
    [INFO RSZ-0032] Inserted 3285 hold buffers.
    final |       0 |    3285 |            0 |    +3.1% |  10.006 |   0.000 | ...

The tree stage took 66 s, and hold met its 10 ps margin at both corners in the flow's own session.

Routing
-------

Global routing had no overflow (M2 32%, M3 36%, M4 6% used; 215,468 um of wire). Its repair found
no setup miss and 47 hold endpoints, which took 47 buffers. Antenna repair found no violation.
Detailed routing took 2,603 s and converged without a violation::

    [INFO DRT-0199]   Number of violations = 9342.
    [INFO DRT-0199]   Number of violations = 793.
    [INFO DRT-0199]   Number of violations = 403.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.

The antenna checks after detailed routing then took about 20 minutes, most of it on the
6,938-pin scan enable, and found nothing. The repair loop after detailed routing is now off
(``SKIP_ANTENNA_REPAIR_POST_DRT``), because the kit has no diode cell. The final check still runs.

Views
-----

The routed lane's views were written one corner a session, with the lane's extracted parasitics
and the sign-off constraints without a driver on the clock ports. Their clk_core clock-tree arcs
(rise, ps):

======  ======  ======
Corner  min     max
======  ======  ======
slow    183.4   232.2
fast    110.9   151.4
======  ======  ======

The placed lane's estimate had been 208.6 to 295.4 ps at slow.

Own checks on this database
---------------------------

``scripts/clock_check`` with the extracted parasitics: clk_core insertion 275.7 ps at SS and
170.1 ps at FF, skew 35.4 and 33.1 ps, clk_if skew 26.0 and 12.3 ps, all within limits.
``scripts/check_layout``: SLVT 23.3%, nothing above M6, and utilization 56.7% of the rows against
54 +/- 2, a miss (the outline was sized at placement, where the lane stands at 52.6%, and the tree
and hold buffers add 4 points).

These figures are from the lane at commit 450f08b. The lane was then rebuilt from synthesis for the
link FIFO fix (commit aaf55e3); its figures are in runs.rst.
