Top clock tree and routing
==========================

Second routed top
-----------------

The top was placed again with the flow of commit c6b2fab (M7 straps every 5.4 um, scan ports
buffered at the stitch) and taken through the tree, the balance step and the hold and setup
steps of runs/top_balance.rst (flow of c0d0a7c), with the lane views of the routed lane of
400cd90. Global routing ended without overflow (M7 at 1.43% of its tracks, 10.08% over all
layers), and detailed routing with no violation. The final stage, the GDS merge and sign-off read
the views and the GDS of the lane of runs/lane_signoff.rst, whose LEF is the same.

Two things differ from what the committed flow now does. The hold ECO after routing
(``flow/lib/eco_hold.tcl``) found the 400 link inputs up to 87 ps short of hold at FF and added 842
buffers; its incremental route of the 1,642 touched nets stopped on DRT-1231 after 18 minutes, and
the full route from the guides that followed had not finished when this top went to sign-off, so
the top is the routed database before the ECO. Its 10,871 tap cells were placed as
TAPCELL_ASAP7_75t_R and changed by ``swapMaster`` to TAPCELL_ASAP7_75t_L, the lanes' kind, before
the final stage; the same footprint, no wire moved, and the committed floorplan now places the
lanes' kind from the start.

=========================  =================  ====================
Figure                     first routed top   second routed top
=========================  =================  ====================
hold buffers after tree    12,077             7,685
tree balance cells         none               1,026
trunk delay buffers        5                  6
global route overflow      0                  0
detailed route violations  0                  0
=========================  =================  ====================

First routed top
----------------

The placed top (commit 450f08b) was taken through the clock-tree stage, the fast-corner hold step,
global and detailed routing with the flow of commit e2a230c. The tree and routing stages read the
lane views of the routed lane at commit 450f08b. The final stage, the GDS merge and sign-off read
the views and the GDS of the lane rebuilt at commit 400cd90, whose clock-tree arcs differ from the
earlier ones by about 5 ps (188.5 to 236.1 ps at slow, against 183.4 to 232.2 ps).

First run
~~~~~~~~~

The clock-tree stage repaired setup and hold together in its two-corner session and stopped::

    final |       0 |   12042 |            0 |    +0.7% | -466.887 | -342329.062 | u_axil/axil_rvalid$_SDFFE_PN0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

A session with the fast corner alone showed 57 hold misses into clk_cfg, the worst -33.9 ps, where
the two-corner session showed 1,315 at -453 ps: with both corners loaded the timer carries the slow
corner's latency up to the divider into the fast corner's clk_cfg. The other misses were real:

=======================================  =========  ========
Launch to capture (fast corner alone)    Endpoints  Worst ps
=======================================  =========  ========
bank to drain                            1,776      -160.8
bank to bank                             1,159      -57.1
drain to drain                           569        -150.4
link ports to lane clk_if pins           384        -288.1
registers to leakage memories            310        -99.4
=======================================  =========  ========

The link ports' budgets count from the clock edge at the top's pins, because the top has no clk_if
register of its own, so their hold takes the lanes' clk_if insertion; the plan's north strip holds
those buffers. A trial that delayed each early clock-gate branch to the latest one (84 branches,
260 buffers) made bank to drain worse (-262 ps on 2,692 endpoints) and was dropped.

Fix
~~~

The clock-tree stage repairs setup only, and ``flow/rfft_top/hold.tcl`` repairs hold with the
sign-off constraints in a session with the fast corner alone; the flow's constraints leave hold
into clk_cfg to that step::

    [INFO RSZ-0046] Found 6778 endpoints with hold violations.
    final |       0 |   12077 |            0 |    +0.9% |  10.004 |   0.000 | g_bank[5].u_bank/stage_high[99]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 12077 hold buffers.

The repair after global routing added repeaters on long nets and rerouted the whole block for each
one; after 20 minutes it had done 30,000 of 64,000 nets and the run was stopped. It is off at the
top (``SKIP_INCREMENTAL_REPAIR``).

Routing
~~~~~~~

Global routing had no overflow (888,010 um of wire; M2 14%, M3 10%, M4 11%, M5 6%, M6 17%, M7 1%).
Detailed routing took 5,072 s on 7 threads and ended without a violation::

    [INFO DRT-0199]   Number of violations = 18357.
    [INFO DRT-0199]   Number of violations = 2078.
    [INFO DRT-0199]   Number of violations = 959.
    [INFO DRT-0199]   Number of violations = 29.
    ...
    [INFO DRT-0199]   Number of violations = 0.

One violation stayed through thirteen passes before the last one cleared it.
