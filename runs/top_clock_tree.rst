Top clock tree
==============

Three trials of the top's clock-tree stage on the placed top (commit 450f08b), with views of the
lane written from its own clock-tree database. Latencies are at SS with the constraints' 5% late
derate and clock wires estimated on M5.

Stock tree builder
------------------

With the lane pins as macro sinks of clk_core and clk_cfg defined on the divider's mux, the tree
builder balanced every register against the lanes' internal latency and against clk_cfg, which
passes the divider register and the mux::

    Clock clk_core
     427.15         network latency g_lane[0].u_lane/clk_core
            1537.26 network latency u_axil/reg_read_word[9]$_DFFE_PP_/CLK
    Clock clk_cfg
    2422.18 2812.93 latency

It put 20 delay buffers in series at the root of the register tree. Hold repair then started at
-1,360 ps on 6,532 endpoints and was stopped. The lane gates, each an ICGx2 driving the lane's
17 fF clock pin and its status registers, passed a 468 ps edge.

Trunk by script
---------------

The lane gates and the divider now leave the tree builder (flow/rfft_top/clock.tcl), and a
script builds the trunk after the tree (flow/rfft_top/trunk.tcl): ten BUFx12 from the clock mux
to a split in the trunk channel at y = 112 um and three levels of an H-tree to the gates under the
lanes, ICGx5 in place of ICGx2 at the lane gates, and the divider on the trunk's first buffer. Delay
buffers then go on the earlier side until the lanes' flip-flops (pin arrival plus the mid latency
of the lane view's clock-tree arcs) and the top's flip-flops agree.

Two faults showed. The timer's pin arrivals in the two-corner session of the flow read about
300 ps above a slow-corner session, so the match now uses the constraints' own per-corner arrival
measure. The tree builder had cloned the clk_cfg mux and moved the clk_cfg_out port's buffer to
the clone, so the forwarded clock had no path from its master (STA-1062) and every AXI4-Lite input
missed hold by about 500 ps. The clone is merged back after the tree.

Result
------

===============================  =================  ==========================================
Figure (SS, mid latency)         Value              Note
===============================  =================  ==========================================
top clk_core flip-flops          720 ps             tree builder's own balance of the gates
lane flip-flops                  716 ps             two delay buffers on the trunk root
clk_cfg flip-flops               708 ps             two delay buffers before the divider
lane-pin arrival (late)          484 to 503 ps      spread 18.7 ps
AXI4-Lite input hold (FF)        -7.3 ps            before hold repair
===============================  =================  ==========================================

Every clock gets one insertion of about 720 ps against the specification's 595 ps. The trunk
(about 320 ps to the gates) and the lane's tree (about 250 ps mid at SS) take 570 ps between them,
and the tree builder's balance of the top's gated branches sets the rest. This stays open and is
listed in signoff/pending.

Second structure: one trunk for every region
--------------------------------------------

The structure of doc/trunk.rst was built on the third top's placement (RTL before the equivalence
and reset changes) and judged at the clock-tree stage. Each trial was measured after the tree and
the balance step, with the sign-off constraints' arrival measure at SS (5% late derate) on
parasitics from a global route of that database (``estimate_parasitics -global_routing``), with
the lane views of the routed lane (lane tree 239 to 273 ps, mid 226 ps at SS).

=====  ==================================================  =============  ============  ==============
Trial  Change                                              Lane pins      Top, latest   clk_cfg
=====  ==================================================  =============  ============  ==============
1      taps on the trunk leaves, gates split by column     325 to 355     767 ps        628 to 831 ps
       pair, tree builder below every gate
2      taps on the branches, ICGx5 gates, clk_cfg_out on   361 to 398     695 ps        1,100 ps and
       its own buffer, status buffers beside the gates                                   more
3      a feeder beside each gate, divider beside the       296 to 296     639 ps        569 to 749 ps
       mux, clk_cfg tree from a buffer, divider out of
       the balance
4      early taps from the split for regions with a        297 to 297     about 600 ps  450 to 600 ps
       second gate, tree clones moved beside their
       drivers, tighter leaf clusters
=====  ==================================================  =============  ============  ==============

Causes found on the way. In trial 1 the tree builder cloned one tap and placed the clone 300 um away
on the east side while its input stayed on a west leaf, which loaded that leaf with the wire and
spread the lane pins by 30 ps. In trial 2 the balance step treated the clk_cfg divider as an early
clk_core register and put 26 buffers in front of its clock (clk_cfg then reached 1,100 ps), and the
tree builder's clone of the clk_cfg tree's root hung 63 fF of wire on the clk_cfg mux (204 ps). From
trial 3 the tree builder builds only below the gates, each gate hangs on a feeder buffer beside it,
and the lane pins agree within 1 ps at SS. With global-route parasitics the trunk reaches its leaves
at 245 ps and the lane pins at 297 ps, against 220 and 280 ps in the budget. In trial 4 the latest
top registers, in the drain's chain, come down from 639 ps to about 600 ps, and 12,073 of 12,700
top registers lie between 450 and 500 ps before the balance, against the lanes' 523 ps mean.

