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
clk_cfg tree is left as built until the last ECO stage, whose edit list moves the east registers'
leaves of the clk_cfg register tree off its west branch (runs/top_eco_clock.rst). The tree builder adds no dummy loads. Memories' clock pins get a leaf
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
``scripts/clock_check`` measures them on the routed layout. The measured column is release 1.7
(commit 7465cb3, runs/release.rst), whose clock figures equal release 1.6's to the tenth of a ps.

=============================================  ===========  ==================  ==================
Segment                                        Budget (ps)  Arrival after it    Measured (ps)
=============================================  ===========  ==================  ==================
clk_core pin to the clock mux output           40           40                  30.0
mux to the lane gates' inputs (trunk)          190          230                 193.9 to 203.0
lane gate and wire to the lane pin             50           280 (spread 25)     230.5 to 241.0
lane pin to the lane's sinks (lane tree)       220          500                 354.2 to 449.1
mux to a regional gate's output (tap, feeder)  180 to 410   220 to 450          215.9 to 438.0
regional gate to the top registers             to target    target, about 410   381.3 to 475.6
margin to the 595 ps limit                     95                               119.4
=============================================  ===========  ==================  ==================

The lane's own tree puts its flip-flops 123.8 to 208.1 ps behind the pin (the earliest sink is a
memory), so the lanes' flip-flops spread by the lane-pin spread plus about 85 ps. The top's
registers are balanced to the middle of that spread, the mean lane pin plus the middle of the
lane's own flip-flop arrivals (410.9 ps on release 1.7), so that the top's registers fall inside
the lanes' spread and the block skew stays near the lanes' own, 84.9 ps against 100 ps. A regional
gate may end anywhere before the target, since the tree and the balance chain below it take up the
rest, and the copies of a gate that serve only a few far registers end latest. The clock check
counts the flip-flops of the top and of the lanes for skew, and flip-flops and memories for
insertion.

clk_cfg counts from the clk_core pin through the divider and is not balanced to clk_core:

=============================================  ===========  ==================  ==================
Segment                                        Budget (ps)  Arrival after it    Measured (ps)
=============================================  ===========  ==================  ==================
clk_core pin to the divider's clock pin        40           40                  30.0
divider, inverter and clk_cfg mux              140          180                 132.4
clk_cfg mux to the latest clk_cfg register     240          420                 247.8
margin to the 420 ps limit                     0                                9.8
=============================================  ===========  ==================  ==================

The measured column is release 1.9 at SS (commit 4016d12). clk_cfg therefore reaches its registers
(327.1 to 410.2 ps) before clk_core reaches the hand-over registers (411.6 to 451.5 ps in release
1.7). A hand-over register loads only on the clk_core edge in the middle of a clk_cfg period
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

On release 1.7 clk_scan reaches the lane pins at 458.1 to 468.6 ps at SS (spread 10.5 ps, 8.2 ps
at FF), and its latest register at 703.3 ps at SS and 455.8 ps at FF; shift mode has no insertion
limit, and its hold is met in sign-off (+12.0 ps at FF).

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

