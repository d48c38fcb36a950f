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

``scripts/clock_check`` on the top of release 1.1 (runs/release.rst, commit defc921), with
extracted parasitics and the 5% late derate, gives the split below, the lanes' own tree from the
routed lane's check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops lie at 172.8
to 207.9 ps). The lane pins lie at 230.3 to 241.4 ps at SS (spread 11.1 ps, 8.9 ps at FF), so the
lanes' flops end at about 449 ps. clk_core reaches its latest register at 502.4 ps at SS, within
the 595 ps budget, and its registers span 390.6 to 502.4 ps, a block skew of 111.8 ps at SS and
126.6 ps at FF against 100 ps. The late end is still the drain (415.3 to 502.4 ps behind
``u_drain_gate``). The leaves of its ``local_gate_5`` tree stand with their registers, but the two
buffers above them stand together at x = 240.7 um, 35 to 40 um east of their leaves, drawn there by
three outlying loads of the gate (``g_chain[0].err_q``, a dummy load of the tree builder and
``g_request[0].id_q[3]``, 110 um away). clk_cfg ends at 476.1 ps at SS (30.2 ps to the divider,
134.2 ps through the divider and the clk_cfg mux, 311.7 ps from the mux to the latest register)
against 420 ps, and its registers span 126.4 ps at SS.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.8    29.9
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  207.9
``g_bank_gate[0]``                       234.2  263.7            478    420.5  425.3  431.1
``g_bank_gate[1]``                       236.8  269.5            475    415.8  431.0  440.4
``g_bank_gate[2]``                       225.1  258.3            772    415.7  442.1  463.6
``g_bank_gate[3]``                       214.9  256.5            708    429.2  437.2  446.7
``g_bank_gate[4]``                       252.4  279.3            772    419.5  429.1  449.7
``g_bank_gate[5]``                       229.8  257.3            772    399.7  428.2  438.9
``g_bank_gate[6]``                       246.3  273.0            770    412.8  435.2  444.9
``g_bank_gate[7]``                       214.1  243.1            772    388.1  418.3  424.8
``g_lane_gate[0]``                       202.6  238.3  240.6     5360   364.4  434.3  448.5
``g_lane_gate[1]``                       202.2  237.9  240.2     5360   364.0  433.9  448.1
``g_lane_gate[2]``                       202.9  239.2  241.4     5360   365.2  435.1  449.3
``g_lane_gate[3]``                       202.6  239.0  240.9     5360   364.7  434.6  448.8
``g_lane_gate[4]``                       197.3  233.6  236.0     5360   359.8  429.7  443.9
``g_lane_gate[5]``                       196.3  232.3  234.5     5360   358.3  428.2  442.4
``g_lane_gate[6]``                       193.2  228.5  230.5     5360   354.4  424.2  438.5
``g_lane_gate[7]``                       192.8  228.0  230.3     5360   354.2  424.0  438.3
``u_cfg_edge_gate``                      359.5  381.8            37     434.8  436.4  439.4
``u_drain_gate``                         203.8  242.8            836    415.3  450.2  502.4
``u_handover_gate``                      258.2  279.9            735    424.3  439.5  461.4
``u_leak_gate``                          298.1  319.9            157    419.3  438.8  456.8
``u_win_gate``                           266.9  288.5            215    417.9  435.5  448.2
``u_regs/u_win_data_gate/u_icg``         355.2  376.9            109    434.1  435.3  437.4
``regional_gate_6``                      363.7  385.3            19     431.6  432.0  432.4
``regional_gate_7``                      290.7  312.3            271    418.0  434.0  441.9
``regional_gate_8``                      318.6  340.2            41     412.1  417.8  431.4
``regional_gate_9``                      347.5  391.0            3      394.4  413.7  423.4
``regional_gate_10``                     344.3  366.0            123    430.9  434.7  438.2
``regional_gate_11``                     184.6  211.0            1922   392.6  417.2  433.2
``regional_gate_12``                     191.7  219.6            1208   414.0  432.5  465.5
``regional_gate_13``                     401.5  424.2            2      424.6  424.8  424.9
``regional_gate_14``                     329.2  348.7            64     429.7  430.6  431.5
``regional_gate_15``                     267.3  291.3            297    403.3  432.4  437.9
``regional_gate_16``                     190.7  223.3            294    326.7  423.8  441.0
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.9
lane tree behind ``rfft_lane/clk_core``                          5349   80.8   129.9  149.0
``g_bank_gate[0]``                       162.6  178.7            478    279.3  283.7  289.3
``g_bank_gate[1]``                       164.5  182.2            475    279.7  287.6  292.3
``g_bank_gate[2]``                       159.6  176.1            772    280.4  297.4  322.1
``g_bank_gate[3]``                       161.9  185.2            708    292.8  305.7  317.9
``g_bank_gate[4]``                       174.8  190.1            772    284.9  290.7  298.6
``g_bank_gate[5]``                       158.0  173.5            772    267.8  285.0  292.3
``g_bank_gate[6]``                       166.4  181.7            770    274.1  287.5  297.2
``g_bank_gate[7]``                       149.9  166.2            772    260.9  280.4  286.4
``g_lane_gate[0]``                       146.9  167.6  170.0     5360   250.8  299.8  319.0
``g_lane_gate[1]``                       146.6  167.2  169.6     5360   250.4  299.4  318.6
``g_lane_gate[2]``                       146.9  167.7  170.0     5360   250.9  299.9  319.0
``g_lane_gate[3]``                       146.6  167.6  169.6     5360   250.4  299.4  318.5
``g_lane_gate[4]``                       142.2  163.1  165.5     5360   246.4  295.4  314.5
``g_lane_gate[5]``                       141.2  161.9  164.2     5360   245.1  294.1  313.2
``g_lane_gate[6]``                       138.7  159.2  161.3     5360   242.2  291.2  310.3
``g_lane_gate[7]``                       138.4  158.7  161.1     5360   241.9  290.9  310.1
``u_cfg_edge_gate``                      238.8  252.1            37     288.5  289.9  292.5
``u_drain_gate``                         151.3  174.0            836    291.4  323.9  376.7
``u_handover_gate``                      182.8  196.0            735    289.6  299.1  312.5
``u_leak_gate``                          205.3  218.5            157    283.7  295.8  319.7
``u_win_gate``                           185.6  198.7            215    287.0  298.1  307.3
``u_regs/u_win_data_gate/u_icg``         240.4  253.6            109    292.7  294.0  296.2
``regional_gate_6``                      248.7  261.8            19     293.0  293.4  293.8
``regional_gate_7``                      199.2  212.3            271    283.4  293.9  300.6
``regional_gate_8``                      213.8  226.8            41     274.4  277.3  284.9
``regional_gate_9``                      230.6  253.5            3      256.8  265.8  270.3
``regional_gate_10``                     232.5  245.6            123    289.6  293.7  297.4
``regional_gate_11``                     133.2  149.7            1922   272.0  286.7  302.1
``regional_gate_12``                     140.0  157.8            1208   283.7  296.8  312.8
``regional_gate_13``                     259.9  273.3            2      273.7  273.8  274.0
``regional_gate_14``                     225.3  237.1            64     289.1  290.0  291.0
``regional_gate_15``                     179.3  193.3            297    265.9  284.0  289.1
``regional_gate_16``                     138.6  157.8            294    230.9  284.4  293.5
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (33 gates, worst setup 330.7 ps at SS,
worst hold 90.0 ps at FF), from the same run.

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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      514.2     324.2    700.6     187.2
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      483.9     351.4    679.6     204.1
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      531.2     313.9    710.3     177.2
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      561.3     278.8    728.8     155.6
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      589.1     259.8    749.5     143.8
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      559.2     288.1    725.8     163.9
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      499.2     336.0    681.9     199.3
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      447.5     385.4    660.5     223.1
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      566.3     308.4    746.0     169.7
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      548.4     326.0    737.8     177.5
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      549.1     323.4    725.4     186.3
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      525.4     343.8    718.4     191.8
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      583.8     287.9    752.7     161.3
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      565.9     308.6    738.6     175.9
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      508.8     369.1    726.3     188.3
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      572.0     303.5    748.7     168.3
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      661.5     196.7    798.2     102.9
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      485.7     359.3    664.9     211.8
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      529.4     294.3    730.5     156.2
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      598.9     265.9    747.8     153.7
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      506.1     341.0    704.9     199.0
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  3      582.1     213.3    753.3     116.9
``regional_gate_6``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  3      605.1     219.7    772.8     120.1
``regional_gate_7``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      592.7     242.4    742.6     135.7
``regional_gate_8``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      489.7     334.4    685.5     199.8
``regional_gate_9``               ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      503.1     310.6    686.2     180.1
``regional_gate_10``              ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      569.7     210.9    736.3     111.4
``regional_gate_11``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      330.7     500.9    560.5     312.0
``regional_gate_12``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      408.0     432.3    619.9     261.8
``regional_gate_13``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      658.7     185.9    787.3     107.7
``regional_gate_14``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      673.0     163.2    796.2     90.0
``regional_gate_15``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      506.7     324.9    688.5     192.9
``regional_gate_16``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      409.3     431.4    623.7     254.7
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
