Clock trunk
===========

Every clock-gated region of the block hangs on one clk_core trunk. The trunk starts at the clock mux
beside the clk_core pin on the keep-out's north edge, rises to the trunk channel between the top
strip and the lane row, and splits there as a balanced H-tree to four leaf buffers, each of which
serves two lane columns. The leaves drive the lane gates alone. Beside each leaf a tap on the same
branch feeds the top regions of those two columns (the window, the leakage memory, the hand-over
registers and the ungated registers of the sequencer, gate enables and reset synchronizers), and
an early tap fed from the split feeds the regions that have a second gate below their own (the
banks and the drain). The clk_cfg divider is clocked from the clock mux's output.

Structure
---------

====================================  ========================================================
Cell                                  Drives
====================================  ========================================================
``u_core_mux`` (AO22x2, SLVT)         ``trunk_root`` and the clk_cfg divider beside it
``trunk_root`` (BUFx24)               ``trunk_split`` in the channel
``trunk_split`` (BUFx24)              the branches and early taps, 160 um each way
``trunk_west``, ``trunk_east``        two leaves and two taps each, 80 um each way
(BUFx16f)
``trunk_leaf_K`` (BUFx12f)            the lane gates of lanes K and K+1 (K = 0, 2, 4, 6)
``trunk_tap_K`` (BUFx16f)             the feeders of the regional gates and ungated roots of
                                      columns K and K+1 without a second gate
``trunk_early_west``, ``_east``       the feeders of the bank and drain gates of the half
(BUFx16f)
``trunk_feed_N`` (BUFx16f)            one regional gate or ungated root, from beside its tap
lane gate (ICGx5)                     the lane's clk_core pin, its status and lock-up buffers
regional gate (ICGx5)                 the tree of its region, beside that tree's root buffer
====================================  ========================================================

Every clock cell of the top is SLVT, as in the lanes' trees, and the lanes' gates, the regional
gates and the gates below them are ICGx5. The trunk nets carry a non-default rule of double
spacing, and every clock net above the leaves, the trunk among them, is routed on M6 and M7. Each
leaf's load is the same (two ICGx5), so the lane pins see equal trunks up to their gates.

A regional gate whose registers stand over more than one column pair (the window, leakage and
drain gates, the hand-over gate, some banks) is copied once for each column pair that holds one of
its registers, so that every gate stands with its own cluster (``regional_gate_N``). The copies
share the enable net of the original gate. Below a regional gate at most one more gate follows on
any path (a bank's stage gates, the drain's stage and output-buffer gates), placed at the centroid
of its registers and copied by cluster in the same way (``local_gate_N``). The tree builder then
builds one tree below each gate and ungated root whose loads are more than a dozen or spread over
more than 25 um, from the list of those nets, with a buffer at least every 60 um, and leaves the
trunk, taps and feeders alone. A feeder stands between each tap and its gate because the tree
builder copies the driver of a net that it builds on and places the copy by the loads: a copy of a
tap 300 um from its branch spread the lane pins by 30 ps. Each feeder stands beside its tap and
drives its own wire down to its gate, and each gate is moved beside the root buffer of its tree
once the tree is built. Memories' clock pins get a leaf buffer of their own beside the memory,
registers more than 40 um from their leaf driver get one as well, and the lanes' status and
lock-up buffers stand beside the lane gates.

clk_cfg starts at the divider register (DFFHQNx3) beside the clock mux, passes an INVx5 and the
clk_cfg mux, and drives its tree from a BUFx16f beside the mux. The clk_cfg_out port hangs on a
buffer of its own beside the mux.

The top's branches end earlier than the lanes' flip-flops, so a chain of BUFx2 is put in front of
each early branch, and in front of registers that stay early against others below the same buffer,
until its registers meet the middle of the lanes' flip-flop arrivals (``flow/rfft_top/balance.tcl``).
The lanes' arrivals behind their pin come from the routed lane's own clock check, and the balance
reads the top's arrivals on a global route of the placed tree. Nothing is put in front of the lanes.

