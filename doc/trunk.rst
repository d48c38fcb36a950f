Clock trunk
===========

The clk_core trunk is built by ``flow/rfft_top/trunk.tcl`` after the tree builder has run, so that
its shape is fixed by the floorplan rather than by the tree builder's clustering. It starts at the
clock mux beside the clk_core pin on the keep-out's north edge, rises through the top strip to the
trunk channel under the lane row and splits there as an H-tree of three levels to the eight lane
gates.

Structure
---------

=====================  ======================  ==================================================
Buffer                 Position (um)           Drives
=====================  ======================  ==================================================
``trunk_root``         x 323.6, y 37.0         the split, and the clk_cfg divider
``trunk_split``        x 323.2, y 112.0        both repeaters
``trunk_west_repeat``  x 244.1, y 112.0        ``trunk_west``
``trunk_east_repeat``  x 402.3, y 112.0        ``trunk_east``
``trunk_west``         x 164.8, y 112.0        the leaves of lanes 0 and 1, 2 and 3
``trunk_east``         x 481.8, y 112.0        the leaves of lanes 4 and 5, 6 and 7
``trunk_leaf_K``       between lanes K, K+1    the two lane gates
=====================  ======================  ==================================================

Every trunk buffer is a BUFx12 on LVT. The split and each leaf sit halfway between the points that
they drive, so every lane gate sees the same number of buffers and the same wire length up to the
small offset of the clk_core pin from the lane row's centre. The lane gate (``ICGx5``) and its
enable register stand under the lane's clk_core pin, 2.97 um below the lane row (y 118.0 um). The
bank gate of the same column stands beside it. The regional gates of the window, leakage and drain
regions, the hand-over and cfg edge gates and all local gates are placed with their logic and are
clocked from the tree builder's tree.

The tree builder's own tree starts at the same clock mux and reaches every top register, clock
gate and memory except the lane gates and the clk_cfg divider. The divider is clocked from
``trunk_root``, ahead of every other register, because clk_cfg passes its register and the clk_cfg
mux before its own tree. Memories' clock pins are held out of the tree builder and joined to the
nearest register leaf of their own gated net afterwards.

Latency match
-------------

Delay buffers (BUFx12) go in front of the root of whichever side is earlier, until the mean
latency of the lanes' flip-flops and of the top's flip-flops agree within 15 ps at SS. A lane
flip-flop's latency is its lane pin's arrival plus the mid value of the lane view's clock-tree
arcs. A second chain in front of the divider then brings the clk_cfg registers' mean to within
15 ps of the clk_core registers'. Both means are the sign-off constraints' own per-corner arrival
measure (``/opt/signoff/sdc.tcl``).

Split between trunk and lanes
-----------------------------

The plan gave the trunk 320 ps including the regional gate and the lane 260 ps. The routed lane's
tree takes 183 to 232 ps at SS (its view's clock-tree arcs), inside its share. The top's own tree
sets the block's latency: the tree builder balances its gated branches (a bank passes two gates in
series) at about 720 ps mid at SS, and the lanes are delayed to match. The measured figures are
given with the sign-off results in ``runs/``.
