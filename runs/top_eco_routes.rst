Top ECO routes: clock guides, TT hold and a last round
=====================================================

Preview runs on one placement of the top (release 1.3's ``3_place.odb``, with release 1.3's lane),
through the tree of commit 0cd29a2 and the ECO steps of ``flow/rfft_top/top.mk``, at 8 threads.
Each was judged by the sign-off command's slack, electrical and routing checks (``signoff run
signoff/rfft_top.toml --only ...``) on its final database; the clock arrivals are the mid values
without derate of every clk_core register, from the routed wires (RCX, the flow's rules).

What the last route did
-----------------------

The top of the committed flow (run ctsz) ends with the last hold step at FF (20 ps margin), which
destroys every wire and routes the block again, and the threshold-voltage swap. Sign-off found:

- hold at FF -31.0 ps on 14 endpoints, all from the stage registers of bank 2 into the data inputs
  of drain chain 2 (``g_bank[2].u_bank/stage_high[57]`` to ``u_drain/g_chain[2].data_q[185]/D``),
  and -11.7 ps at TT on the same path. The data path is 53 ps at FF (the flop and one OAI22) with
  no hold buffer; the capture clock stands 92 ps after the launch clock. The flow's own timing of
  the final database gives the same -31.0 ps, so the flow and sign-off agree; the last hold step
  had seen every endpoint at 10 ps or more and ended at +20.0 ps, so the route after it took at
  least 51 ps from this path.
- slew over the limit on 188 pins at SS (worst 0.590 ns at ``g_bank[3].u_bank/g_slot[2].sample_n[1]/SI``,
  0.32 ns allowed), and one pin over its load limit.

Cause of the hold drift. Between the final databases of two runs that differ by one more ECO route
(ctsz and ctsp below), the clock arrivals moved by whole branches: -14.2 to +18.7 ps at FF (drain
second gates 7 and 8 by -13, second gate 6 by -9, bank 3 by +7.5). Every ECO route gave the clock
nets new guides, and the nets that feed a clock gate count for the global router as leaf nets, so
they are not held to the clock layers (M6 and M7): the drain gate's trunk feeder
(``trunk_feed_11_clk``, 142 um) ran on M6 and M7 after the first route, on M5, M6 and M7 after the
ECO of ctsz and on M3, M4, M6 and M7 (65 um on M3 and M4) after the one of ctsp.

Cause of the slew misses. In ctsz, ``u_drain/_03793_`` joins two pins 25 um apart and was routed
156 um (M3 51, M5 80, M6 20 um), and the hold buffer net of the worst pin 24 um apart and routed
128 um. The 43 nets behind kc's 95 pins (below) span 22 to 92 um between their pins and were routed
92 to 231 um; 38 of them start within 15 um west of a memory (x near 213, 285 and 404 um, beside
banks 2, 3 and 5) and end east of it. The memories block M1 to M4, so a crossing needs M6, and
these nets climb M5 for tens of um to reach free M6 tracks over the memories, where the banks'
buses to the drain run. Each route detours another set: of ctsp's 90 pins, 20 were among ctsz's
188; of kc's 95, 37 were among ctsp's.

Trials
------

==============================================  ============  ===========  =========  ========  ======
Run                                             hold FF (ps)  hold TT      slew SS    load      routes
==============================================  ============  ===========  =========  ========  ======
ctsz: committed flow                            -31.0 (14)    -11.7 (1)    188 pins   1 pin     clean
ctsp: ctsz + design, hold TT, hold FF (10 ps)   -22.2 (17)    -4.5 (1)     90 pins    1 pin     clean
kc 1: ctsp + hold FF, clock wires kept          n/a           n/a          n/a        n/a       open
kc 2: ctsp + hold FF, clock guides kept         -4.8 (4)      met          95 pins    met       clean
==============================================  ============  ===========  =========  ========  ======

- ctsp runs one more round on ctsz's final database: the design step at SS on the routed wires
  (140 buffers, 14 resized, for 285 slew and 3 load violations with the 25% margin), a hold step at
  TT without a route (5 buffers; the flow had repaired TT hold nowhere), a hold step at FF with a
  10 ps margin (61 buffers) and a route. Slew and TT hold improved, but the route moved the clock
  branches again.
- kc 1 kept the untouched clock nets' wires through the route and gave them no guides: detailed
  routing's first iteration ended with 169,695 violations (about 9,000 otherwise) and the router
  stopped on DRT-0206 (connectivity) on the kept clock nets.
- kc 2 destroys every wire as before, but gives the clock nets that the step did not touch the
  guides of the route that made their wires, and only the signal nets get new ones. Detailed routing
  ended with no violation. Against ctsp, the clock arrivals moved by -11.0 to +4.6 ps at FF
  (median -2.4 ps), against -14.2 to +18.7 ps for a route with new guides; hold at FF came to
  -4.8 ps on four inputs of leakage memory 0 (-8.8 ps on six endpoints in shift mode), TT hold and
  the load limit are met.

The flow change
---------------

``flow/lib/eco_hold.tcl`` takes ``ECO_CLOCK_GUIDES=1``: before the new global route it saves the
guides of every clock net that the step did not touch, and after it gives those nets their saved
guides back, so that only the signal nets take new ones. A net keeps its guides only where they
still reach every pin within two global-routing cells (1,398 of the 2,542 clock nets of the
preview had a pin just outside their guides, and a cell that an earlier step moved would leave its
net's guides elsewhere). ``flow/rfft_top/top.mk`` uses it for the last hold step and for one more
round after it: a design step at SS on the wires of that route (25% and 25 ps of margin), a hold
step at TT without a route (``CORNERS=typ``, with the kit's TT views, the memories' typical view
and the lane's typical Liberty), and a hold step at FF with a 10 ps margin and the route. A TT hold
step without a route also comes before the last hold step.

Run ctsn: the committed flow's ECO up to the last hold step (a rerun of ctsz, the same database
before that step), then the changed steps, the swaps and the final stage.

==============================  ======================  ======================
Figure                          ctsz (before)           ctsn (the change)
==============================  ======================  ======================
last hold step, FF, 20 ps       3,411 buffers           3,411 buffers
clock nets in earlier guides    none                    2,542 of 2,542, both routes
last round                      none                    design 157 buffers, 16 resized
                                                        (293 slew, 3 load violations);
                                                        TT 5 buffers; FF 13 buffers
hold, FF (func / shift)         -31.0 ps, 14 / 14       -21.5 ps, 5 / 8
hold, TT                        -11.7 ps, 1             -1.3 ps, 2
slew, SS / TT / FF              188 / 19 / 11 pins      111 / 17 / 13 pins
load                            1 pin (23.6 fF)         met
setup, SS                       met                     met
routing, clocks, IR             pass                    pass
==============================  ======================  ======================

What still moves. The worst remaining miss, ``g_bank[2].u_bank/stage_high[121]`` to
``u_drain/g_chain[2].data_q[249]/D``, read +23.7 ps at FF on the database after the last hold
step's route, in the flow's own timing, and -21.5 ps on the final one. The clock arrivals on both
sides moved by 2 to 8 ps; the data input's wire, from the OAI22 in the drain to the flop beside
the bank 2 memory, took 37.6 ps after that route and 1.9 ps after the last one. The last round's
hold step therefore timed a detour that the final route took away. This is the same detour around
the bank memories that makes the slew misses, seen from the hold side: a hold step on routed wires
is optimistic on any net whose route may come out shorter the next time. A hold repair that times
such nets by their estimated (Steiner) length rather than their detoured routes is the next step;
it has not been built.

Detoured nets timed without their wires
---------------------------------------

``flow/lib/eco_hold.tcl`` takes ``ECO_HOLD_DETOUR=1`` in a hold step: every signal net whose
route is more than twice its pins' half perimeter and 10 um longer is timed without its wires
(``flow/lib/spef_drop.py`` leaves its parasitic network out of the SPEF that the step reads), so
that a detour which the next route may take away counts for nothing toward hold. Run kd: on ctsn's
final database, a TT hold step without a route and a FF hold step (10 ps margin) with the route
and the clock guides kept, both with it, then the final stage.

==============================  ======================  ======================
Figure                          ctsn                    kd (one more round)
==============================  ======================  ======================
nets timed without wires        none                    552 (TT), 543 (FF)
buffers                         n/a                     12 (TT), 48 (FF)
hold, func FF / TT              -21.5 ps, 5 / -1.3, 2   met / met
hold, shift FF                  -21.5 ps, 8             -8.1 ps, 3 (not repaired in the round)
slew, SS / TT / FF              111 / 17 / 13 pins      183 / 35 / 11 pins
load                            met                     1 pin, 23.7 fF (hold13652, ctsn's)
detailed route                  0 violations            1 (M5 spacing to the keep-out,
                                                        net8104 at 321.07, 30.0 um)
==============================  ======================  ======================

The functional hold misses are gone. The shift-mode misses (``u_regs/win_read_q`` into the window
access registers) were not repaired in that round, so the committed last round also runs a
shift-mode hold step at FF with the same rule; the slew misses come back with every route, and the
one route violation is the router's, beside the clk_core keep-out, as on release 1.1. The committed
flow has not run as a whole with this rule.

Delay cells over their slew limit
---------------------------------

Release 1.6 missed only slew at SS, on six pins of three nets. Each is driven by an HB4xp67 delay
cell (hold16264, hold16247, hold16248) that a shift-mode hold step placed beside its source,
``u_clocking/cfg_reset_q[4]`` and its neighbours at x = 309 um, and each feeds the scan input of a
sample register in bank 3, slot 2. The nets span 24 um and were routed over 76 to 81 um, so the
weak delay cell gave 0.354 to 0.377 ns where 0.32 ns is the limit. The swap step already moved
such drivers to SLVT, but skipped delay cells, because their delay is what a hold path needs.

The same paths at FF, from the sign-off parasitics of release 1.6 (shift mode, clk_scan, 66 ps of
clock skew between the ``u_clocking`` registers and bank 3):

==============  ====================  ====================  ====================
Flavour         SI slew at SS (ns)    hold slack at FF      hold slack at SS
==============  ====================  ====================  ====================
RVT (as built)  0.354 to 0.377        105.7 to 143.1 ps     264 to 350 ps
LVT             0.295 to 0.308        90.0 to 128.1 ps      213 to 300 ps
SLVT            0.255 to 0.268        80.2 to 118.8 ps      184 to 272 ps
==============  ====================  ====================  ====================

``flow/lib/eco_swap.tcl`` now gives a delay cell that drives an edge over its limit the SLVT
flavour too, and two fast-corner sessions (func and shift mode, ``ECO_STEP=hold``) follow the
slow one: each applies the swap list, times every hold path through each swapped delay cell and
puts the cell back on its own flavour where the worst slack is under 20 ps (the last hold step's
margin). With a margin of 100 ps in place of 20, the func session put hold16264 back (77.2 ps),
which shows the undo path working.

Run swp: release 1.6's routed top (``5_route.odb`` after its swaps) through the changed swap step,
its two hold sessions, the apply step and the final stage, then ``signoff run --only
slack,electrical,routing,clocks``.

==============================  ======================  ======================
Figure                          release 1.6             swp
==============================  ======================  ======================
swaps                           0 delay cells           3 delay cells to SLVT, all
                                                        kept (77.2 / 116.0 / 116.4 ps
                                                        at FF, func and shift alike)
slew, SS                        6 pins, 0.3765 ns       met
hold, FF (func / shift)         +12.5 / +12.0 ps        +12.5 / +12.0 ps
setup, SS                       +39.3 ps                +39.3 ps
slack, electrical, routing,     FAIL (electrical)       4 of 4 passed
clocks
==============================  ======================  ======================

DRC, LVS, equivalence and the project's own checks were not run on swp; release 1.7 runs them on
the whole flow with this step.