Latency budget
--------------

All figures are arrivals at SS with the 5% late derate, from the clk_core pin, as
``scripts/clock_check`` measures them on the routed layout.

=============================================  =============  ========================
Segment                                        Budget (ps)    Arrival after it (ps)
=============================================  =============  ========================
clk_core pin to the clock mux output           60             60
mux to trunk leaf output (four buffers)        160            220
trunk leaf to lane pin (lane gate and wire)    60             280 (spread 25)
lane pin to lane flip-flops (lane tree)        220            500 (lane skew 65)
trunk leaf to regional gate output (top)       110            330
regional gate to top registers (tree, chain)   120 to 180     450 to 510 (balanced)
margin to the 595 ps limit                     95
=============================================  =============  ========================

The top's registers are balanced to the lanes' flip-flop mean (about 480 ps), so the block skew is
the lane-pin spread plus the lane skew, about 90 ps against the 100 ps limit.

clk_cfg counts from the clk_core pin through the divider and is not balanced to clk_core:

=============================================  =============  ========================
Segment                                        Budget (ps)    Arrival after it (ps)
=============================================  =============  ========================
clk_core pin to ``trunk_root`` output          95             95
divider clock to output                        50             145
clk_cfg mux                                    40             185
clk_cfg tree to the west-end registers         180            365
margin to the 420 ps limit                     55
=============================================  =============  ========================

clk_cfg therefore reaches its registers about 90 to 150 ps before clk_core reaches the hand-over
registers. A hand-over register loads only on the clk_core edge in the middle of a clk_cfg period
(cfg_phase, checked by an assertion in ``top_regs``), so its setup path from clk_cfg spans one
clk_core period plus that lead, and its hold check keeps the multicycle of one. Paths from clk_core
into clk_cfg registers (status and the configuration reset) lose the lead from their one clk_core
period of setup.

clk_if runs its own tree in the north strip to the eight lane clk_if pins (about 200 ps) and the
lane's clk_if tree (at most 220 ps) adds to it, within 595 ps.

Shift mode
----------

In shift mode clk_scan enters the clk_core mux, the clk_if mux and the clk_cfg mux. Inside a lane
the shift constraints time the clk_if and clk_core pins as one clock, so the top must bring the two
pins of each lane together: a chain of BUFx2 goes in front of the clk_scan input of whichever root
mux is earlier at the lane pins, sized from the measured difference at SS. The clk_cfg mux's clk_scan input
gets a chain as well, sized so that clk_cfg's registers meet clk_core's in shift mode, because scan
hops between the two clocks have no multicycle there. Both chains are sized from arrivals on a
global route at SS, with 25.6 ps a cell, the mean that a chain cell took on the fourth routed top.

Measured split at the clock-tree stage
--------------------------------------

The top that was routed (runs/top_clock_tree.rst, trial 10) measured at SS after its tree and
balance step, on global-route parasitics:

==========================================  ==================  ======================
Point                                       Arrival (ps)        Budget (ps)
==========================================  ==================  ======================
clock mux output                            30.8                60
``trunk_split`` output                      98.6
branch output                               173.8 to 174.2
leaf output                                 214.7 to 216.6      220
tap output                                  213.0 to 219.1
lane pin                                    260.7 to 262.8      280 (spread 25)
top registers after the balance             399.9 to 502.8      450 to 510
clk_cfg registers                           377 to 496          at most 420
==========================================  ==================  ======================

The trunk is within its budget at every stage, and the lane pins agree within 3 ps. On the routed
top (below) the lane pins come 20 to 25 ps earlier than on the global route.

Measured on the routed top
--------------------------

