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
of its registers and copied in the same way (``local_gate_N``) for each pair that holds at least 16
of its registers, or fewer that stand more than 50 um from the gate's other groups. Such a remote
group's copy stands beside the other gates of its pair on the same net while the tree is built. The tree builder then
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
reads the top's arrivals on a global route of the placed tree. That route reads the top's branches
about 27 ps slower at SS than the extracted wires do, the far column pairs most, so the same
balance runs once more on the first detailed route (``5_4_eco_balance``), before any repair of the
ECO, with the lane pins' routed arrivals. Nothing is put in front of the lanes.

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

``scripts/clock_check`` on the top of release 1.5 (runs/release.rst, commit aae349a), with extracted
parasitics and the 5% late derate, gives the split below, the lanes' own tree from the routed lane's
check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops end at 208.1 ps). The lane
pins lie at 236.7 to 242.4 ps at SS (spread 5.7 ps, 5.1 ps at FF), so the lanes' flops end at
about 451 ps. clk_core reaches its latest register at 512.4 ps at SS, within the 595 ps budget, and
its registers span 384.1 to 512.4 ps, a block skew of 128.3 ps at SS and 134.8 ps at FF against 100
ps. The late end is the drain's request registers of stall stage 3, behind the stall-3 stage gate
below the drain gate's copy ``regional_gate_15``, about 140 um from that stage gate. The early end
is the bank 0 and 1 registers behind the bank gates' copies (``regional_gate_19`` and
``regional_gate_18``). clk_cfg ends at 399.6 ps at SS (30.2 ps to the divider, 130.0 ps through the
divider and the clk_cfg mux, 239.4 ps from the mux to the latest register) within 420 ps, and its
registers span 72.0 ps at SS and 72.8 ps at FF. clk_if reaches the lanes' flops at 344.5 ps, with a
skew of 24.5 ps at SS and 10.5 ps at FF. Release 1.5 predates the seventh structure (commits
d46ee12 and 6f3297d), whose preview from release 1.4's placement gave a block skew of 67.2 ps at SS
and 73.8 ps at FF (runs/top_block_skew.rst).

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.9    30.0
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  208.1
``g_bank_gate[0]``                       235.7  264.6            478    420.1  432.5  441.3
``g_bank_gate[1]``                       235.8  267.5            478    422.4  432.2  441.4
``g_bank_gate[2]``                       235.7  262.4            772    421.9  436.6  450.8
``g_bank_gate[3]``                       299.4  318.8            206    421.1  424.8  446.6
``g_bank_gate[4]``                       259.7  287.0            772    428.5  434.5  443.3
``g_bank_gate[5]``                       240.9  267.6            772    423.4  436.9  443.6
``g_bank_gate[6]``                       252.1  278.5            770    426.4  438.5  448.6
``g_bank_gate[7]``                       250.1  280.0            772    404.1  429.6  437.3
``g_lane_gate[0]``                       200.1  235.1  237.3     5350   361.0  431.0  445.4
``g_lane_gate[1]``                       199.9  235.3  237.5     5356   361.3  431.2  445.7
``g_lane_gate[2]``                       202.7  238.5  240.7     5360   364.5  434.4  448.9
``g_lane_gate[3]``                       202.1  237.9  240.0     5360   363.7  433.7  448.1
``g_lane_gate[4]``                       204.2  240.2  242.4     5360   366.2  436.1  450.6
``g_lane_gate[5]``                       202.9  238.6  240.6     5360   364.4  434.3  448.8
``g_lane_gate[6]``                       200.5  235.8  238.0     5352   361.8  431.7  446.2
``g_lane_gate[7]``                       199.8  234.6  236.7     5350   360.5  430.4  444.9
``u_cfg_edge_gate``                      319.3  338.6            37     422.4  442.0  446.6
``u_drain_gate``                         204.6  248.7            921    429.4  462.5  480.7
``u_handover_gate``                      274.5  296.1            741    414.9  427.8  467.6
``u_leak_gate``                          283.5  302.9            157    417.3  431.5  479.2
``u_win_gate``                           304.1  325.8            264    416.7  435.1  451.8
``regional_gate_0``                      325.6  344.9            10     420.7  424.0  444.8
``regional_gate_1``                      381.8  401.3            4      428.1  428.3  428.5
``regional_gate_2``                      352.7  374.3            8      426.7  430.8  433.5
``regional_gate_3``                      329.8  351.4            10     422.7  430.5  432.3
``u_regs/u_win_data_gate/u_icg``         339.8  361.5            122    436.0  442.1  444.7
``regional_gate_9``                      417.6  441.9            6      442.2  442.5  442.7
``regional_gate_10``                     287.5  309.2            214    425.0  433.0  440.1
``regional_gate_11``                     318.2  339.8            49     409.4  415.3  418.4
``regional_gate_12``                     397.5  441.1            3      442.5  443.9  446.5
``regional_gate_13``                     324.9  346.7            117    410.2  417.0  419.9
``regional_gate_14``                     199.7  229.6            1924   416.8  426.8  444.4
``regional_gate_15``                     205.3  235.8            1121   431.5  445.8  512.4
``regional_gate_16``                     356.7  378.3            2      424.0  424.4  424.7
``regional_gate_17``                     227.6  274.0            566    424.5  456.8  465.5
``regional_gate_18``                     266.8  292.7            294    389.4  431.4  441.1
``regional_gate_19``                     259.4  286.1            294    385.8  421.5  436.3
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.9
lane tree behind ``rfft_lane/clk_core``                          5349   80.9   130.0  149.2
``g_bank_gate[0]``                       164.2  180.1            478    278.7  289.7  298.9
``g_bank_gate[1]``                       164.1  181.1            478    282.0  288.0  295.2
``g_bank_gate[2]``                       164.0  179.2            772    285.2  294.8  307.7
``g_bank_gate[3]``                       207.4  219.1            206    285.3  288.4  300.2
``g_bank_gate[4]``                       182.7  198.3            772    292.3  297.1  302.1
``g_bank_gate[5]``                       167.5  182.8            772    284.7  292.5  297.0
``g_bank_gate[6]``                       171.8  186.9            770    280.7  290.5  300.3
``g_bank_gate[7]``                       175.3  192.0            772    277.7  292.2  298.3
``g_lane_gate[0]``                       145.0  165.3  167.6     5350   248.4  297.6  316.8
``g_lane_gate[1]``                       144.8  165.3  167.7     5356   248.5  297.6  316.9
``g_lane_gate[2]``                       147.0  167.7  170.0     5360   250.9  300.0  319.3
``g_lane_gate[3]``                       146.4  167.2  169.3     5360   249.1  299.3  318.6
``g_lane_gate[4]``                       149.1  170.0  172.3     5360   253.2  302.2  321.5
``g_lane_gate[5]``                       147.9  168.5  170.7     5360   251.5  300.6  319.9
``g_lane_gate[6]``                       145.4  165.9  168.2     5352   249.1  298.2  317.5
``g_lane_gate[7]``                       144.9  164.9  167.2     5350   248.1  297.2  316.4
``u_cfg_edge_gate``                      217.5  229.3            37     284.0  293.8  297.4
``u_drain_gate``                         152.6  175.8            921    296.0  329.3  347.5
``u_handover_gate``                      191.4  204.5            741    282.0  291.6  327.5
``u_leak_gate``                          197.9  209.6            157    280.1  294.4  347.6
``u_win_gate``                           210.6  223.7            264    288.0  298.1  310.2
``regional_gate_0``                      217.8  229.5            10     277.1  279.4  291.3
``regional_gate_1``                      249.2  260.9            4      275.6  275.8  276.0
``regional_gate_2``                      234.0  247.1            8      284.1  286.0  288.2
``regional_gate_3``                      221.8  234.9            10     279.5  284.9  286.3
``u_regs/u_win_data_gate/u_icg``         234.5  247.6            122    296.9  299.4  301.5
``regional_gate_9``                      282.8  297.1            6      297.5  297.7  298.0
``regional_gate_10``                     197.4  210.5            214    288.1  293.6  302.7
``regional_gate_11``                     213.4  226.4            49     272.2  274.9  277.2
``regional_gate_12``                     262.0  284.4            3      285.8  287.2  289.7
``regional_gate_13``                     222.6  235.7            117    280.9  284.3  287.2
``regional_gate_14``                     147.8  166.5            1924   289.5  299.0  319.9
``regional_gate_15``                     153.4  172.6            1121   296.2  313.7  383.9
``regional_gate_16``                     239.3  252.4            2      283.3  283.6  283.9
``regional_gate_17``                     174.8  200.1            566    298.0  322.6  332.1
``regional_gate_18``                     179.5  194.4            294    262.1  284.1  291.2
``regional_gate_19``                     177.9  193.3            294    261.4  282.7  291.7
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (37 gates, worst setup 330.5 ps at SS,
worst hold 72.9 ps at FF), from the same run.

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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      475.9     355.9    673.3     210.3
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      482.6     351.4    671.5     210.0
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      522.9     318.3    694.3     188.3
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      639.9     200.7    783.4     106.0
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      584.4     262.1    749.6     141.5
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      526.3     316.7    702.4     175.8
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      471.0     361.4    668.2     209.8
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      452.8     372.2    667.9     210.9
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      514.8     359.6    724.5     190.8
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      541.2     335.1    736.1     180.6
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      552.5     317.4    734.8     178.0
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      540.6     328.5    725.1     185.7
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      554.1     316.4    738.4     174.5
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      576.3     293.3    745.3     168.4
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      529.1     347.0    731.5     184.8
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      511.5     363.0    723.8     191.5
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      643.5     221.4    791.1     118.5
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      489.8     354.6    680.0     201.5
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    4      455.8     343.0    677.4     189.9
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      580.1     283.7    731.2     161.2
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      610.2     225.7    764.0     119.1
``regional_gate_0``               ``g_lane_gate[0]``                ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            3      498.8     338.3    699.4     185.9
``regional_gate_1``               ``g_lane_gate[1]``                ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            2      614.3     226.4    760.2     124.9
``regional_gate_2``               ``g_lane_gate[6]``                ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      645.0     207.1    790.9     107.2
``regional_gate_3``               ``g_lane_gate[7]``                ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            2      534.3     310.8    725.7     166.0
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      589.6     217.9    759.5     109.5
``regional_gate_9``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      673.7     155.5    814.2     72.9
``regional_gate_10``              ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      536.0     316.8    721.9     182.7
``regional_gate_11``              ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      494.5     336.1    686.8     200.0
``regional_gate_12``              ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      552.8     247.0    732.4     133.5
``regional_gate_13``              ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      586.7     187.9    759.4     99.8
``regional_gate_14``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      330.5     498.0    570.6     299.6
``regional_gate_15``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      414.6     416.4    637.5     242.9
``regional_gate_16``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      590.7     257.7    756.5     142.0
``regional_gate_17``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      553.6     279.6    732.6     139.4
``regional_gate_18``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      498.4     330.7    671.2     205.1
``regional_gate_19``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      447.8     375.1    653.7     222.8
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
