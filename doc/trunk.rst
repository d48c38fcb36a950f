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
``u_core_mux`` (AO22x2)               ``trunk_root`` and the clk_cfg divider beside it
``trunk_root`` (BUFx16f)              ``trunk_split`` in the channel
``trunk_split`` (BUFx16f)             the branches and early taps, 160 um each way
``trunk_west``, ``trunk_east``        two leaves and two taps each, 80 um each way
``trunk_leaf_K`` (BUFx12)             the lane gates of lanes K and K+1 (K = 0, 2, 4, 6)
``trunk_tap_K`` (BUFx16f)             one feeder for each regional gate and ungated root of
                                      columns K and K+1 without a second gate
``trunk_early_west``, ``_east``       one feeder for each bank and drain gate of the half
``trunk_feed_N`` (BUFx8)              one regional gate or ungated root, beside it
lane gate (ICGx5)                     the lane's clk_core pin, its status and lock-up buffers
regional gate (ICGx5)                 the tree of its region, placed at the region's centroid
====================================  ========================================================

The trunk nets carry a non-default rule of double spacing, and every clock net above
the leaves, the trunk among them, is routed on M6 and M7. Each leaf's load is the same (two ICGx5),
so the lane pins see equal trunks up to their gates.

A regional gate whose registers spread over more than one column pair (the window, leakage and
drain gates, the hand-over gate) is cloned once for each column pair that holds its registers, so
that every gate stands with its own cluster (``regional_gate_N``). The clones share the enable net
of the original gate. Below a regional gate at most one more gate follows on any path (a bank's
stage gates, the drain's stage and output-buffer gates), placed at the centroid of its registers
and cloned by cluster in the same way (``local_gate_N``). Every regional and second gate is an
ICGx5. The tree builder then builds one tree below each gate and ungated root whose loads are more
than a dozen or spread over more than 25 um, from the list of those nets, and leaves the trunk,
taps and feeders alone. A feeder stands between each tap and its gate because the tree builder
clones the driver of a net that it builds on and places the clone by the loads: a clone of a tap
300 um from its branch spread the lane pins by 30 ps. Memories' clock pins get a leaf buffer of
their own beside the memory, registers more than 40 um from their leaf driver get one as well, and
the lanes' status and lock-up buffers stand beside the lane gates.

clk_cfg starts at the divider register (DFFHQNx3) beside the clock mux, passes an INVx5 and the
clk_cfg mux, and drives its tree from a BUFx16f beside the mux. The clk_cfg_out port hangs on a
buffer of its own beside the mux.

The top's branches end earlier than the lanes' flip-flops, so a chain of BUFx2 is put in front of
each early branch until its registers meet the lanes' mean (``flow/rfft_top/balance.tcl``). Nothing
is put in front of the lanes unless the top's latest branch ends after them.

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
mux is earlier at the lane pins, sized from the measured difference at SS. The clk_cfg mux keeps its
chain, which gives clk_cfg the same lead on clk_core in shift mode as in operation.

Measured split at the clock-tree stage
--------------------------------------

The top that was routed (runs/top_clock_tree.rst, trial 5) measured at SS after its tree and balance
step, on global-route parasitics and the lane views of the lane's clock-tree database:

==========================================  ==================  ======================
Point                                       Arrival (ps)        Budget (ps)
==========================================  ==================  ======================
clock mux output                            47                  60
``trunk_split`` output                      122
branch output                               191
leaf output                                 243 to 246          220
tap output                                  229 to 239
lane gate clock pin                         247 to 250
lane pin                                    293.0 to 295.6      280 (spread 25)
top registers after the balance             400 to 600          450 to 510
clk_cfg registers                           550 to 700          at most 420
==========================================  ==================  ======================

The trunk is 15 to 25 ps over its budget at each stage, the lane pins agree within 3 ps, and
clk_cfg misses its limit by 130 ps or more. The figures of the routed top are in
runs/top_signoff.rst.

Measured on the routed top
--------------------------

``scripts/clock_check`` on the fourth routed top (runs/top_signoff.rst), with extracted parasitics
and the 5% late derate, gives the split below at SS, the lanes' own tree from the routed lane's
check. The lane pins lie at 288.6 to 295.9 ps (spread 5.1 ps at SS, 4.0 ps at FF), 10 to 16 ps
above the budget. The lanes' flip-flops end at 525 ps, within the 595 ps limit, but the leakage
region ends at 663 ps and the drain at 639 ps, so the block misses its insertion (663.2 ps) and
skew (234.9 ps) at SS. clk_cfg ends at 639.4 ps.

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.8    46.4
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  207.9
``g_bank_gate[0]``                       302.8  339.1            478    512.0  516.8  522.9
``g_bank_gate[1]``                       301.0  338.8            475    481.6  513.0  523.1
``g_bank_gate[2]``                       298.2  336.8            772    525.5  533.3  552.5
``g_bank_gate[3]``                       305.6  345.5            708    512.2  557.0  588.0
``g_bank_gate[4]``                       314.1  347.1            772    515.0  529.8  542.4
``g_bank_gate[5]``                       299.1  332.9            772    491.4  516.3  527.6
``g_bank_gate[6]``                       298.8  333.9            772    502.6  514.4  520.2
``g_bank_gate[7]``                       281.9  318.6            772    443.6  499.7  507.9
``g_lane_gate[0]``                       247.1  291.8  294.0     5360   417.8  487.7  510.6
``g_lane_gate[1]``                       247.2  292.0  294.3     5360   418.1  487.9  505.8
``g_lane_gate[2]``                       248.0  293.0  295.3     5360   419.1  489.1  516.4
``g_lane_gate[3]``                       248.2  293.7  295.9     5360   419.7  489.6  514.6
``g_lane_gate[4]``                       247.5  292.4  294.7     5360   418.6  488.5  525.2
``g_lane_gate[5]``                       247.2  291.9  294.1     5360   417.9  487.8  521.2
``g_lane_gate[6]``                       244.9  289.2  291.4     5360   415.2  485.1  499.3
``g_lane_gate[7]``                       244.5  288.6  290.8     5360   414.6  484.6  498.8
``u_cfg_edge_gate``                      409.5  432.8            37     510.4  519.0  538.0
``u_drain_gate``                         286.9  328.2            837    475.6  542.0  639.2
``u_handover_gate``                      355.6  381.3            734    506.3  519.6  566.7
``u_leak_gate``                          360.1  419.7            160    582.0  612.8  663.2
``u_win_gate``                           351.9  378.4            214    503.9  512.1  522.9
``regional_gate_9``                      416.6  443.1            124    514.2  517.6  522.2
``regional_gate_12``                     414.7  438.2            64     522.2  523.1  524.2
``regional_gate_13``                     343.6  372.5            297    501.5  513.5  520.1
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most three gates, with its slack met at
SS and FF in func mode. These figures come from ``scripts/clock_check`` at 8352033 on the fourth
routed top (RTL at cdda388), whose other figures agree with the runs above (clk_cfg 640.1 ps at SS).

Each copy of a gate (``regional_gate_N``) starts on its original's enable net, and timing repair
later buffers some of those nets, on the copy's side or the original's. The check therefore traces
every enable back through buffers and inverters to the first net that a register, a decode gate or
a port drives, and a copy belongs to the gate whose enable reaches the same net through the same
parity of inverters. A copy fails when its enable reaches no other gate's enable or comes from a
port. Every cell between the enable register and the gate's ENA pin counts toward the four gates,
buffers and inverters of timing repair included, because the limit bounds the enable's path to the
gate's early clock.

The five copies that the earlier rule of a shared enable net left untraced belong to the window,
drain and bank 0 gates, not to the register file's data gates. ``u_win_gate`` itself sits behind
one repair buffer and ``regional_gate_7`` behind none, while ``regional_gate_8``, ``10``, ``11``
and ``14`` sit one buffer or two behind their originals. Only ``regional_gate_6`` copies a data
gate (``u_regs/u_win_data_gate``).

================================  ================================  ================================================================================  =====  ========  =======  ========  =======
Gate                              Copy of                           Enable register                                                                   Gates  Setup SS  Hold SS  Setup FF  Hold FF
================================  ================================  ================================================================================  =====  ========  =======  ========  =======
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      464.4     355.2    685.3     193.9
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      454.6     364.4    686.2     195.0
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      487.6     334.3    704.6     178.2
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      519.5     304.0    721.3     162.7
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      549.7     280.4    736.7     152.4
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      512.5     315.1    709.0     173.6
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            1      486.3     337.3    683.8     191.4
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      402.7     413.9    647.5     231.1
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      517.9     343.2    727.1     181.9
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      476.1     370.7    708.4     195.9
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      492.6     364.9    701.0     202.1
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      467.9     386.2    692.7     208.5
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      533.0     325.5    725.4     181.5
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      479.4     373.1    698.1     205.5
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      461.4     399.8    704.1     202.3
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      463.2     378.0    705.6     198.5
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      600.6     234.4    780.8     119.4
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     1      455.0     370.4    672.5     203.0
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      478.5     315.2    720.9     155.7
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      510.4     312.7    729.4     158.6
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      469.8     363.1    692.4     206.2
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      478.1     248.3    704.2     120.1
``regional_gate_6``               ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      489.6     268.1    714.9     132.6
``regional_gate_7``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      519.7     290.8    721.2     153.9
``regional_gate_8``               ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      483.1     320.5    692.5     186.5
``regional_gate_9``               ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      488.5     262.8    710.1     130.8
``regional_gate_10``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      315.2     497.5    578.8     290.4
``regional_gate_11``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      380.9     438.1    621.4     248.0
``regional_gate_12``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      615.0     194.2    772.7     103.6
``regional_gate_13``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            3      484.8     328.7    694.0     185.0
``regional_gate_14``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      378.0     437.4    629.4     245.4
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
