Top block skew and route detours
================================

Release 1.4 (runs/release.rst, commit e7dfff9) left clk_core's block skew at 134.3 ps at SS and
139.2 ps at FF against 100 ps, and 150 pins over their slew limit at SS. These runs found the cause
of both ends of the skew and of most detours, on the release's own databases and on a preview of
the changed flow from the release's placement and lane (build/skw, 8 threads).

Where the skew comes from
-------------------------

The clock-tree stage balances the top's branches on a global route of the placed tree
(``clock_post.tcl``). Timed with the same constraints, the release's tree read at SS on that
global route and on its routed, extracted top (mid latency, per register, 12,688 registers):

=============================  ===============================
Figure                         routed less global route (ps)
=============================  ===============================
median                         -26.9
1% / 99% of registers          -54.2 / -4.2
bank 0 gate's copy (165)       -41.3
window gate (263)              -41.6
drain's output buffers (840)   -40.2
bank 3 and 4 stage gates       -8 to -12
lane pins                      -7 to +2
=============================  ===============================

Every branch is faster once routed, the far column pairs most, while the lane pins hardly move. The
balance met the lanes' flip-flops on the global route, so the routed bank 0 and 1 registers ended
at 375.0 ps, 50 ps ahead of the lanes' flops: the early end.

The late end was the drain's request registers ``u_drain/g_request[3]`` (12 registers), at 485.7
ps. Their stall-3 stage gate feeds 282 registers in column pair 2 and these 12 in pair 1, 150 um
west. A pair with fewer than 16 of a second gate's registers joined the nearest pair, so the 12
hung on the pair-2 gate's tree and were reached by a 136 um wire.

The detours
-----------

Memories block M1 to M4, so over a memory M6 is the only horizontal layer, and the platform's
global-routing adjustment takes a quarter off every layer. The slew misses of the release were
nets from weak drivers just west of a bank memory to loads just east of it, routed around the
memory's north end (``u_drain/_01013_``: 35 um between the pins, 191 um of wire, 131 um of it on
M3). A global route of the release's routed top, with nothing else changed, gave:

===================================  ===================  ===================
Figure                               adjustment 0.25      M5 to M7 at 0
===================================  ===================  ===================
signal nets over 2x half perimeter   440 of 63,050        166
  and 10 um longer
extra guide length                   41.5 mm              10.7 mm
===================================  ===================  ===================

Changes
-------

- ``clock.tcl``: a small group of a second gate's registers that stands more than 50 um from the
  nearest kept group gets a clone of its own in its pair, placed beside the pair's other gates on
  the same net while the tree is built; and global routing keeps the whole capacity of M5 to M7
  from the clock-tree stage on.
- ``balance_procs.tcl``: the balance procedures, shared by ``balance.tcl`` and a new ECO step.
- ``eco_hold.tcl``, ``ECO_STEP=balance`` (``5_4_eco_balance``): the tree is balanced once more on
  the first route's extracted wires, to the lanes' flops at their routed pins.
- ``eco_hold.tcl``, ``ECO_SIGNAL_GUIDES=1``: a route keeps the guides of every signal net that
  the step did not touch; the last route uses it with a 20 ps hold margin.

Trials
------

The routed balance alone, on the release's first route (build/bal): 203 delay cells in three
rounds; the earliest 0.1% of the top's registers moved from 386.7 to 394.5 ps and 5% from 393.5 to
396.0 ps (target 416.4 ps, cells of 22 ps).

The signal guides alone, on the release's final database with one FF hold step (build/sg, 10 ps
margin, 52 delay cells): detailed routing ended with no violation, and the route kept the
release's slew picture (168, 29 and 16 pins at SS, TT and FF against 150, 25 and 16, the same
worst nets, since no design step ran before it). One scan hop into bank 3
(``u_drain/pass_beat[3]`` to ``stage_high[124]/SI``) that the step left at +10.0 ps read -11.4 ps
at sign-off, from the clock drift of that route; one new delay cell drove 25.5 fF. So the last
route takes a 20 ps margin.

The changed flow from the release's placement and lane
-------------------------------------------------------

Preview skw runs the whole top flow of the changes above, from the tree to the final stage, from
release 1.4's placed top and routed lane (8 threads), and was judged by the sign-off command's
slack, electrical, routing and clocks checks and by ``scripts/clock_check``. Its last route ran
with the signal guides and a 20 ps margin, as ``flow/rfft_top/top.mk`` now sets it.

The tree stage's own log (global route)::

    clock: local_gate_6 for a remote group, beside 3 gates of its pair
    clock: clk_core slow-corner mid latency of 12688 registers, 408.2 to 472.0 ps, 5% at 415.0, 95% at 445.3

and the routed balance on the first route::

    eco: lane flops at 410.7 ps at SS on the routed wires
    clock: clk_core slow-corner mid latency of 12688 registers, 371.9 to 444.2 ps, 5% at 380.2, 95% at 417.5
    clock: clk_core slow-corner mid latency of 12688 registers, 381.6 to 444.2 ps, 5% at 390.4, 95% at 421.5

