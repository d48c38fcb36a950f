Top clock tree and routing
==========================

The placed top (commit 450f08b) was taken through the clock-tree stage, the fast-corner hold step,
global and detailed routing with the flow of commit e2a230c. The tree and routing stages read the
lane views of the routed lane at commit 450f08b. The final stage, the GDS merge and sign-off read
the views and the GDS of the lane rebuilt at commit 400cd90, whose clock-tree arcs differ from the
earlier ones by about 5 ps (188.5 to 236.1 ps at slow, against 183.4 to 232.2 ps).

First run
---------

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
---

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
-------

Global routing had no overflow (888,010 um of wire; M2 14%, M3 10%, M4 11%, M5 6%, M6 17%, M7 1%).
Detailed routing took 5,072 s on 7 threads and ended without a violation::

    [INFO DRT-0199]   Number of violations = 18357.
    [INFO DRT-0199]   Number of violations = 2078.
    [INFO DRT-0199]   Number of violations = 959.
    [INFO DRT-0199]   Number of violations = 29.
    ...
    [INFO DRT-0199]   Number of violations = 0.

One violation stayed through thirteen passes before the last one cleared it.
