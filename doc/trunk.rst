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
once the tree is built.

The tree builder places each buffer at the centre of the box around the sinks below it, so a few
outlying registers can draw a whole level away from its leaves: on release 1.1 the two upper buffers
of the drain's ``local_gate_5`` tree stood 40 um east of every leaf, across bank 2's memory. Once
the tree is built, every clk_core tree buffer therefore moves to the median of its loads, leaves
first, and a gate below a regional gate moves beside the one buffer that it drives; the moved cells
are legalized before any arrival is read. A buffer with two loads goes to their midpoint. The
clk_cfg tree is left as built. The tree builder adds no dummy loads. Memories' clock pins get a leaf
buffer of their own beside the memory. Registers more than 25 um from a buffer of the tree builder
get a BUFx12f beside them, driven from that buffer's own input, so that they keep its latency
without its wire; registers far from any other driver get a BUFx4 on its net. The lanes' status and
lock-up buffers stand beside the lane gates. A lane's status registers outside its own column pair
hang on a copy of the lane gate instead, which the trunk reaches as a regional gate of their pair.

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
the lane-pin spread plus the lane skew, about 90 ps against the 100 ps limit. The clock check counts
the flip-flops of the top and of the lanes for skew, and flip-flops and memories for insertion.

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

clk_if reaches the lanes' clk_if pins, which stand on the lanes' north edges, through a trunk of
the clk_core trunk's shape in the north strip: ``trunk_if_root`` (BUFx24) beside the clk_if mux,
``trunk_if_split`` (BUFx24) at the middle of the lane row, ``trunk_if_west`` and ``trunk_if_east``
(BUFx16f) 160 um each way, and ``trunk_if_leaf_K`` (BUFx12f) 80 um further, each driving the pins
of lanes K and K+1, 40 um each way. The trunk carries the same rule as clk_core's, and no other
load hangs on clk_if. The trunk is budgeted at 150 ps at SS, and the lane's clk_if tree (at most
220 ps) adds to it, within 595 ps. Before release 1.2 the tree builder
reached the pins through one buffer for each four lanes, lane 7's pin 154 um from it, and the pins
spread by 36 ps at FF.

Shift mode
----------

In shift mode clk_scan enters the clk_core mux, the clk_if mux and the clk_cfg mux. Inside a lane
the shift constraints time the clk_if and clk_core pins as one clock, so the top must bring the two
pins of each lane together: a chain of BUFx2 goes in front of the clk_scan input of whichever root
mux is earlier at the lane pins, sized from the measured difference at SS. The clk_cfg mux's clk_scan input
gets a chain as well, sized so that clk_cfg's registers meet clk_core's in shift mode, because scan
hops between the two clocks have no multicycle there. Both chains are sized from arrivals on a
global route at SS, with 25.6 ps a cell, the mean that a chain cell took on the fourth routed top.
A chain sized at SS holds at FF only where the two paths that it matches scale alike with the
corner, so both lane pins are reached through trunks of buffers and upper-metal wire of the same
shape. With the clk_if pins on the tree builder's tree, which was wire-dominated, lane 7's clk_if
pin stood 82 ps after its clk_core pin at FF on release 1.1, where the chain had set the mean of
the eight lanes' differences to zero at SS.

Measured split at the clock-tree stage
--------------------------------------

The fifth structure's top (runs/top_clock_tree.rst, trial 10; release 1.2's structure is trial
13 there) measured at SS after its tree and balance step, on global-route parasitics:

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

