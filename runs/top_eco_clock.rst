Last ECO stage on the routed top
================================

Release 1.8's top (commit 4947635) failed sign-off on the slew of one drain net at SS, and
``scripts/clock_check`` failed clk_cfg's insertion and block skew. Both were read on its routed
database and mended by a stage that restarts from the swap step's database (commit 4016d12,
``flow/rfft_top/eco_clock.tcl`` and ``eco_clock.list``).

Slew
----

The net from the QN pin of ``u_drain/pass_beat[3]`` (SDFHx1, RVT) to a BUFx2 25 um west and a hold
cell beside it carried 20.8 fF, 19.6 fF of it wire, and rose in 0.3607 ns at SS. The swap step,
which moves the drivers of slew violators to SLVT, had listed the net's load pins but looked up
their driver by its timing name, which the database holds with escaped brackets, so it skipped the
register. The new stage takes the cells from the pins, and swaps the driver of every edge over
272 ps at SS (85% of the limit), because the route after it can lengthen a wire again. It swapped
10 drivers, the register and a second bus-indexed one (``g_bank[3].u_bank/g_slot[2].sample_n[2]``)
among them.

clk_cfg tree
------------

The clk_cfg register tree of release 1.8 runs from the root buffer beside the clk_cfg mux
(311, 69) to ``clkbuf_regs_13_`` at (149, 87), at the registers' centroid, and splits there into a
west and an east branch. The tree builder hung five leaves of the east registers (status, event
and read-data registers at x = 193 to 283 um) on the west branch's buffer at (102, 104), which drove
180 um back east::

    LEAF 432.7 n=24 clkbuf_leaf_4_cfg_root_clk_regs(283,96) <- clkbuf_1_0_0_cfg_root_clk_regs(102,104) <- clkbuf_0_cfg_root_clk_regs(144,87) <- clkbuf_regs_13_(149,87) <- cfg_root(311,69)
    LEAF 430.8 n=4 clock_far_68(283,99) <- clock_far_68_repeater(193,102) <- clkbuf_1_0_0_cfg_root_clk_regs(102,104) <- ...
    LEAF 428.4 n=20 clkbuf_leaf_3_cfg_root_clk_regs(221,100) <- clkbuf_1_0_0_cfg_root_clk_regs(102,104) <- ...
    LEAF 415.5 n=22 clkbuf_leaf_7_cfg_root_clk_regs(283,88) <- clkbuf_1_1_0_cfg_root_clk_regs(204,87) <- ...

The earliest clk_cfg registers are the profile fields behind their gates (326.5 ps). The edit list
moves the five leaves onto the east branch's buffer and drives that buffer from the root net of
the register tree, one stage earlier. The paths from these registers kept at least 60 ps of hold
at SS before the edit, their setup at least 260 ps, and the AXI4-Lite outputs at least 136 ps of
output hold at SS. On placement-estimated wires the edit took the latest clk_cfg register from 493.4 to
437.8 ps. After the route of every net in its guides the FF hold step added 62 delay cells (59
endpoints under its 20 ps margin, none below 3.6 ps), the shift-mode step one and the TT step none.

Results
-------

``scripts/clock_check`` and the sign-off command on the routed top, before (release 1.8) and after
(release 1.9, which runs this stage):

=========================  ===========================  ===========================
Figure                     release 1.8                  release 1.9
=========================  ===========================  ===========================
clk_cfg insertion, SS      432.7 ps (limit 420)         410.2 ps
clk_cfg block skew         106.2 ps SS, 100.0 ps FF     83.2 ps SS, 90.1 ps FF
clk_cfg, mux to latest     271.2 ps                     247.8 ps
clk_core insertion, SS     462.6 ps                     461.0 ps
clk_core block skew        71.8 ps SS, 71.1 ps FF       71.0 ps SS, 71.0 ps FF
slew, SS                   3 pins, worst 0.3607 ns      0 pins, worst 0.3195 ns (``wire8689/A``)
setup, SS                  +6.8 ps                      +10.8 ps
hold, FF                   +13.1 ps                     +16.3 ps (shift), +18.9 ps (func)
=========================  ===========================  ===========================

The worst slew is now 0.5 ps under the limit, at the input of a wire buffer driven by
``u_drain/_13265_``, an OAI22x1 that is already on SLVT, so a threshold swap cannot strengthen it. The stage's edit list names the tree of this placement: a top
built again from a changed netlist or floorplan stops at the stage until the list is made again or
dropped.
