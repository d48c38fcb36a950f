Top placement
=============

The top was placed with the eight lanes as placed abstracts and the eleven fakeram_256x128. The
die is derived from the lane's LEF: a lane pitch of 79.488 um (channels of 11.664 um), a lane row
of 624.24 um, one channel at each end, so 648.0 x 324.0 um. The keep-out is x 309 to 339 um, y 0 to
30 um, with no rows, cells or metal up to M7. clk_core enters on M5 at (324.0, 30.0).

First run
---------

Every path into or out of a lane missed by about 1.8 ns::

    clk_core             slow   setup    -1832.x

The lane's timing views were written from its placed database, whose clock net is still one
unbuffered net. write_timing_model turns that net's delay (about 5 ns) into min and max clock-tree
path arcs, and the top, with ideal clocks, then saw the lane's clock-to-output delay grow by it.
The fix is a copy of each view without those arcs (flow/rfft_top/ideal_lane_view.py), used only
until the lane's clock tree exists. The routed lane's views keep them.

Second run
----------

With those views, and after the top's own logic came down from 62,998 to 42,529 cells (see
top_size.rst)::

    stage 3_place mode func
    clk_core             slow   setup        0.6          0.0        0
    clk_core             fast   hold       -10.8      -8233.0     1032
    clk_cfg              slow   setup      259.1          0.0        0
    clk_cfg_out          slow   setup      610.1          0.0        0
    clk_if               slow   setup      139.8          0.0        0
    stage 3_place mode shift
    clk_scan             slow   setup     4399.8          0.0        0
    path delay           slow   setup     -602.5       -602.5        1

The worst clk_core path is out_ready into the drain's buffer count. The shift miss is clk_scan
reaching the clk_cfg_out port over a clock net that is not buffered before the tree exists. The
hold misses at the fast corner are before any hold repair. The placed top holds 56,648 cells at
14.5% of the rows (62.2% of the core with the lanes and memories). Chain 8 runs through the top's
13,825 flops with one lock-up latch between the clock trees, so it shifts ten times longer than a
lane chain.

Before the runs of this table, the synchronized core reset reached every drain control flop in
one cycle and missed by 293 ps. A timing repair after detailed placement now covers it. A local
reset register in the drain would remove the path from the budget and is not done yet.