``scripts/clock_check`` on the top of release 1.2 (runs/release.rst, commit 4dc8a70), with extracted
parasitics and the 5% late derate, gives the split below, the lanes' own tree from the routed lane's
check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops lie at 172.8 to 207.9 ps).
The lane pins lie at 231.4 to 239.9 ps at SS (spread 8.5 ps, 7.5 ps at FF), so the lanes' flops end
at about 448 ps. clk_core reaches its latest register at 505.1 ps at SS, within the 595 ps budget,
and its flops span 351.5 to 505.1 ps, a block skew of 153.6 ps at SS and 126.8 ps at FF against 100
ps. The early end is lane 6's status registers in the top (``g_lane[6].level_q``), which stand 60 to
170 um from the lane's gate behind far-register buffers of the lane's status buffer with no chain or
a short one in front of them; the late end is the drain's outlying registers (432.0 to 497.7 ps
behind ``u_drain_gate``, 505.1 ps behind ``regional_gate_11``), whose tree no longer waits for them.
clk_cfg ends at 400.6 ps at SS (30.1 ps to the divider, 135.6 ps through the divider and the clk_cfg
mux, 234.9 ps from the mux to the latest register) within 420 ps, and its registers span 66.8 ps at
SS and 56.3 ps at FF. clk_if reaches the lanes' flops at 344.7 ps, with a skew of 23.5 ps at SS and
10.8 ps at FF.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.9    29.9
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  207.9
``g_bank_gate[0]``                       235.2  265.5            478    410.1  420.2  432.6
``g_bank_gate[1]``                       234.5  269.9            480    424.4  438.0  446.1
``g_bank_gate[2]``                       238.0  273.0            772    424.0  436.4  453.8
``g_bank_gate[3]``                       291.3  310.7            206    410.8  428.1  441.0
``g_bank_gate[4]``                       253.9  283.7            772    425.3  430.7  438.9
``g_bank_gate[5]``                       235.7  263.1            772    414.7  431.5  443.0
``g_bank_gate[6]``                       245.1  271.3            770    419.3  431.0  440.8
``g_bank_gate[7]``                       244.0  274.5            772    401.5  423.7  433.4
``g_lane_gate[0]``                       201.2  236.3  238.7     5360   362.5  432.4  446.6
``g_lane_gate[1]``                       202.1  237.4  239.9     5360   363.7  433.5  447.8
``g_lane_gate[2]``                       201.6  237.3  239.4     5360   363.3  433.2  447.4
``g_lane_gate[3]``                       201.3  236.8  239.8     5360   363.6  433.5  447.7
``g_lane_gate[4]``                       198.2  234.4  236.6     5360   360.4  430.3  444.5
``g_lane_gate[5]``                       197.4  233.1  235.2     5360   359.1  428.9  443.2
``g_lane_gate[6]``                       193.8  229.1  231.6     5360   351.5  425.2  439.5
``g_lane_gate[7]``                       194.1  229.2  231.4     5360   355.2  425.0  439.3
``u_cfg_edge_gate``                      318.6  338.1            37     423.0  443.2  454.2
``u_drain_gate``                         201.4  243.1            922    432.0  481.0  497.7
``u_handover_gate``                      273.9  295.5            740    420.7  435.7  455.9
``u_leak_gate``                          278.7  300.4            157    411.3  429.7  438.1
``u_win_gate``                           299.0  320.7            262    425.0  439.3  443.8
``u_regs/u_win_data_gate/u_icg``         344.9  366.5            121    429.5  431.7  433.8
``regional_gate_5``                      392.1  417.3            7      417.7  418.0  418.2
``regional_gate_6``                      283.7  305.3            216    417.5  425.7  431.1
``regional_gate_7``                      320.9  340.2            49     417.3  419.1  420.7
``regional_gate_8``                      349.7  392.6            3      399.1  423.3  445.4
``regional_gate_9``                      344.8  366.5            118    432.3  435.2  440.6
``regional_gate_10``                     194.9  232.6            1924   404.4  419.7  438.7
``regional_gate_11``                     190.8  226.7            1120   410.1  430.2  505.1
``regional_gate_12``                     369.8  391.4            2      438.3  438.3  438.3
``regional_gate_13``                     221.7  263.9            566    397.0  439.5  450.7
``regional_gate_14``                     267.9  292.7            292    408.7  433.5  440.9
``regional_gate_15``                     259.8  289.5            294    392.8  429.9  444.9
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.8
lane tree behind ``rfft_lane/clk_core``                          5349   80.8   129.9  149.0
``g_bank_gate[0]``                       163.4  179.7            478    277.7  282.4  289.9
``g_bank_gate[1]``                       162.8  181.5            480    283.2  290.5  299.0
``g_bank_gate[2]``                       165.4  184.4            772    283.1  292.3  301.9
``g_bank_gate[3]``                       200.0  211.7            206    276.8  287.5  296.0
``g_bank_gate[4]``                       177.1  193.7            772    286.4  291.6  296.0
``g_bank_gate[5]``                       162.5  178.1            772    279.3  287.5  295.1
``g_bank_gate[6]``                       165.4  180.5            770    274.6  283.9  293.5
``g_bank_gate[7]``                       169.5  186.4            772    275.4  286.7  294.5
``g_lane_gate[0]``                       145.8  166.0  168.5     5360   249.3  298.4  317.5
``g_lane_gate[1]``                       146.6  167.1  169.6     5360   250.4  299.4  318.6
``g_lane_gate[2]``                       146.1  166.7  169.0     5360   249.8  298.9  318.0
``g_lane_gate[3]``                       145.8  166.1  169.2     5360   250.0  299.1  318.2
``g_lane_gate[4]``                       143.2  164.2  166.4     5360   247.2  296.2  315.4
``g_lane_gate[5]``                       142.4  163.1  165.3     5360   246.1  295.2  314.3
``g_lane_gate[6]``                       139.3  159.6  162.3     5360   243.1  292.1  311.2
``g_lane_gate[7]``                       139.6  159.9  162.1     5360   243.0  292.0  311.1
``u_cfg_edge_gate``                      216.5  228.3            37     283.6  293.9  299.7
``u_drain_gate``                         148.9  169.7            922    304.0  345.0  359.8
``u_handover_gate``                      190.3  203.4            740    284.4  294.8  313.8
``u_leak_gate``                          194.1  207.2            157    275.7  288.4  297.3
``u_win_gate``                           205.8  218.9            262    286.3  297.9  305.9
``u_regs/u_win_data_gate/u_icg``         233.1  246.2            121    288.8  291.1  293.2
``regional_gate_5``                      261.4  276.1            7      276.5  276.8  277.0
``regional_gate_6``                      194.3  207.3            216    283.6  287.1  291.9
``regional_gate_7``                      215.2  226.9            49     276.0  277.7  279.1
``regional_gate_8``                      232.6  254.2            3      260.5  271.9  283.0
``regional_gate_9``                      232.8  245.9            118    290.5  293.4  298.8
``regional_gate_10``                     143.0  165.0            1924   280.0  291.5  309.0
``regional_gate_11``                     139.3  159.4            1120   281.3  296.4  370.6
``regional_gate_12``                     243.9  257.0            2      288.8  288.8  288.8
``regional_gate_13``                     168.7  192.1            566    286.9  317.0  328.4
``regional_gate_14``                     179.9  194.1            292    270.1  284.1  291.1
``regional_gate_15``                     177.8  193.7            294    264.3  286.6  296.4
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (33 gates, worst setup 339.0 ps at SS,
worst hold 88.6 ps at FF), from the same run.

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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      491.8     346.1    685.9     200.3
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      503.7     336.4    687.1     198.0
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      540.7     304.6    701.1     177.1
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      626.3     216.8    775.4     115.7
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      596.0     254.3    755.3     137.4
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      546.7     301.6    719.7     165.9
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      478.8     357.0    672.7     207.8
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      460.8     367.0    674.5     207.1
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      567.2     309.9    747.9     169.1
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      588.1     288.5    757.4     159.9
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      549.0     325.4    736.2     178.3
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      547.9     325.4    729.2     183.5
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      567.6     306.1    745.3     169.3
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      588.8     284.2    752.8     162.6
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      562.0     313.1    743.7     172.7
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      561.2     314.2    742.7     173.7
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      534.8     313.5    747.3     157.5
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      474.8     370.2    669.1     212.0
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    4      498.6     310.4    714.0     169.3
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      576.2     289.4    730.4     163.5
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      610.4     228.6    765.3     120.7
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      594.8     203.7    760.7     105.2
``regional_gate_5``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      651.5     171.6    797.5     88.6
``regional_gate_6``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      538.8     316.5    724.7     181.6
``regional_gate_7``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      499.0     339.9    684.0     198.2
``regional_gate_8``               ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      497.2     308.9    693.4     173.8
``regional_gate_9``               ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      604.4     172.9    769.7     88.9
``regional_gate_10``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      339.0     492.8    582.8     291.5
``regional_gate_11``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      421.0     421.1    643.5     244.2
``regional_gate_12``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      612.7     235.8    766.9     130.9
``regional_gate_13``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      545.2     292.9    728.1     150.1
``regional_gate_14``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      521.1     313.6    686.5     191.6
``regional_gate_15``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      464.3     363.0    667.3     211.8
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
