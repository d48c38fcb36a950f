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
BUFx16f beside the root buffer of the clk_cfg register tree, below the wire from the mux to the
west half, where the AXI4-Lite registers take their clock. Hung on the mux, the port led those
registers by about 100 ps at FF, and their inputs missed hold by up to 47 ps after each route.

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

``scripts/clock_check`` on the top of release 1.0 (runs/release.rst, commit f1c63de), with
extracted parasitics and the 5% late derate, gives the split below, the lanes' own tree from the
routed lane's check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops lie at 172.8
to 207.9 ps). The lane pins lie at 232.5 to 244.0 ps at SS (spread 11.5 ps, 9.9 ps at FF), so the
lanes' flops end at 451.9 ps. clk_core reaches its latest register at 544.5 ps at SS, within the
595 ps budget, but block skew is 151.1 ps at SS and 162.9 ps at FF against 100 ps. The late end is
the drain (413.4 to 544.5 ps behind ``u_drain_gate``). The leaves of its ``local_gate_5`` tree
stand with their registers, but the two buffers above them stand together at x = 240.7 um, at the
row ends beside the leakage memory 0, up to 68 um from the leaves that they drive, and one of them
drives leaves spread over 126 um (a leaf stage takes 119 ps at FF from that buffer). clk_cfg ends
at 493.2 ps at SS (30.0 ps to the divider, 138.6 ps through the divider and the clk_cfg mux,
324.6 ps from the mux to the AXI4-Lite registers at the west edge) against 420 ps.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.8    29.7
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  207.9
``g_bank_gate[0]``                       236.6  266.6            478    418.7  428.6  439.2
``g_bank_gate[1]``                       240.9  273.8            475    421.8  435.7  447.0
``g_bank_gate[2]``                       230.6  263.3            772    421.0  449.8  463.0
``g_bank_gate[3]``                       223.5  266.3            708    398.4  434.2  453.7
``g_bank_gate[4]``                       246.6  273.2            772    414.1  422.6  438.9
``g_bank_gate[5]``                       232.3  259.9            772    401.1  431.1  438.1
``g_bank_gate[6]``                       248.6  274.6            770    413.8  436.1  444.7
``g_bank_gate[7]``                       216.5  245.7            772    390.6  421.8  432.9
``g_lane_gate[0]``                       206.0  241.7  243.7     5360   367.6  437.4  451.7
``g_lane_gate[1]``                       205.5  241.4  243.2     5360   367.1  436.9  451.2
``g_lane_gate[2]``                       206.2  241.8  244.0     5360   367.8  437.7  451.9
``g_lane_gate[3]``                       206.4  241.6  243.9     5360   367.7  437.6  451.8
``g_lane_gate[4]``                       198.6  234.7  236.9     5360   360.8  430.6  444.9
``g_lane_gate[5]``                       197.7  233.6  235.7     5360   359.6  429.4  443.7
``g_lane_gate[6]``                       195.7  231.0  233.1     5360   356.9  426.8  441.0
``g_lane_gate[7]``                       195.2  230.5  232.5     5360   356.3  426.2  440.5
``u_cfg_edge_gate``                      364.9  386.8            37     439.2  441.0  444.1
``u_drain_gate``                         206.5  245.1            836    413.4  465.9  544.5
``u_handover_gate``                      263.7  285.4            735    423.8  441.5  469.9
``u_leak_gate``                          302.3  324.2            157    421.2  441.1  451.0
``u_win_gate``                           272.0  293.6            215    423.4  440.7  458.3
``u_regs/u_win_data_gate/u_icg``         349.0  370.8            109    427.9  429.2  430.9
``regional_gate_6``                      377.7  399.3            19     445.6  446.2  446.6
``regional_gate_7``                      293.2  314.8            271    426.5  438.0  444.9
``regional_gate_8``                      328.0  349.6            41     421.7  427.6  440.9
``regional_gate_9``                      351.0  394.5            3      397.8  417.1  426.8
``regional_gate_10``                     340.3  362.0            123    426.9  430.7  433.6
``regional_gate_11``                     186.9  213.3            1922   401.4  421.1  442.6
``regional_gate_12``                     195.2  223.5            1208   417.4  438.8  469.6
``regional_gate_13``                     402.4  425.1            2      425.5  425.6  425.8
``regional_gate_14``                     328.8  348.3            64     429.1  429.8  431.0
``regional_gate_15``                     270.9  294.9            297    407.0  435.8  441.2
``regional_gate_16``                     194.6  227.5            294    332.6  430.3  447.4
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.8
lane tree behind ``rfft_lane/clk_core``                          5349   80.8   129.9  149.0
``g_bank_gate[0]``                       164.8  181.2            478    281.5  286.4  294.3
``g_bank_gate[1]``                       168.1  185.9            475    284.8  291.5  298.6
``g_bank_gate[2]``                       164.2  180.6            772    285.2  303.8  322.0
``g_bank_gate[3]``                       169.9  193.8            708    285.4  308.8  320.9
``g_bank_gate[4]``                       171.0  186.2            772    279.4  287.1  295.0
``g_bank_gate[5]``                       160.2  175.8            772    268.7  287.3  294.0
``g_bank_gate[6]``                       168.4  183.4            770    275.5  288.8  297.7
``g_bank_gate[7]``                       152.0  168.3            772    263.0  282.9  290.5
``g_lane_gate[0]``                       149.8  170.6  172.7     5360   253.6  302.6  321.7
``g_lane_gate[1]``                       149.4  170.2  172.2     5360   253.0  302.0  321.2
``g_lane_gate[2]``                       150.1  170.6  172.9     5360   253.7  302.7  321.9
``g_lane_gate[3]``                       150.2  170.5  172.9     5360   253.7  302.8  321.9
``g_lane_gate[4]``                       143.4  164.3  166.6     5360   247.4  296.4  315.6
``g_lane_gate[5]``                       142.6  163.3  165.5     5360   246.4  295.4  314.5
``g_lane_gate[6]``                       140.9  161.4  163.6     5360   244.4  293.4  312.5
``g_lane_gate[7]``                       140.5  160.9  163.0     5360   243.8  292.9  312.0
``u_cfg_edge_gate``                      243.2  256.4            37     292.3  294.1  296.7
``u_drain_gate``                         153.6  176.1            836    281.6  338.6  415.2
``u_handover_gate``                      187.5  200.7            735    291.0  301.6  319.7
``u_leak_gate``                          209.2  222.4            157    285.3  297.3  304.7
``u_win_gate``                           189.9  203.0            215    291.8  302.3  312.6
``u_regs/u_win_data_gate/u_icg``         235.4  248.6            109    287.7  288.9  290.8
``regional_gate_6``                      260.4  273.5            19     304.8  305.3  305.7
``regional_gate_7``                      201.1  214.2            271    288.7  296.6  302.8
``regional_gate_8``                      220.9  234.0            41     281.7  284.8  292.3
``regional_gate_9``                      233.4  256.3            3      259.6  268.6  273.1
``regional_gate_10``                     229.6  242.7            123    286.6  290.6  293.8
``regional_gate_11``                     135.2  151.8            1922   274.6  289.4  306.8
``regional_gate_12``                     143.2  161.2            1208   287.6  301.5  316.7
``regional_gate_13``                     260.8  274.2            2      274.6  274.8  274.9
``regional_gate_14``                     225.0  236.8            64     288.7  289.5  290.8
``regional_gate_15``                     182.6  196.6            297    269.4  287.1  292.1
``regional_gate_16``                     142.2  161.3            294    235.7  289.4  298.5
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (33 gates, worst setup 294.9 ps at SS,
worst hold 97.4 ps at FF), from the same run.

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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      500.5     332.7    694.7     191.9
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      480.5     354.2    676.9     205.9
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      522.7     320.4    701.1     182.6
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      558.0     277.8    725.4     153.5
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      581.3     268.1    743.9     149.3
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      561.0     286.2    726.6     163.0
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      499.4     335.4    681.9     198.9
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      449.5     382.4    662.1     221.1
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      474.7     398.6    709.9     201.7
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      550.6     323.8    739.2     176.4
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      551.6     321.0    726.8     185.5
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      522.1     347.0    715.9     194.2
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      576.3     294.4    748.7     165.2
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      583.4     293.4    747.4     168.3
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      568.1     308.0    747.2     169.8
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      573.1     302.3    749.3     167.8
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      595.3     252.2    768.6     126.7
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      418.2     398.6    596.7     250.2
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      510.5     338.1    723.0     171.7
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      523.9     331.6    701.0     195.4
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      466.9     376.9    667.9     228.6
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  3      525.8     255.8    716.2     138.2
``regional_gate_6``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  3      567.6     242.2    751.4     124.9
``regional_gate_7``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      590.1     244.0    741.0     135.9
``regional_gate_8``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      448.2     371.4    645.8     230.9
``regional_gate_9``               ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      442.5     361.4    653.9     210.8
``regional_gate_10``              ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      537.2     267.9    716.3     137.7
``regional_gate_11``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      294.9     532.3    526.3     339.6
``regional_gate_12``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      374.6     460.7    588.7     285.9
``regional_gate_13``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      657.5     187.0    786.2     108.7
``regional_gate_14``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      664.2     170.5    787.6     97.4
``regional_gate_15``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      502.7     328.4    685.5     195.0
``regional_gate_16``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      410.6     425.9    635.3     249.4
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