``scripts/clock_check`` on the top of release 1.7 (runs/release.rst, commit 7465cb3), with extracted
parasitics and the 5% late derate, gives the split below, the lanes' own tree from the routed lane's
check (its minimum of 123.8 ps at SS is a memory's clock pin, its flops end at 208.1 ps). The lane
pins lie at 230.5 to 241.0 ps at SS (spread 10.5 ps, 8.2 ps at FF). clk_core reaches its latest
register at 475.6 ps at SS (333.6 ps at FF), within the 595 ps budget, and the block skew over the
lanes' and the top's flip-flops is 84.9 ps at SS and 83.2 ps at FF against 100 ps. The top's
registers span 381.3 to 475.6 ps at SS. The late end is the drain, whose gate ``u_drain_gate`` is
fed first from the split and whose stage gates stand with their registers; the early end is the
bank 0 registers behind the bank gate's copy ``regional_gate_20``. clk_cfg ends at 382.9 ps at SS
(30.2 ps to the divider, 130.0 ps through the divider and the clk_cfg mux, 222.7 ps from the mux to
the latest register) within 420 ps, and its registers span 63.9 ps at SS and 51.5 ps at FF. clk_if
reaches the lanes' flops at 344.5 ps, with a skew of 24.5 ps at SS and 10.5 ps at FF. At least
98.9% of clk_core's flip-flops (54,817 of 55,449) stand behind a gate. In release 1.9 (commit 4016d12), after the last
ECO stage, clk_core reaches its latest register at 461.0 ps at SS with a block skew of 71.0 ps at SS
and FF, the lane pins lie within 7.6 ps, and clk_cfg reaches its registers at 327.1 to 410.2 ps
(83.2 ps at SS, 90.1 ps at FF).

Arrivals of clk_core at SS in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.9    30.0
lane tree behind ``rfft_lane/clk_core``                          5349   123.8  193.7  208.1
``g_bank_gate[0]``                       237.4  268.1            478    422.7  433.3  446.1
``g_bank_gate[1]``                       234.8  266.5            478    422.3  431.9  439.3
``g_bank_gate[2]``                       235.1  260.2            772    410.7  431.7  438.6
``g_bank_gate[3]``                       292.1  311.5            206    418.6  436.7  445.8
``g_bank_gate[4]``                       253.4  279.5            772    419.0  424.1  432.8
``g_bank_gate[5]``                       234.0  260.8            772    422.4  431.5  441.1
``g_bank_gate[6]``                       246.2  272.5            770    409.9  429.8  438.1
``g_bank_gate[7]``                       241.8  271.7            772    397.2  437.0  452.0
``g_lane_gate[0]``                       200.6  235.5  237.7     5350   361.5  431.4  445.8
``g_lane_gate[1]``                       200.5  236.1  238.4     5356   362.1  432.0  446.5
``g_lane_gate[2]``                       203.0  238.8  241.0     5360   364.7  434.6  449.1
``g_lane_gate[3]``                       202.5  238.5  240.4     5360   364.2  434.1  448.6
``g_lane_gate[4]``                       197.2  233.1  235.2     5360   359.0  428.8  443.3
``g_lane_gate[5]``                       197.1  232.7  234.8     5360   358.5  428.5  442.9
``g_lane_gate[6]``                       194.0  228.9  231.1     5352   354.9  424.8  439.3
``g_lane_gate[7]``                       193.9  228.2  230.5     5350   354.2  424.1  438.6
``u_cfg_edge_gate``                      316.6  336.0            37     434.1  441.1  443.0
``u_drain_gate``                         203.6  244.6            933    410.9  428.6  475.6
``u_handover_gate``                      274.3  293.7            741    417.8  429.9  451.5
``u_leak_gate``                          307.2  329.1            157    420.7  433.7  444.9
``u_win_gate``                           302.2  323.9            264    418.9  434.9  444.9
``regional_gate_0``                      325.0  344.4            10     420.6  424.1  446.3
``regional_gate_1``                      383.0  402.4            4      429.4  429.5  429.7
``regional_gate_2``                      344.5  366.1            8      417.4  421.8  424.3
``regional_gate_3``                      322.6  344.2            10     421.2  425.5  434.7
``u_regs/u_win_data_gate/u_icg``         329.3  351.0            122    425.0  430.7  432.8
``regional_gate_10``                     414.2  438.0            6      438.3  438.5  438.6
``regional_gate_11``                     288.9  310.6            214    422.7  431.5  443.1
``regional_gate_12``                     318.0  339.6            49     412.0  427.1  437.9
``regional_gate_13``                     385.8  428.4            3      430.3  431.9  434.9
``regional_gate_14``                     316.1  337.9            117    411.6  438.9  442.2
``regional_gate_15``                     188.3  216.5            1924   406.2  433.1  444.7
``regional_gate_16``                     189.8  215.9            1109   414.5  435.9  447.3
``regional_gate_17``                     353.3  374.9            2      420.5  420.8  421.1
``regional_gate_18``                     219.0  260.6            566    408.5  436.4  448.7
``regional_gate_19``                     266.4  292.7            294    389.4  431.4  441.6
``regional_gate_20``                     254.7  281.4            294    381.3  433.7  449.8
=======================================  =====  =====  ========  =====  =====  =====  =====

Arrivals of clk_core at FF in func mode, in ps:

=======================================  =====  =====  ========  =====  =====  =====  =====
Point                                    In     Out    Lane pin  Sinks  Min    Mean   Max
=======================================  =====  =====  ========  =====  =====  =====  =====
``clk_core`` port                               0.0
``u_clocking/u_core_mux/u_mux``          1.0    17.9
lane tree behind ``rfft_lane/clk_core``                          5349   80.9   130.0  149.2
``g_bank_gate[0]``                       165.1  181.6            478    279.7  289.3  302.0
``g_bank_gate[1]``                       163.0  180.1            478    280.5  287.5  292.3
``g_bank_gate[2]``                       163.2  177.6            772    278.2  289.5  298.2
``g_bank_gate[3]``                       200.3  212.1            206    282.7  292.4  297.4
``g_bank_gate[4]``                       176.5  191.5            772    283.8  288.4  295.0
``g_bank_gate[5]``                       161.3  176.6            772    279.6  287.1  291.2
``g_bank_gate[6]``                       166.3  181.4            770    272.0  283.4  288.3
``g_bank_gate[7]``                       167.8  184.6            772    271.6  292.8  303.7
``g_lane_gate[0]``                       144.8  165.1  167.3     5350   248.2  297.3  316.6
``g_lane_gate[1]``                       144.7  165.3  167.7     5356   248.6  297.6  316.9
``g_lane_gate[2]``                       146.9  167.6  169.9     5360   250.7  299.8  319.1
``g_lane_gate[3]``                       146.3  167.2  169.3     5360   250.1  299.2  318.5
``g_lane_gate[4]``                       142.3  163.0  165.2     5360   246.1  295.1  314.5
``g_lane_gate[5]``                       142.1  162.8  165.0     5360   245.8  294.9  314.2
``g_lane_gate[6]``                       139.6  159.7  162.1     5352   243.0  292.1  311.4
``g_lane_gate[7]``                       139.5  159.3  161.7     5350   242.5  291.6  310.9
``u_cfg_edge_gate``                      215.2  226.9            37     286.6  292.7  294.7
``u_drain_gate``                         151.1  174.2            933    277.7  299.6  333.6
``u_handover_gate``                      190.8  202.6            741    283.6  292.4  304.0
``u_leak_gate``                          211.4  224.6            157    282.8  292.8  315.4
``u_win_gate``                           207.9  221.0            264    287.0  296.2  305.3
``regional_gate_0``                      217.1  228.8            10     276.7  279.2  292.1
``regional_gate_1``                      249.1  260.9            4      275.6  275.8  276.0
``regional_gate_2``                      227.0  240.1            8      276.2  278.5  280.5
``regional_gate_3``                      215.2  228.3            10     277.7  279.6  283.6
``u_regs/u_win_data_gate/u_icg``         225.1  238.2            122    286.6  288.9  290.7
``regional_gate_10``                     273.7  287.7            6      288.0  288.3  288.4
``regional_gate_11``                     198.0  211.1            214    285.8  292.2  305.1
``regional_gate_12``                     212.7  225.7            49     273.2  281.7  287.1
``regional_gate_13``                     251.9  273.5            3      275.4  276.9  279.7
``regional_gate_14``                     214.8  228.0            117    275.6  290.9  293.5
``regional_gate_15``                     136.8  154.3            1924   281.4  296.6  319.1
``regional_gate_16``                     138.2  154.8            1109   285.0  299.1  311.6
``regional_gate_17``                     235.4  248.5            2      279.3  279.6  279.9
``regional_gate_18``                     166.3  190.0            566    287.3  306.0  313.4
``regional_gate_19``                     178.7  193.8            294    261.4  283.6  291.1
``regional_gate_20``                     173.9  189.2            294    257.2  288.2  297.7
=======================================  =====  =====  ========  =====  =====  =====  =====

Every regional gate's enable comes from a register in at most four gates, repair buffers
included, with its slack met at SS and FF in func mode (37 gates, worst setup 363.3 ps at SS,
worst hold 80.0 ps at FF), from the same run.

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
``g_bank_gate[0]``                                                  ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            2      483.1     351.4    676.5     204.0
``g_bank_gate[1]``                                                  ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            4      363.3     430.7    627.4     248.7
``g_bank_gate[2]``                                                  ``u_clocking/g_bank_gate[2].u_gate/enable$_SDFF_PN1_``                            1      525.2     316.9    704.6     180.5
``g_bank_gate[3]``                                                  ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      618.0     219.6    769.0     119.2
``g_bank_gate[4]``                                                  ``u_clocking/g_bank_gate[4].u_gate/enable$_SDFF_PN1_``                            1      589.9     258.0    754.4     139.6
``g_bank_gate[5]``                                                  ``u_clocking/g_bank_gate[5].u_gate/enable$_SDFF_PN1_``                            1      558.3     289.8    728.5     162.4
``g_bank_gate[6]``                                                  ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      479.3     354.7    677.9     204.6
``g_bank_gate[7]``                                                  ``u_clocking/g_bank_gate[7].u_gate/enable$_SDFF_PN1_``                            3      462.6     365.0    672.9     207.5
``g_lane_gate[0]``                                                  ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            1      509.5     363.9    723.1     192.3
``g_lane_gate[1]``                                                  ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            1      541.2     334.8    736.7     179.9
``g_lane_gate[2]``                                                  ``u_clocking/g_lane_gate[2].u_gate/enable$_SDFF_PN1_``                            1      560.5     309.8    740.0     173.1
``g_lane_gate[3]``                                                  ``u_clocking/g_lane_gate[3].u_gate/enable$_SDFF_PN1_``                            1      547.9     321.5    729.2     181.7
``g_lane_gate[4]``                                                  ``u_clocking/g_lane_gate[4].u_gate/enable$_SDFF_PN1_``                            1      567.2     306.3    744.6     170.0
``g_lane_gate[5]``                                                  ``u_clocking/g_lane_gate[5].u_gate/enable$_SDFF_PN1_``                            1      578.7     291.5    746.8     167.0
``g_lane_gate[6]``                                                  ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      519.6     355.3    727.4     188.5
``g_lane_gate[7]``                                                  ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            1      514.9     359.8    724.6     191.1
``u_cfg_edge_gate``                                                 ``u_clocking/cfg_edge_q$_DFF_P_``                                                 1      646.1     219.4    792.8     117.0
``u_drain_gate``                                                    ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     2      482.4     357.5    684.1     201.8
``u_handover_gate``                                                 ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    4      469.7     335.0    678.6     187.3
``u_leak_gate``                                                     ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      1      644.9     222.2    785.2     123.4
``u_win_gate``                                                      ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       1      625.6     212.6    773.4     113.0
``regional_gate_0``               ``g_lane_gate[0]``                ``u_clocking/g_lane_gate[0].u_gate/enable$_SDFF_PN1_``                            3      487.1     352.0    696.7     191.6
``regional_gate_1``               ``g_lane_gate[1]``                ``u_clocking/g_lane_gate[1].u_gate/enable$_SDFF_PN1_``                            2      620.5     221.0    771.0     120.2
``regional_gate_2``               ``g_lane_gate[6]``                ``u_clocking/g_lane_gate[6].u_gate/enable$_SDFF_PN1_``                            1      627.9     222.6    777.4     116.4
``regional_gate_3``               ``g_lane_gate[7]``                ``u_clocking/g_lane_gate[7].u_gate/enable$_SDFF_PN1_``                            2      549.5     296.6    738.6     157.8
``u_regs/u_win_data_gate/u_icg``                                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      594.3     226.2    758.8     117.2
``regional_gate_10``              ``u_regs/u_win_data_gate/u_icg``  ``u_clocking/u_win_gate/enable$_SDFF_PN1_``, ``u_window/win_acc_ack$_SDFF_PN0_``  2      684.5     156.5    813.9     80.0
``regional_gate_11``              ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       2      555.0     302.8    728.6     174.6
``regional_gate_12``              ``u_win_gate``                    ``u_clocking/u_win_gate/enable$_SDFF_PN1_``                                       3      508.6     327.6    689.8     195.4
``regional_gate_13``              ``u_leak_gate``                   ``u_clocking/u_leak_gate/enable$_SDFF_PN1_``                                      3      593.8     214.5    751.5     120.6
``regional_gate_14``              ``u_handover_gate``               ``u_clocking/divider_copy_q$_DFF_P_``, ``u_clocking/handover_block_q$_DFF_P_``    3      586.1     194.6    754.9     105.1
``regional_gate_15``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     4      386.2     450.6    623.6     261.5
``regional_gate_16``              ``u_drain_gate``                  ``u_clocking/u_drain_gate/enable$_SDFF_PN1_``                                     3      440.2     400.5    660.8     228.5
``regional_gate_17``              ``g_bank_gate[6]``                ``u_clocking/g_bank_gate[6].u_gate/enable$_SDFF_PN1_``                            3      597.6     250.1    761.5     136.7
``regional_gate_18``              ``g_bank_gate[3]``                ``u_clocking/g_bank_gate[3].u_gate/enable$_SDFF_PN1_``                            1      536.5     297.9    721.7     156.0
``regional_gate_19``              ``g_bank_gate[1]``                ``u_clocking/g_bank_gate[1].u_gate/enable$_SDFF_PN1_``                            4      387.9     402.5    638.4     236.1
``regional_gate_20``              ``g_bank_gate[0]``                ``u_clocking/g_bank_gate[0].u_gate/enable$_SDFF_PN1_``                            3      449.1     375.4    656.0     220.8
================================  ================================  ================================================================================  =====  ========  =======  ========  =======

Gate positions
--------------

Every gate that the trunk feeds on release 1.7's routed top (commit 7465cb3), with its place (lower
left corner), the cell that drives its clock pin, and the trunk cell behind that driver with the
number of balance cells between them. The table is written by ``make top-gate-positions``
(``flow/rfft_top/gate_positions.tcl``) from the routed database. The lane gates hang on the
leaves, three gates hang on their feeders directly, and every other gate is behind a balance chain
of BUFx2 in front of its feeder, which holds back a branch that would end early. The table has one
gate more than the enable table, ``u_regs/u_lk_data_gate``, which the clock check counts among
the gates below the regional ones and whose enable is traced there (runs/top_gate_enables.rst).

