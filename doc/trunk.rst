Clock trunk
===========

The clk_core trunk is built by ``flow/rfft_top/trunk.tcl`` after the tree builder has run, so that
its shape is fixed by the floorplan rather than by the tree builder's clustering. It starts at the
clock mux beside the clk_core pin on the keep-out's north edge, rises through the top strip to the
trunk channel under the lane row and splits there as an H-tree of three levels to the eight lane
gates.

Structure
---------

Positions are the lower-left corners in the routed top of runs/top_routing.rst, in um.

==================================  ======================  ==============================================
Cell                                Position                Drives
==================================  ======================  ==============================================
``u_core_mux`` (AO22x2)             322.5, 77.2             the trunk and the tree builder's tree
``trunk_delay_lane_0`` to ``5``     322.5, 78.6 to 80.2     the latency match, in front of the root
``trunk_root``                      322.5, 78.3             the split, and the clk_cfg divider
``trunk_split``                     323.2, 111.8            both repeaters
``trunk_west_repeat``               243.7, 111.5            ``trunk_west``
``trunk_east_repeat``               402.7, 111.8            ``trunk_east``
``trunk_west``                      164.2, 111.8            the leaves of lanes 0 to 3
``trunk_east``                      482.2, 111.8            the leaves of lanes 4 to 7
``trunk_leaf_0`` to ``6``           84.7 to 561.6, 111.8    the gates of lanes K and K+1
lane gates (ICGx5)                  44.6 to 600.9, 117.7    the lane's clk_core pin and its status buffer
==================================  ======================  ==============================================

Every trunk buffer is a BUFx12 on LVT. The split and each leaf sit halfway between the points that
they drive, so every lane gate sees the same number of buffers and nearly the same wire. The clock
mux was moved by placement to 47 um north of the clk_core pin, so the trunk starts there. The lane
gate stands under the lane's pin, 2.4 um below the lane row, with its enable register beside it.
Besides the lane's clock pin, each lane gate drives one BUFx4 (``lane_status_clock_k``) at the
centre of the lane's status registers in the top (x 170 to 423 um), which the balance step delays
to the lanes' flops, and one BUFx4 (``lane_lockup_clock_k``) beside the lane's lock-up latch. The script places each bank gate beside its lane gate as well, but in the
first routed top the bank gates stood at y 61 to 69 um in their columns, moved by a later
legalization. The window, leakage and
drain gates (x 282, 279 and 406 um, y 69 to 76 um), the hand-over and cfg edge gates and all local
gates are placed with their logic and clocked from the tree builder's tree.

The tree builder's own tree starts at the same clock mux and reaches every top register, clock
gate and memory except the lane gates and the clk_cfg divider. The divider is clocked from
``trunk_root``, ahead of every other register, because clk_cfg passes its register and the clk_cfg
mux before its own tree. Memories' clock pins are held out of the tree builder and get a leaf
buffer of their own afterwards (``macro_clock_k``), beside the memory and driven from the same net
as the nearest register leaf of their own gated net.

Latency match and balance
-------------------------

The tree builder's own delay buffers are removed once the tree stands. Delay buffers (BUFx12) then
go in front of the trunk root until the lanes' flip-flops are no earlier than the top's latest 5%
at SS; the top's branches cannot be made earlier, only later. A lane flip-flop's latency is its lane
pin's arrival plus the mid value of the lane view's clock-tree arcs. ``flow/rfft_top/balance.tcl``
then delays every top branch that is early against the lanes' flip-flops: each tree pin takes the
least earliness of the registers below it, less what its ancestors already took, as a chain of
BUFx2 in front of it, in three rounds of measurement. clk_cfg's branches are balanced to the same
target, and a chain in front of the divider would move clk_cfg later where its registers were
early. All latencies are the sign-off constraints' own per-corner arrival measure
(``/opt/signoff/sdc.tcl``), at SS with placement parasitics and clock wires estimated on M5.

In shift mode clk_scan reaches the clk_cfg mux directly, without the divider's tap on the trunk and
the divider register. A chain of BUFx2 in front of the mux's clk_scan input restores the balance of
operation: its length is the divider output's arrival at the mux less clk_scan's there, less the
same difference at the clk_core mux's output (567 ps at SS with placement parasitics, 26 cells).

Split between trunk and lanes
-----------------------------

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
