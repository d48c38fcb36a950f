Implementation flow
===================

Both levels run OpenROAD-flow-scripts for ASAP7 from the top-level Makefile, each in its own build
folder, with the project's Tcl hooks for every stage that the design decides. The lane is
hardened first. Its placed database gives the abstract (LEF) and one Liberty view a corner, written
in one session a corner, which the top reads as a macro.

Stages
------

=================  ==========================================  ====================================
Stage              Lane (flow/rfft_lane)                       Top (flow/rfft_top)
=================  ==========================================  ====================================
synthesis          ``ABC_AREA = 1``, generic ABC pass, LVT,    hierarchical, lanes as black boxes
                   RVT and SLVT, WC corner                     from their Liberty view
floorplan          ``floorplan.tcl``: outline, macro column,   ``floorplan.tcl``: outline from the
                   pins by name pattern                        lane LEF, keep-out, lanes, memories,
                                                               pins above each lane
scan swap          ``scan_swap.tcl`` after the floorplan       same, chain 8 over the top's flops
power grid         ``pdn.tcl``: M1 to M6, supply pins on M6    ``pdn.tcl``: to M7, lanes joined
                                                               M6 to M7 by a macro grid
placement          stock, then ``scan_stitch.tcl``             wire-length driven, then
                                                               ``place.tcl`` repairs setup
clock tree         ``clock.tcl`` reads the constraints again   placeholder
                   once the tree exists
=================  ==========================================  ====================================

The grid at the top uses M5 straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um pitch, and
M7 straps of 0.544 um at 10.8 um that carry the supply pins. The M5 and M6 straps stop at the
lanes, whose LEF obstructs M1 to M6, and the M7 straps run over them. Vias between M6 and M7 use a
cut pitch of 0.34 x 0.08 um to keep the V6 spacing. Nothing of the grid lies over the keep-out.

Tool behaviour that the scripts work around
-------------------------------------------

- Timing-driven global placement of the top stopped in OpenSTA while it rebuffered the clk_cfg
  divider's output, which is both data and a clock source. The nets from the divider register to
  the clk_cfg clock mux are marked dont-touch, found by query from ``clk_cfg_out``.
- With the scan enable left free in the flow's constraints, timing-driven placement stopped on
  RSZ-2008 while it rebuffered the 14,000-pin scan enable. The top's global placement is therefore
  by wire length, and ``place.tcl`` repairs setup after detailed placement and legalizes again.
- A lane view written from the placed lane carries its unbuffered clock net (about 5 ns) in its
  clock-tree arcs. The top's placement reads copies without them
  (``flow/rfft_top/ideal_lane_view.py``) because its own clocks are ideal there.
- The stock flow checks every Liberty file that synthesis reads, so the top's lane views must exist
  before its synthesis starts.
- ``save_image`` writes nothing off-screen unless an area is given. The pictures are drawn at 0.05
  to 0.1 um a pixel, where cells show, and reduced afterwards.
- Yosys's ABC stopped with "ABC failed with status B" when a stand-alone synthesis passed four
  Liberty files separately. The stock flow merges them into one file first, which ABC reads.

Open work
---------

A trial of the lane's clock-tree stage stalled hold repair at -50 ps on 3,855 endpoints, because
the macros' clock pins got a tree of their own. The tree stage, routing, fill, GDS and the views of
the routed lane are the next work at both levels.