Trial 5 is the top that was routed: trial 4's structure on the RTL with the divider copy and the
eight reset copies, the lane 200.61 um tall, and gate nets of a dozen registers within 25 um left
to their gate (101 nets for the tree builder instead of 300). At SS with global-route parasitics
its lane pins lie at 293.0 to 295.6 ps, its top registers at 400 to 600 ps after the balance
(11,508 of 12,689 between 450 and 500 ps), and clk_cfg at 550 to 700 ps. There the clk_cfg mux
drove 41 fF (148 ps) because the tree builder had moved the clk_cfg tree's root buffer to the
centre of its tree, the divider's output took 110 ps, and the field gates (ICGx2 on RVT) took
104 ps.

Trial 6 (commit d4bd8ed) puts the clk_cfg tree's root back beside the mux after the tree and the
remaining gates, the clk_cfg field gates among them, on ICGx3 LVT, on the fourth top's placement
with the routed lane's views. The clk_cfg mux then takes 52 ps instead of 148 ps, and clk_cfg ends
at 400 to 550 ps with global-route parasitics (729 of 1,140 registers below 450 ps). Its latest
registers are the AXI4-Lite registers at the west edge, 300 um from the mux::

    u_clocking/u_cfg_mux/u_mux/Y        237.6
    cfg_root/Y                          271.0
    clkbuf_regs_13_/Y                   364.6   (40.8 fF of wire from the root)
    clkbuf_leaf_2_cfg_root_clk_regs/Y   520.4
    clock_far_25/Y                      591.7
    u_axil/reg_write_strb[0] CLK        591.9

clk_cfg stays over its 420 ps limit in every trial. The divider, its inverter, the clk_cfg mux and
the buffer at the root of the clk_cfg tree take about 240 ps together, and the tree to 1,140
registers and their 208 field gates the rest.

Fifth structure: SLVT, feeders at the taps, balance on a global route
--------------------------------------------------------------------

The routed fourth top put its latest registers at 663 ps (leakage) and 639 ps (drain) at SS,
against 525 ps for the lanes' flops. Its clock paths, read on the routed database with
``report_checks -format full_clock_expanded``, showed four causes:

- the tree builder moves each gate to the centre of the tree below it, so the leakage gate stood
  100 um from the feeder that had been put beside it (53 ps of wire at a 162 ps edge) and 42 um
  from its tree's root buffer, and bank 3's gate drove 49 ps of wire to its root;
- the leakage memories' enable registers joined a neighbouring pair's gate copy and hung 120 um
  from their leaf behind a far-register buffer;
- an H-tree branch of the drain's tree drove 62 fF to seven leaf buffers, 142 ps to the farthest;
- the balance aimed at the lane view's clock-tree arcs (mid 128 ps behind the pin at SS), where
  the routed lane's own clock check puts the flops at 173 to 208 ps, and read the top on the
  placement estimate, which put the top's registers 25 to 45 ps early against the lane pins and the
  lanes' status registers 60 ps early.

Each trial below was built on the fifth top's placement (RTL cdda388) and measured at SS with the
sign-off constraints' arrival measure on global-route parasitics (the same script for every trial).
The lanes' flops lie 173 to 208 ps behind their pins.

=====  ===============================================  ===========  ===============  ============
Trial  Change                                           Lane pins    Top registers    clk_cfg
=====  ===============================================  ===========  ===============  ============
7      SLVT clock cells, a gate copy in every pair      252 to 256   up to 584.8      up to 492
       with a register, gates beside their tree's
       root, feeders beside the gates, lane figures
       from the lane's clock check
8      feeders beside their taps (BUFx16f), BUFx24      261 to 263   up to 563.2      up to 455
       at the trunk root and split
8b     and a tree buffer at least every 60 um           261 to 263   up to 518.6      up to 462
9      and the balance read on a global route of the    261 to 263   332 to 519.3     up to 473
       placed tree
10     and chains in front of registers that stay       261 to 263   399.9 to 502.8   377 to 496
       early against others below the same buffer
=====  ===============================================  ===========  ===============  ============

