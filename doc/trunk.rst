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

``scripts/clock_check`` on the top of release 1.3 (runs/release.rst, commit e253e7b), with extracted
parasitics and the 5% late derate, gives the split below, the lanes' own tree from the routed lane's
check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops lie at 172.8 to 207.9 ps).
The lane pins lie at 234.4 to 239.8 ps at SS (spread 5.4 ps, 4.6 ps at FF), so the lanes' flops end
at about 448 ps. clk_core reaches its latest register at 493.2 ps at SS, within the 595 ps budget,
and its flops span 359.9 to 493.2 ps, a block skew of 133.3 ps at SS and 109.1 ps at FF against 100
ps. The early end is the lanes' status registers in the top, which stand beside their readers up to
165 um from the lane's gate, behind far-register buffers of the lane's status buffer; the late end
is the registers directly behind ``u_drain_gate`` (434.7 to 493.2 ps). clk_cfg ends at 409.9 ps at
SS (30.1 ps to the divider, 133.9 ps through the divider and the clk_cfg mux, 245.9 ps from the mux
to the latest register) within 420 ps, and its registers span 76.2 ps at SS and 65.1 ps at FF.
clk_if reaches the lanes' flops at 344.7 ps, with a skew of 23.5 ps at SS and 10.8 ps at FF.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.9    29.6
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  207.9
``g_bank_gate[0]``                       236.9  266.0            478    417.5  427.6  436.8
``g_bank_gate[1]``                       237.6  268.9            480    421.8  432.0  441.1
``g_bank_gate[2]``                       236.0  267.0            772    418.1  428.1  445.3
``g_bank_gate[3]``                       299.9  319.3            206    423.8  432.2  447.3
``g_bank_gate[4]``                       255.0  281.4            772    422.4  428.7  449.5
``g_bank_gate[5]``                       239.8  265.3            772    424.9  434.9  444.7
``g_bank_gate[6]``                       248.1  274.2            770    421.8  433.9  444.1
``g_bank_gate[7]``                       247.8  278.3            772    401.3  427.9  436.8
``g_lane_gate[0]``                       201.0  236.3  238.6     5360   362.4  432.3  446.5
``g_lane_gate[1]``                       200.7  236.2  238.4     5360   362.3  432.1  446.4
``g_lane_gate[2]``                       201.6  237.2  239.4     5360   363.3  433.1  447.4
``g_lane_gate[3]``                       201.5  237.0  239.8     5360   363.6  433.5  447.7
``g_lane_gate[4]``                       201.0  237.2  239.4     5360   363.2  433.0  447.3
``g_lane_gate[5]``                       200.1  235.7  237.8     5360   361.6  431.5  445.7
``g_lane_gate[6]``                       197.5  233.2  235.4     5360   359.2  429.0  443.3
``g_lane_gate[7]``                       197.0  232.2  234.4     5360   358.2  428.0  442.3
``u_cfg_edge_gate``                      316.3  335.9            37     418.4  438.7  443.1
``u_drain_gate``                         206.6  251.1            922    434.7  470.7  493.2
``u_handover_gate``                      271.3  290.6            740    416.9  433.2  453.2
``u_leak_gate``                          278.7  298.0            157    416.9  431.9  475.2
``u_win_gate``                           300.9  322.6            262    415.3  438.6  444.5
``u_regs/u_win_data_gate/u_icg``         359.7  381.3            121    444.4  446.7  449.2
``regional_gate_5``                      411.7  436.9            7      437.3  437.5  437.7
``regional_gate_6``                      283.5  305.1            216    418.7  426.2  431.8
``regional_gate_7``                      319.1  338.4            49     415.7  417.5  419.0
``regional_gate_8``                      395.0  438.4            3      439.9  441.3  443.8
``regional_gate_9``                      341.8  363.5            118    427.1  430.9  434.6
``regional_gate_10``                     197.7  227.5            1924   413.6  424.6  438.8
``regional_gate_11``                     194.7  223.0            1120   408.5  431.6  473.9
``regional_gate_12``                     371.4  393.0            2      438.7  438.9  439.1
``regional_gate_13``                     215.0  257.8            566    413.7  440.2  451.7
``regional_gate_14``                     266.9  289.5            292    406.1  429.8  436.1
``regional_gate_15``                     259.1  285.8            294    385.6  425.7  436.6
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.7
lane tree behind ``rfft_lane/clk_core``                          5349   80.8   129.9  149.0
``g_bank_gate[0]``                       164.6  180.5            478    277.7  285.7  290.5
``g_bank_gate[1]``                       165.0  182.1            480    281.9  287.8  294.2
``g_bank_gate[2]``                       163.8  181.0            772    280.7  287.3  298.8
``g_bank_gate[3]``                       207.0  218.8            206    286.4  292.2  300.4
``g_bank_gate[4]``                       178.3  193.5            772    288.3  292.0  302.5
``g_bank_gate[5]``                       166.1  180.8            772    282.2  290.6  296.7
``g_bank_gate[6]``                       168.3  183.3            770    277.3  286.8  296.8
``g_bank_gate[7]``                       173.0  190.0            772    274.9  290.2  302.5
``g_lane_gate[0]``                       145.8  166.3  168.6     5360   249.5  298.5  317.6
``g_lane_gate[1]``                       145.5  166.0  168.4     5360   249.2  298.3  317.4
``g_lane_gate[2]``                       146.2  166.8  169.2     5360   250.0  299.0  318.1
``g_lane_gate[3]``                       146.1  166.6  169.5     5360   250.3  299.3  318.4
``g_lane_gate[4]``                       145.9  166.8  169.1     5360   249.9  298.9  318.1
``g_lane_gate[5]``                       145.0  165.6  167.8     5360   248.6  297.6  316.8
``g_lane_gate[6]``                       142.7  163.3  165.7     5360   246.5  295.5  314.6
``g_lane_gate[7]``                       142.2  162.5  164.8     5360   245.6  294.7  313.8
``u_cfg_edge_gate``                      215.4  227.2            37     280.7  291.5  293.5
``u_drain_gate``                         154.3  178.0            922    308.4  337.7  359.1
``u_handover_gate``                      189.0  200.7            740    283.0  294.2  314.1
``u_leak_gate``                          194.6  206.3            157    279.5  294.5  344.1
``u_win_gate``                           207.6  220.8            262    286.7  298.1  306.6
``u_regs/u_win_data_gate/u_icg``         245.2  258.3            121    301.0  303.4  306.0
``regional_gate_5``                      272.6  287.3            7      287.7  288.1  288.3
``regional_gate_6``                      194.5  207.6            216    284.5  287.7  292.9
``regional_gate_7``                      214.0  225.7            49     275.0  276.6  278.0
``regional_gate_8``                      259.5  281.8            3      283.3  284.6  287.0
``regional_gate_9``                      230.6  243.8            118    286.2  290.1  293.7
``regional_gate_10``                     145.7  164.4            1924   286.8  296.5  306.5
``regional_gate_11``                     142.9  160.8            1120   283.3  300.4  349.8
``regional_gate_12``                     245.8  258.8            2      289.7  289.9  290.0
``regional_gate_13``                     162.2  185.7            566    288.5  307.9  315.6
``regional_gate_14``                     178.9  192.2            292    269.3  282.6  288.4
``regional_gate_15``                     177.4  192.8            294    260.6  284.5  291.8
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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      495.3     340.8    686.3     199.7
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      497.5     340.1    680.7     202.5
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      530.9     312.8    692.3     185.4
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      645.3     197.1    787.3     103.3
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            2      477.7     336.4    705.5     180.1
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      543.3     303.8    717.0     167.0
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            4      365.0     437.5    624.9     252.7
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            4      348.2     442.1    627.6     251.0
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      553.6     320.7    740.3     175.2
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      569.2     304.9    747.2     168.8
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      547.9     324.1    735.0     178.7
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      542.8     328.8    724.2     187.2
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      582.5     290.1    752.2     162.7
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      589.1     284.2    753.5     162.2
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      559.9     315.1    743.2     173.2
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      556.7     319.0    742.2     174.5
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      661.7     206.4    800.7     111.4
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      498.3     344.7    692.4     192.3
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    4      440.7     389.9    666.5     213.8
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      599.0     268.5    751.2     150.6
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      620.7     218.1    770.1     115.0
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      624.3     180.7    780.8     89.1
``regional_gate_5``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      684.7     143.7    816.6     73.3
``regional_gate_6``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      540.2     315.7    720.5     182.8
``regional_gate_7``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      490.7     345.9    671.3     205.4
``regional_gate_8``               ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      586.5     221.4    750.3     118.9
``regional_gate_9``               ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      596.7     214.3    766.1     110.6
``regional_gate_10``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      376.3     457.4    612.9     267.0
``regional_gate_11``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      433.9     407.2    651.2     236.1
``regional_gate_12``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            4      498.7     312.0    717.3     176.0
``regional_gate_13``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      553.6     287.9    730.5     153.1
``regional_gate_14``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      516.0     317.4    685.4     195.7
``regional_gate_15``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      467.7     359.1    667.4     211.6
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
