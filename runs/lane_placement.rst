Lane placement
==============

The lane was taken from synthesis to detailed placement at W = 12 with four threads (synthesis
70 s, floorplan 70 s, global placement 2.3 min, resizing 40 s, detailed placement 35 s). The
outline follows from the synthesized area: 5,396 um2 of cells, times 1.09 for scan flops, taps and
port buffers, placed in rows at 53% (one point under the specification's 54% to leave room for the
clock tree and hold buffers), plus the macro column with its halos. The result is a die of
67.824 x 194.13 um whose height is set by the top's row (lane height = 4 x width - 77 um).

Placed figures at the slow corner, with scan flops and clock gates and ideal clocks::

    group                corner check     wns_ps       tns_ps  failing
    clk_core             slow   setup      150.2          0.0        0
    clk_core             fast   hold       -12.7      -1869.9      195
    clk_if               slow   setup      276.7          0.0        0
    path delay           slow   setup      525.0          0.0        0
    utilization_rows_pct 52.6
    utilization_core_pct 57.3

The 195 hold endpoints at the fast corner are macro input pins, which need about 50 ps of hold.
They are repaired after the clock tree. A trial of the tree stage stalled hold repair at -50 ps on
3,855 endpoints because the macros' clock pins got a tree of their own. That is the next pass's
work and is not solved here.

Scan: four chains of 1,781, 1,781 and 1,781 flops on clk_core and 1,594 on clk_if, with the
synchronizers' first stages inside the chains and none at an end. The project's floorplan check
passes its six rules (layers, outline, utilization, pin sides, macro order and orientation, chains)
and rejects the hand-written settings file that routes the lane on M7.