``scripts/clock_check`` on the fifth routed top (runs/top_signoff.rst, flow of commit 91cabe7),
with extracted parasitics and the 5% late derate, gives the split below at SS, the lanes' own tree
from the routed lane's check (its minimum of 123.8 ps is a memory's clock pin, its flops lie at 172.8
to 207.9 ps). The lane pins lie at 234.2 to 241.9 ps (spread 7.7 ps at SS, 6.6 ps at FF), so the
lanes' flops end at 449.9 ps. The top's registers lie at 356.5 to 494.7 ps, the latest in the drain,
so clk_core meets its insertion (494.7 ps) and its block skew at SS (99.9 ps) and misses the skew at
FF (116.5 ps), where the balance, set at SS, no longer holds. clk_cfg ends at 473.6 ps at SS.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.8    29.9
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  207.9
``g_bank_gate[0]``                       234.2  263.0            478    421.8  428.9  436.4
``g_bank_gate[1]``                       239.2  272.5            475    425.2  434.9  446.1
``g_bank_gate[2]``                       230.5  261.9            772    433.2  450.1  461.7
``g_bank_gate[3]``                       218.8  261.0            708    433.3  445.8  460.3
``g_bank_gate[4]``                       254.8  282.6            772    423.7  431.9  454.3
``g_bank_gate[5]``                       238.1  264.9            772    406.0  434.8  441.6
``g_bank_gate[6]``                       253.2  279.8            770    416.1  440.9  449.2
``g_bank_gate[7]``                       222.4  251.5            772    371.7  426.9  442.6
``g_lane_gate[0]``                       201.2  236.5  238.5     5360   362.4  432.2  446.5
``g_lane_gate[1]``                       201.0  236.3  238.6     5360   362.4  432.3  446.5
``g_lane_gate[2]``                       203.9  239.7  241.9     5360   365.8  435.7  449.9
``g_lane_gate[3]``                       202.9  238.7  240.9     5360   364.8  434.6  448.9
``g_lane_gate[4]``                       200.9  237.1  239.3     5360   363.1  433.0  447.2
``g_lane_gate[5]``                       200.4  236.4  238.5     5360   362.3  432.1  446.4
``g_lane_gate[6]``                       197.3  232.7  234.8     5360   358.6  428.4  442.7
``g_lane_gate[7]``                       196.8  232.2  234.2     5360   358.1  427.9  442.2
``u_cfg_edge_gate``                      361.3  383.3            36     435.9  437.3  440.6
``u_drain_gate``                         209.7  248.2            836    421.7  458.3  494.7
``u_handover_gate``                      279.2  300.9            733    425.0  436.0  455.8
``u_leak_gate``                          300.5  322.2            157    420.2  434.4  455.6
``u_win_gate``                           267.7  289.3            215    421.4  437.4  454.9
``u_regs/u_win_data_gate/u_icg``         357.6  379.3            109    436.5  438.0  440.0
``regional_gate_6``                      371.5  393.1            19     439.7  439.9  440.2
``regional_gate_7``                      310.5  332.2            271    431.6  439.2  446.4
``regional_gate_8``                      318.7  340.4            41     410.5  417.6  420.5
``regional_gate_9``                      393.5  437.3            3      438.0  439.0  441.1
``regional_gate_10``                     337.4  359.0            125    437.9  439.5  443.2
``regional_gate_11``                     188.4  214.8            1921   403.8  423.3  441.3
``regional_gate_12``                     192.0  219.0            1209   408.9  429.1  456.3
``regional_gate_13``                     428.7  448.3            1      448.4  448.4  448.4
``regional_gate_14``                     392.4  414.5            2      415.1  424.8  434.5
``regional_gate_15``                     329.0  348.5            64     429.0  429.9  431.0
``regional_gate_16``                     267.8  292.4            297    405.6  436.3  440.3
``regional_gate_17``                     219.3  248.5            294    356.5  419.6  429.8
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (34 gates, worst setup 314.0 ps at SS,
worst hold 51.6 ps at FF), from the same run.

Each copy of a gate (``regional_gate_N``) starts on its original's enable net, and timing repair
later buffers some of those nets, on the copy's side or the original's. The check therefore traces
every enable back through buffers and inverters to the first net that a register, a decode gate or
a port drives, and a copy belongs to the gate whose enable reaches the same net through the same
parity of inverters. A copy fails when its enable reaches no other gate's enable or comes from a
port. Every cell between the enable register and the gate's ENA pin counts toward the four gates,
buffers and inverters of timing repair included, because the limit bounds the enable's path to the
gate's early clock.