On the first route the request registers of stall stage 3 sit at 393.9 ps (486.2 ps on the
release's first route), and the drain's chain 2 at 407.0 ps (460.6 ps); the latest registers are
now the drain's own registers behind ``regional_gate_16`` and the window's, at 444 ps.

=============================  ===========================  ===========================
Check                          release 1.4                  skw
=============================  ===========================  ===========================
clk_core block skew, SS / FF   134.3 / 139.2 ps             67.2 / 73.8 ps
clk_core insertion, SS / FF    519.0 ps / n/a               456.2 / 322.9 ps
clk_cfg insertion, SS          383.6 ps                     390.5 ps (skew 79.3 ps)
lane pin spread, SS / FF       10.4 / 9.3 ps                9.5 / 7.3 ps
setup, SS                      +16.7 ps                     +39.5 ps
hold, FF func / shift          -11.2 ps, 4 / -11.2 ps, 4    +18.0 / +12.3 ps
hold, TT / SS                  met                          +20.9 / +24.2 ps
slew, SS / TT / FF             150 / 25 / 16 pins           1 / 1 / 1 pin
load                           met                          met
routing, clocks                pass                         pass (router violations 0)
clock-pin slew, TT             59.7 ps                      59.8 ps
=============================  ===========================  ===========================

The last slew miss is the clk_cfg tree's copy of its root buffer, which stands beside the clk_cfg
mux and drives 345 um of M6 and M7 to the buffer of 36 registers at the west edge
(``clock_far_1/A``, 0.364 ns at SS); it was on release 1.4's list as well (0.345 ns). The IR,
DRC, LVS and equivalence checks were not run on the preview.

Earlier structures
------------------

Trial 15 of runs/top_clock_tree.rst balanced on routed wires too, at the start of the second ECO
round, and lost setup (-195.7 ps) and hold (-53.5 ps) there, likely because that round's steps read
the new chains' clock nets with the first round's wires. Here the balance runs on the first route,
before any repair of the first round, whose route then routes the chains; and the second gates are
copied for a remote group only, not for every pair.

Second preview
--------------

Preview skw2 repeats skw from the same placement and lane with commit 6f3297d: a BUFx12f half way
on the far-register buffer's clock wire of more than 150 um, the routed balance's later rounds to
the nearest whole cell, and a 25 ps margin on the last route. Its tree stage logged::

    clock: clock_far_1 346 um from clone_1_cfg_root, with a repeater half way

and on its first route, with OpenRCX parasitics, ``clock_far_1/A`` reads 0.071 ns at SS and the
repeater's input 0.139 ns (0.364 ns without the repeater). The routed balance::

    clock: clk_core slow-corner mid latency of 12688 registers, 375.3 to 445.2 ps, 5% at 381.5, 95% at 415.7
    clock: clk_core slow-corner mid latency of 12688 registers, 385.6 to 445.0 ps, 5% at 401.3, 95% at 426.1

took 707 cells against skw's 250.

The last hold step of skw2, at 25 ps, stopped on its buffer limit::

    [ERROR RSZ-0060] Max buffer count reached.
    eco: 7375 nets touched by the hold step, 3688 cells added

with the worst endpoint at +17.6 ps, against 187 cells at 20 ps on skw, because the round before it
leaves every endpoint at 20 ps; its detailed route kept one violation for several iterations. The
last route's margin is therefore back at 20 ps.

skw2 was judged as skw (sign-off slack, electrical, routing and clocks checks):

=============================  ===========================  ===========================
Check                          skw (d46ee12)                skw2 (6f3297d, 25 ps)
=============================  ===========================  ===========================
setup, SS                      +39.5 ps                     +52.5 ps
hold, FF func / shift          +18.0 / +12.3 ps             +11.0 / +8.9 ps
slew, SS / TT / FF             1 / 1 / 1 pin                7 / 0 / 0 pins, worst 0.429 ns
load                           met                          met
routing, clocks                pass                         pass
clock-pin slew, TT             59.8 ps                      53.5 ps
=============================  ===========================  ===========================

The repeater took ``clock_far_1`` off the list at every corner. The seven pins over at SS are
scan inputs of bank 3 and the outputs of delay cells from the 3,688 of the last hold step, on nets
that got new guides; with the margin back at 20 ps that step adds about 200 cells, as on skw.

``scripts/clock_check`` on skw2 missed the block skew at SS: 106.6 ps (93.4 ps at FF), with
clk_core's latest register at 504.1 ps. The routed balance's nearest rounding had put 707 cells
in, and the drain gate's registers ended at up to 499.1 ps (456.2 ps on skw, rounded down), bank
1's copy ``regional_gate_18`` at 478.0 ps. The routed balance rounds down again. clk_cfg (385.4
ps) and the lane-pin spread (9.6 and 7.6 ps) pass.
