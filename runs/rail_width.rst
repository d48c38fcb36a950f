Rail width and lane synthesis
=============================

The specification sets the FFT rail width W within 12 to 16 at the value whose lane comes nearest
27,000 cells at the first synthesis. The first full lane synthesis, at W = 14 with the flow's speed
script and ``-noabc``, gave 56,904 cells and 7,303 registers, about twice the estimate.

The FFT alone was synthesized at each width with the flow's speed script and the slow RVT views:

=====  ======  =====  ===========  ======================
W      cells   flops  area (um2)   worst slack at 1.0 ns
=====  ======  =====  ===========  ======================
12     26,907  3,463  3,394        +90 ps
14     29,789  3,947  3,779        +55 ps
16     33,263  4,431  4,234        -21 ps
=====  ======  =====  ===========  ======================

W = 16 misses the clock and every width leaves the lane above the estimate, so W = 12 is the design
value. The model shows that the window product can reach 2^(W-1) at W = 12 (y = 8191 with a
coefficient of 65528 or more), so the window saturates its result to W bits.

The synthesis script was chosen at placement, on the W = 14 RTL, by the worst clk_core slack at
the slow corner with 5% OCV, the specification's uncertainty, scan flops and ideal clocks:

=========================================  ===========  ======
synthesis                                  placed WNS   cells
=========================================  ===========  ======
speed script, ``-noabc``                   -90.6 ps     58,154
hierarchical                               +9.2 ps      60,741
``ABC_AREA = 1``, ``-noabc``               +74.0 ps     59,050
``ABC_AREA = 1``, generic ABC pass         +90.9 ps     46,711
=========================================  ===========  ======

The last row is the flow's setting. Clock gates on the FFT's flip-flop delay lines (stages 5 to 8)
and on each link FIFO entry replace about 7,000 hold multiplexers. With W = 12 the lane
synthesizes to 42,738 cells and 6,941 registers (52.4% RVT, 28.6% SLVT, 19.0% LVT), which is within
the sign-off size limit of 81,000 (1.5 times the planned 54,000) and still 58% above the 27,000
estimate. The estimate is not met and stays listed as open.