In trial 7 the feeders beside the gates left each tap seven long wires (67 fF), and an early tap's
feeder took 121 ps. Trial 8 puts the feeders beside their taps, each driving its own wire. The
latest register of trials 7 to 10 is the drain's chain 0 behind ``local_gate_5``; in trial 8b the
tree builder's buffers every 60 um take that leaf from 142 to 124 ps. In trial 9 the lanes' status
registers stayed 100 ps early because they share a buffer with registers on far-register buffers,
and the balance put delay only at tree pins; trial 10 also puts a chain in front of such a group of
registers. Its histogram at SS: 6 registers at 350 to 400 ps, 11,090 at 400 to 450, 1,548 at 450
to 500 and 44 at 500 to 503 ps, against the lanes' 434 to 471 ps. The chains in front of register
groups end up to 22 ps past the target (95% of the registers at 457.7 ps against a target of
435.6 ps), because their last BUFx2 drives the whole group; this was left as built.

The trunk's topology of doc/trunk.rst (one trunk, taps, early taps, feeders, gates split by column
pair, at most one gate below a regional gate) is unchanged; the fifth structure changes cells,
positions and the balance, and was not put through the design review again. The fifth top was
routed from trial 10 (commit 68d3017); its figures are in runs/top_signoff.rst.

Sixth structure: tree buffers at their loads, far registers on siblings, a clk_if trunk
--------------------------------------------------------------------------------------

Release 1.1's routed top showed three faults in the trees below the trunk:

- The tree builder places each buffer at the centre of the box around the sinks below it. Three
  outlying loads of the drain's ``local_gate_5`` (``g_chain[0].err_q`` at (240, 76),
  ``g_request[0].id_q[3]`` at (320, 92) and a dummy load) drew its two upper buffers to x = 240.7 um,
  east of bank 2's memory (221.7 to 238.4 um), while every leaf stood at 195 to 205 um. One of the
  nets into those leaves crossed the memory on M5 and M6 and took 96 ps at FF to its leaf, so chain
  stage 0 captured 150 ps after bank 0's stage registers launched, and every shift-mode hold step
  put three HB4 on each of its 256 inputs (742 to 930 buffers a round).
- A register more than 40 um from its leaf got a BUFx4 in series at the end of the leaf's wire
  (``clock_far_6`` took 83 ps at SS), which made ``u_drain/pass_beat[3]`` launch 105 ps after its
  chain stage captured: the setup miss of -37.8 ps.
- clk_cfg's leaf 11 drove registers up to 31 um from it on the lower metal: 105 ps of edge at TT.

The tree builder had also added 1,080 dummy loads (inverters and buffers up to CKINVDCx14), one of
them at the block's worst drop. The trials below were built on one placement of the top with the
window memory 5.4 um east of the keep-out (``build/top11``) and measured as the flow's balance
measures, at SS with the sign-off constraints' arrival measure on a global route; trial 11's second
figure was measured with the same script on the legalized tree.

=====  ==============================================  ===================  ===============  ============
Trial  Change                                          Top registers after  95% of them      clk_cfg
                                                       the balance (ps)     (ps)             (ps)
=====  ==============================================  ===================  ===============  ============
1.1    release 1.1's tree step (commit defc921)        407.1 to 500.4       459.7            309 to 431
11     tree buffers at their loads' median, no         411.4 to 579.5;      540.3; 469.8     289 to 369
       dummy loads, far registers beyond 25 um         506.1 once legal
12     and a clk_if trunk                              411.2 to 580.8       543.2            288 to 366
13     as 11, legalized before the balance, far        409.3 to 482.1       453.7            311 to 401
       registers on a sibling BUFx12f
=====  ==============================================  ===================  ===============  ============

In trial 11 the balance read the moved buffers at their unlegalized places, some on memories, and
the global route detoured around them: 579.5 ps there against 506.1 ps once legal. Legalizing first
(trial 13) and hanging far registers on a sibling of their tree buffer brought the latest register
to 482.1 ps, 18 ps under release 1.1. The drain's chain stage 0 now ends within 10 ps (467 to 478 ps
for 256 registers, against 450 to 504 ps on release 1.1), and the outlying registers of its gate
are the latest. The first hold step after the tree inserted 4,317 buffers on trial 11's top against
5,301 on release 1.1's. In trial 12 the lanes' clk_core pins stood 130.0 ps before their clk_if
pins at SS, against 119.1 ps in trial 11, so the shift-mode chain took five cells in both.

Trials 11 and 12 were continued into the hold steps and both stopped in the setup step with
DPL-0036: the 5.4 um channel between the keep-out and the window memory kept a 20-site sliver of
rows beside the memory's halo, which took tap cells and a buffer; nets from it crossed the keep-out,
and the wire buffers that repair put on them inside the keep-out were more than 100 rows from any
legal site. The channel's rows are now removed (commit a417c5c), and the placement of release 1.2
has none there.

