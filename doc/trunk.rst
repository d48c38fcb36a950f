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

``scripts/clock_check`` on the top of release 1.4 (runs/release.rst, commit e7dfff9), with extracted
parasitics and the 5% late derate, gives the split below, the lanes' own tree from the routed lane's
check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops end at 208.1 ps). The lane
pins lie at 230.7 to 241.2 ps at SS (spread 10.4 ps, 9.3 ps at FF), so the lanes' flops end at
about 449 ps. clk_core reaches its latest register at 519.0 ps at SS, within the 595 ps budget, and
its registers span 384.7 to 519.0 ps, a block skew of 134.3 ps at SS and 139.2 ps at FF against 100
ps. The late end is the drain's request registers ``u_drain/g_request[3]`` behind the stall-3
stage gate, below the drain gate's copy ``regional_gate_15``: they stand about 140 um from that
stage gate. The early end is the bank 0 and 1 registers behind the bank gates' copies
(``regional_gate_18`` and ``regional_gate_19``). clk_cfg ends at 383.6 ps at SS (30.0 ps to the
divider, 129.1 ps through the divider and the clk_cfg mux, 224.5 ps from the mux to the latest
register) within 420 ps, and its registers span 66.1 ps at SS and 67.6 ps at FF. clk_if reaches
the lanes' flops at 344.5 ps, with a skew of 24.5 ps at SS and 10.5 ps at FF.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.9    29.8
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  208.1
``g_bank_gate[0]``                       237.7  266.5            478    422.6  434.3  441.7
``g_bank_gate[1]``                       235.5  267.0            478    421.8  431.1  441.0
``g_bank_gate[2]``                       235.5  263.4            772    422.5  440.1  455.2
``g_bank_gate[3]``                       294.4  313.8            206    415.7  420.2  443.2
``g_bank_gate[4]``                       263.1  291.7            772    433.4  440.2  447.9
``g_bank_gate[5]``                       233.8  260.6            772    415.5  429.6  437.7
``g_bank_gate[6]``                       244.5  270.9            770    418.7  430.8  440.7
``g_bank_gate[7]``                       242.9  272.9            772    397.2  422.4  430.3
``g_lane_gate[0]``                       202.5  237.5  239.7     5350   363.4  433.3  447.8
``g_lane_gate[1]``                       202.3  237.8  240.1     5356   363.8  433.7  448.2
``g_lane_gate[2]``                       203.4  239.0  241.2     5360   364.9  434.8  449.3
``g_lane_gate[3]``                       202.9  238.6  240.8     5360   364.6  434.5  449.0
``g_lane_gate[4]``                       198.1  234.1  236.3     5360   360.0  429.9  444.4
``g_lane_gate[5]``                       198.2  234.1  236.2     5360   360.0  429.9  444.4
``g_lane_gate[6]``                       194.5  229.9  232.1     5352   355.9  425.8  440.2
``g_lane_gate[7]``                       193.9  228.5  230.7     5350   354.5  424.4  438.9
``u_cfg_edge_gate``                      320.9  340.3            37     424.5  444.4  448.9
``u_drain_gate``                         202.7  247.7            921    427.7  461.4  480.6
``u_handover_gate``                      275.8  297.4            741    411.6  427.7  453.8
``u_leak_gate``                          283.5  303.0            157    418.3  429.0  459.6
``u_win_gate``                           299.2  320.9            264    410.0  429.5  444.4
``regional_gate_0``                      326.0  345.3            10     420.9  424.1  444.6
``regional_gate_1``                      383.1  402.6            4      429.5  429.6  429.8
``regional_gate_2``                      344.7  366.2            8      418.0  422.3  424.8
``regional_gate_3``                      324.5  346.1            10     418.5  426.3  428.3
``u_regs/u_win_data_gate/u_icg``         332.2  353.9            122    427.6  433.8  436.1
``regional_gate_9``                      406.2  430.4            6      430.7  431.0  431.1
``regional_gate_10``                     288.7  310.4            214    426.2  433.6  441.5
``regional_gate_11``                     320.1  341.7            49     411.4  417.3  420.3
``regional_gate_12``                     395.0  438.7            3      440.1  441.5  444.2
``regional_gate_13``                     327.3  349.1            117    413.2  419.6  422.7
``regional_gate_14``                     193.6  223.7            1924   410.6  421.8  439.8
``regional_gate_15``                     198.0  228.9            1121   424.2  441.7  519.0
``regional_gate_16``                     348.9  370.5            2      416.2  416.5  416.7
``regional_gate_17``                     220.8  264.6            566    417.5  446.0  456.8
``regional_gate_18``                     266.8  292.6            294    389.4  431.3  441.0
``regional_gate_19``                     259.2  285.9            294    385.4  421.2  436.0
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.8
lane tree behind ``rfft_lane/clk_core``                          5349   80.9   130.0  149.2
``g_bank_gate[0]``                       165.8  181.7            478    280.7  291.3  299.2
``g_bank_gate[1]``                       164.0  181.1            478    281.5  287.5  295.4
``g_bank_gate[2]``                       164.0  179.7            772    283.4  297.0  310.7
``g_bank_gate[3]``                       202.5  214.2            206    280.6  283.9  296.5
``g_bank_gate[4]``                       184.8  200.9            772    296.0  300.3  305.5
``g_bank_gate[5]``                       160.9  176.2            772    277.2  285.7  290.2
``g_bank_gate[6]``                       164.8  180.0            770    273.6  283.6  293.2
``g_bank_gate[7]``                       168.5  185.3            772    271.2  285.5  292.3
``g_lane_gate[0]``                       147.2  167.5  169.8     5350   250.6  299.7  319.0
``g_lane_gate[1]``                       147.0  167.5  170.0     5356   250.8  299.9  319.2
``g_lane_gate[2]``                       147.8  168.4  170.8     5360   251.6  300.7  320.0
``g_lane_gate[3]``                       147.4  168.0  170.4     5360   250.0  300.3  319.6
``g_lane_gate[4]``                       143.3  164.1  166.5     5360   247.3  296.4  315.7
``g_lane_gate[5]``                       143.4  164.2  166.4     5360   247.3  296.4  315.7
``g_lane_gate[6]``                       139.7  160.2  162.6     5352   243.4  292.5  311.8
``g_lane_gate[7]``                       139.2  159.2  161.5     5350   242.4  291.5  310.7
``u_cfg_edge_gate``                      219.0  230.8            37     285.7  295.8  299.3
``u_drain_gate``                         150.6  174.0            921    294.0  327.4  346.6
``u_handover_gate``                      192.6  205.7            741    280.2  291.7  309.4
``u_leak_gate``                          198.4  210.2            157    280.7  291.9  329.1
``u_win_gate``                           205.9  219.0            264    281.5  292.7  303.2
``regional_gate_0``                      218.7  230.4            10     277.9  280.0  291.8
``regional_gate_1``                      250.5  262.2            4      277.0  277.1  277.3
``regional_gate_2``                      227.5  240.6            8      277.1  279.2  281.3
``regional_gate_3``                      216.5  229.6            10     275.0  280.4  282.0
``u_regs/u_win_data_gate/u_icg``         227.5  240.6            122    289.4  291.9  293.8
``regional_gate_9``                      273.0  287.2            6      287.6  287.8  288.0
``regional_gate_10``                     198.6  211.7            214    289.3  294.3  304.1
``regional_gate_11``                     215.3  228.4            49     274.1  276.8  279.0
``regional_gate_12``                     258.9  281.3            3      282.8  284.1  286.6
``regional_gate_13``                     223.6  236.7            117    282.4  285.5  288.6
``regional_gate_14``                     142.1  160.9            1924   283.2  294.1  315.9
``regional_gate_15``                     146.6  166.0            1121   291.0  309.4  389.2
``regional_gate_16``                     232.1  245.2            2      276.1  276.3  276.5
``regional_gate_17``                     168.5  192.7            566    292.1  313.7  320.0
``regional_gate_18``                     179.5  194.4            294    262.1  284.2  291.2
``regional_gate_19``                     177.8  193.2            294    261.3  282.5  291.6
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (37 gates, worst setup 363.8 ps at SS,
worst hold 83.8 ps at FF), from the same run.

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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      476.0     355.4    673.2     209.3
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      487.8     346.7    675.0     206.6
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      514.0     325.3    677.0     194.6
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      634.4     206.3    777.4     112.0
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      600.6     247.4    762.7     131.0
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      542.1     304.6    715.9     169.6
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      476.7     357.8    672.3     207.7
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      451.1     374.7    667.5     212.7
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      512.0     361.8    723.2     191.7
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      535.8     339.6    734.0     181.9
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      554.9     314.9    736.9     175.9
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      542.8     326.3    726.8     184.0
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      549.2     321.0    736.2     176.6
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      575.9     293.2    745.4     167.6
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      526.7     349.3    729.7     186.4
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      519.6     355.8    727.5     188.3
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      577.0     281.2    763.4     143.2
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      478.1     365.0    664.4     211.3
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    4      457.0     345.1    675.1     191.0
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      580.1     282.5    726.2     162.6
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      614.9     222.3    765.2     119.6
``regional_gate_0``               ``g_lane_gate[0]``                ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            3      490.5     346.0    694.9     190.9
``regional_gate_1``               ``g_lane_gate[1]``                ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            2      612.1     228.5    765.6     124.1
``regional_gate_2``               ``g_lane_gate[6]``                ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      643.7     208.8    792.5     107.6
``regional_gate_3``               ``g_lane_gate[7]``                ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            2      544.3     301.2    728.8     162.3
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      593.1     225.5    758.3     117.2
``regional_gate_9``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      674.1     167.2    810.8     83.8
``regional_gate_10``              ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      551.6     304.0    731.9     174.2
``regional_gate_11``              ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      509.7     324.3    696.0     191.5
``regional_gate_12``              ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      564.1     238.7    735.3     129.8
``regional_gate_13``              ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      594.8     183.5    764.5     96.1
``regional_gate_14``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      363.8     469.3    601.1     277.0
``regional_gate_15``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      421.3     410.6    642.2     240.2
``regional_gate_16``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      595.7     253.4    759.6     139.5
``regional_gate_17``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      551.4     285.2    729.0     148.3
``regional_gate_18``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      496.4     331.5    663.7     206.8
``regional_gate_19``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      445.7     376.8    652.0     223.5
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