================================  ======  ======  ======================================  ==================  ======
Gate                              x (um)  y (um)  Clock driver                            Trunk cell          Cells
================================  ======  ======  ======================================  ==================  ======
``g_bank_gate[0]``                211.03  60.21   balance_delay_1 (BUFx2)                 ``trunk_feed_16``   2
``g_bank_gate[1]``                205.47  63.99   balance_delay_6 (BUFx2)                 ``trunk_feed_15``   2
``g_bank_gate[2]``                216.92  63.99   balance_delay_12 (BUFx2)                ``trunk_feed_14``   2
``g_bank_gate[3]``                333.61  100.17  balance_delay_15 (BUFx2)                ``trunk_feed_28``   3
``g_bank_gate[4]``                382.32  63.72   balance_delay_17 (BUFx2)                ``trunk_feed_27``   2
``g_bank_gate[5]``                428.11  63.72   balance_delay_19 (BUFx2)                ``trunk_feed_26``   2
``g_bank_gate[6]``                507.60  64.26   balance_delay_22 (BUFx2)                ``trunk_feed_32``   3
``g_bank_gate[7]``                564.62  65.34   balance_delay_29 (BUFx2)                ``trunk_feed_31``   2
``g_lane_gate[0]``                44.55   111.24  trunk_leaf_0 (BUFx12f)                  ``trunk_leaf_0``    0
``g_lane_gate[1]``                123.88  111.24  trunk_leaf_0 (BUFx12f)                  ``trunk_leaf_0``    0
``g_lane_gate[2]``                203.53  111.24  trunk_leaf_2 (BUFx12f)                  ``trunk_leaf_2``    0
``g_lane_gate[3]``                282.85  111.24  trunk_leaf_2 (BUFx12f)                  ``trunk_leaf_2``    0
``g_lane_gate[4]``                362.50  111.24  trunk_leaf_4 (BUFx12f)                  ``trunk_leaf_4``    0
``g_lane_gate[5]``                441.99  111.24  trunk_leaf_4 (BUFx12f)                  ``trunk_leaf_4``    0
``g_lane_gate[6]``                521.48  111.24  trunk_leaf_6 (BUFx12f)                  ``trunk_leaf_6``    0
``g_lane_gate[7]``                600.97  111.24  trunk_leaf_6 (BUFx12f)                  ``trunk_leaf_6``    0
``regional_gate_0``               255.31  106.92  balance_delay_34 (BUFx2)                ``trunk_feed_5``    5
``regional_gate_1``               262.71  109.89  balance_delay_52 (BUFx2)                ``trunk_feed_4``    8
``regional_gate_2``               430.11  106.92  balance_delay_112 (BUFx2)               ``trunk_feed_19``   6
``regional_gate_3``               439.45  107.73  balance_delay_123 (BUFx2)               ``trunk_feed_18``   5
``regional_gate_10``              322.65  38.34   balance_delay_179 (BUFx2)               ``trunk_feed_6``    8
``regional_gate_11``              261.31  108.00  balance_delay_182 (BUFx2)               ``trunk_feed_8``    3
``regional_gate_12``              129.82  110.16  balance_delay_190 (BUFx2)               ``trunk_feed_0``    5
``regional_gate_13``              456.73  81.00   balance_delay_155 (BUFx2)               ``trunk_feed_22``   8
``regional_gate_14``              336.20  58.59   balance_delay_165 (BUFx2)               ``trunk_feed_23``   4
``regional_gate_15``              564.62  62.64   trunk_feed_30 (BUFx16f)                 ``trunk_feed_30``   0
``regional_gate_16``              401.44  65.88   trunk_feed_24 (BUFx16f)                 ``trunk_feed_24``   0
``regional_gate_17``              465.48  89.10   balance_delay_27 (BUFx2)                ``trunk_feed_25``   6
``regional_gate_18``              309.10  65.61   trunk_feed_13 (BUFx16f)                 ``trunk_feed_13``   0
``regional_gate_19``              138.78  77.76   balance_delay_10 (BUFx2)                ``trunk_feed_1``    4
``regional_gate_20``              88.67   75.33   balance_delay_4 (BUFx2)                 ``trunk_feed_2``    3
``u_cfg_edge_gate``               304.94  90.18   balance_delay_161 (BUFx2)               ``trunk_feed_12``   4
``u_drain_gate``                  261.36  55.08   trunk_feed_11 (BUFx16f)                 ``trunk_feed_11``   0
``u_handover_gate``               265.30  65.07   balance_delay_157 (BUFx2)               ``trunk_feed_10``   2
``u_leak_gate``                   274.37  45.09   balance_delay_149 (BUFx2)               ``trunk_feed_9``    3
``u_regs/u_lk_data_gate``         272.86  45.09   balance_delay_169 (BUFx2)               ``trunk_feed_7``    5
``u_regs/u_win_data_gate``        330.10  42.93   balance_delay_173 (BUFx2)               ``trunk_feed_20``   4
``u_win_gate``                    340.96  73.98   balance_delay_185 (BUFx2)               ``trunk_feed_21``   3
================================  ======  ======  ======================================  ==================  ======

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