================================  ================================  ================================================================================  =====  ========  =======  ========  =======
Gate                              Copy of                           Enable register                                                                   Gates  Setup SS  Hold SS  Setup FF  Hold FF
================================  ================================  ================================================================================  =====  ========  =======  ========  =======
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      494.8     342.5    686.9     197.8
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      485.8     346.2    682.8     199.9
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      548.1     295.9    709.7     173.6
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      531.2     300.1    701.3     174.1
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      586.9     261.2    748.9     144.8
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      549.2     295.5    713.1     169.5
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            4      396.9     402.5    645.9     233.3
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            4      314.0     477.7    608.4     271.0
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      575.6     300.0    750.5     166.6
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      526.0     339.0    731.8     181.7
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      548.6     324.6    730.5     181.6
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      520.0     350.4    717.0     193.8
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      582.7     288.5    751.6     162.3
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      527.2     336.7    725.0     186.1
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      495.0     380.5    721.7     191.4
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      519.2     336.8    729.8     182.3
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      661.9     194.0    799.8     100.7
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     1      510.0     325.7    686.5     193.7
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      534.3     283.6    736.0     145.3
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      601.5     263.9    743.2     150.9
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      507.2     346.0    691.2     209.9
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  3      388.3     347.9    618.3     180.3
``regional_gate_6``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  3      416.8     348.9    643.5     177.4
``regional_gate_7``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      589.1     240.7    732.1     143.9
``regional_gate_8``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      498.8     331.0    677.5     205.9
``regional_gate_9``               ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      559.4     250.0    731.1     136.0
``regional_gate_10``              ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      532.7     243.2    707.6     127.4
``regional_gate_11``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      349.6     483.1    562.8     304.9
``regional_gate_12``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      429.2     410.5    620.6     254.2
``regional_gate_13``              ``u_cfg_edge_gate``               ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      701.2     115.2    818.5     51.6
``regional_gate_14``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            4      540.8     268.6    740.9     151.3
``regional_gate_15``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      641.0     188.3    767.1     113.2
``regional_gate_16``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      505.9     322.8    690.0     191.0
``regional_gate_17``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      411.1     420.8    628.7     244.7
================================  ================================  ================================================================================  =====  ========  =======  ========  =======

Measured split of the first structure
-------------------------------------

The plan gave the trunk 320 ps including the regional gate and the lane 260 ps. Measured on the
third routed top before its ECO with ``scripts/clock_check`` (extracted parasitics, 5% late
derate):

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
trunk latency to the lane pins         517.8 to 547.4 ps   309.7 to 329.0 ps
lane-pin spread (limit 25 ps)          29.6 ps (missed)    19.3 ps
lane tree (routed lane, clk_core)      272.5 ps            160.6 ps
clk_core insertion, block (595 ps)     943.1 ps (missed)   603.8 ps (missed)
clk_core block skew (100 ps)           261.0 ps (missed)   230.5 ps (missed)
clk_cfg insertion, block (420 ps)      919.6 ps (missed)   497.8 ps (missed)
clk_cfg from its mux                   329.5 ps            201.8 ps
clk_cfg divider tap                    270.3 ps            153.4 ps
=====================================  ==================  ==================

The trunk carries six delay buffers from the latency match, because the top's latest branches (a
bank's two gates in series, and the leakage gate, whose memories stand 300 um apart) end at about
740 ps at SS and the lanes' flops must not be earlier than them. The block skew counts the top's
flops after the balance step, the lanes' flops and the memories; the clk_cfg divider, which stands
on the trunk's first tap so that clk_cfg reaches its registers with clk_core, is counted as that
clock's source. Lane 4's pin is the earliest (517.8 ps at SS against 529 to 547 ps for the
others), where the second routed top spread 21.9 ps. The lane gates now also drive the lock-up
latches' buffers, which may account for it; the cause has not been traced.