Routed arrivals
---------------

On release 1.2's routed top clk_core's top registers spanned 329.2 to 472.9 ps at SS (the sign-off
constraints' mid arrival on the extracted wires; ``scripts/clock_check`` read 351.5 to 505.1 ps with
the late derate), against 409.3 to 483.9 ps that the balance had read on its global route. Two
causes stood out:

- A lane's status registers in the top stand beside their readers, up to 165 um from the lane gate,
  and hung on far-register buffers of the status buffer beside the gate. The balance read lane 6's
  at 409 ps or later on its global route and gave them no chain; routed they arrived at 329.2 ps.
  All eight lanes' status registers led the lanes' flops, by 40 to 53 ps.
- A second gate copied only for a column pair with at least 16 registers, so the drain's stage-3
  gate stood at x = 386 um with ten request registers at x = 249 um on a leaf of its tree. Those
  registers were the latest of the block (472.9 ps).

Trial 14 copies a lane gate, on the clock root, for its status registers outside the lane's column
pair, so that the trunk reaches them as a regional gate, and copies a second gate for every pair
that holds one of its registers. Trial 15 adds a balance step on the routed wires
(``flow/rfft_top/balance_routed.tcl``): after a route, every register that still leads the middle
of the lanes' flops by more than 8 ps gets a chain of its own, one BUFx2 for every 25.6 ps, the
last cell sized by its loads. Both were built from release 1.2's placement and lane
(``build/ctsx``) and read after the first detailed route with OpenRCX parasitics; trial 15's figure
is that route with the step's 283 cells placed and their nets not yet routed.

=====  ========================================  ====================  ======================  ==========
Trial  Change                                    After the balance,    Top registers, first    Spread
                                                 global route (ps)     route (ps)              (ps)
=====  ========================================  ====================  ======================  ==========
1.2    release 1.2 (commit 4dc8a70)              409.3 to 483.9        327.0 to 481.8          154.8
14     lane gate copies by pair, every second    406.7 to 475.0        370.9 to 465.6          94.7
       gate copied by pair
15     and the balance on routed wires           as 14                 388.5 to 465.6          77.1
=====  ========================================  ====================  ======================  ==========

Trial 14 added 4 lane gate copies (lanes 0, 4, 6 and 7) and 5 gates on ICGx5 in all, and the
setup step after the tree found 39 endpoints to repair against 236. Its earliest registers are now
bank 7's template registers (370.9 ps) and its latest the drain's request registers of chain stage
2 (465.6 ps), which stand 69 um north of the stage's data registers on a leaf of the same gate. The
balance step lifts the early end to the lanes' flops; the late end is what the next structure must
take.

Trial 15 was carried through both ECO rounds of the flow of commit e253e7b, with the balance step at
the start of the second round, the swaps and the final step (``build/ctsx``), and checked with the
sign-off command's slack, clocks, electrical, ir and routing checks and ``scripts/clock_check``:

=============================  ===========================  ===========================
Check                          release 1.2                  trial 15
=============================  ===========================  ===========================
clk_core block skew, SS / FF   153.6 / 126.8 ps             134.7 / 138.1 ps
clk_core insertion, SS         505.1 ps                     528.1 ps
earliest clk_core flop, SS     351.5 ps                     393.4 ps
setup, SS                      +14.8 ps                     -195.7 ps, 287 endpoints
hold, FF                       -6.5 ps, 51                  -53.5 ps, 201
routing, clock-pin slew, IR    see runs/release.rst         pass
=============================  ===========================  ===========================

The early end moved up by 42 ps, but the registers directly behind ``u_drain_gate`` ended 30 ps
later than on release 1.2 (440.9 to 528.1 ps), with more second-gate copies hanging on that gate's
tree. After the last route bank 2's stage registers missed hold into the drain's chain by 53.5 ps
at FF, and the worst setup path ran from ``out_ready`` through a 241 ps HB4xp67 of the last hold
step. Release 1.3, built with the same ECO steps but neither change, met setup (+29.1 ps) and
missed hold by 24.6 ps on ten memory inputs, so the misses come with the two changes. A likely
cause, not traced further, is that the second round's hold and design steps read the balance
chains' clock nets with the wires of the first round's route, which no longer reach their
registers. Neither the second-gate copies for
every pair nor the routed balance was kept. The lane gate copies, which took the early end from the
lanes' status registers on their own, stay in the flow (trial 14's structure with second gates
copied for pairs of 16 registers or more, as before); that combination has not been built to the end.
