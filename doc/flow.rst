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
clock tree         ``clock_pre.tcl`` holds the memories'       ``clock.tcl`` places the lane gates,
                   clock pins out of the tree builder and      holds the lane gates, the divider and
                   estimates clock wires on M5; ``clock.tcl``  the memories out of the tree builder;
                   joins them to register leaves, buffers      ``clock_post.tcl`` and ``trunk.tcl``
                   registers far from their tree buffer,       build the trunk and match latencies,
                   reads the constraints again and repairs     ``balance.tcl`` delays early
                   timing                                      branches, then setup is repaired
hold               with the tree; ``hold.tcl`` repairs hold    ``hold.tcl``: hold at the fast corner
                   again under the shift constraints           alone, then setup, slew and load at
                                                               the slow corner alone
routing            stock global and detailed routing,          stock, without the repair after
                   antenna repair at global routing only       global routing
hold ECO           none                                        ``flow/lib/eco_hold.tcl`` on the
                                                               routed top, functional constraints
views              ``abstract.tcl``, one corner a session      reads the routed lane's views
=================  ==========================================  ====================================

The grid at the top uses M5 straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um pitch, and
M7 straps of 0.544 um, also at 5.4 um, that carry the supply pins. At a 10.8 um M7 pitch the static
drop reached 1.44% at the lanes against the top's share of 1%. The M5 and M6 straps stop at the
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

- The tree builder gives memories a tree of their own, whose arrival drifted from the registers'
  and left hold repair 50 ps short. Their clock pins leave the tree builder and join the nearest
  register leaf of their own net afterwards.
- At the top the tree builder balanced every register against the lanes' internal latency and
  against clk_cfg (top registers at 1.5 ns). The lane gates and the divider leave it, and the trunk
  is built by script (doc/trunk.rst).
- The tree builder cloned the clk_cfg mux, so clk_cfg_out lost its path from the generated clock.
  A buffer on the mux's output takes the clone's place.
- With both corners loaded, the timer gives clk_cfg the slow corner's latency up to its divider at
  the fast corner too, and hold repair chased 430 ps of misses that no corner has, up to the buffer
  limit (RSZ-0060). Hold is repaired in a fast-corner session of its own, and the flow's constraints
  leave hold into clk_cfg to that step. A fast-corner hold step does not see setup at the slow
  corner: in the first routed top its 12,077 hold buffers cost up to 550 ps of setup there, so a
  slow-corner step repairs setup afterwards without removing buffers.
- A later session estimates clock wires at the platform's 51 ohm/um unless it sets the M5 estimate
  again. The hold step then saw the top's branches up to 170 ps apart where the tree step had
  balanced them, so ``hold.tcl`` sets it as ``clock.tcl`` does.
- The tree builder balances the top's gated branches against each other with delay buffers of its
  own (158 of them), which put the top's flops 645 to 1,015 ps after the pin at SS in the first
  routed top. They are removed after the tree, and ``balance.tcl`` delays each early branch at
  the highest tree pin below which every register is early, with BUFx2 chains: delay cells
  (HB4xp67) lost half their delay at the fast corner against two fifths for the tree's buffers,
  which opened 90 ps of skew there.
- In the two-corner session of the tree step, clk_cfg's registers read about 150 ps earlier at SS
  than a slow-corner session gives, because of the same mixing. Its branches are balanced against
  each other there, and the offset to clk_core that remains is measured by ``scripts/clock_check``.
- The repair after global routing rerouted the whole top for each repeater it added. It is off at
  the top. In a routed lane the path from ``scan_in[3]`` to chain 3's first flop missed shift-mode
  hold by 173 ps at FF although the step after the tree had repaired it, and it held only the long
  wire repeaters of that repair. A fast-corner hold ECO on that lane found no miss with placement
  parasitics, so the lane has no ECO stage.
- Hold misses left after routing are repaired on the routed top at the fast corner
  (``flow/lib/eco_hold.tcl``): the placed cells are locked, so that only the new buffers move, and
  every signal net is routed again from its guides. Routing only the nets with a new pin stopped on
  DRT-1231 at a pin of a net that the repair had not touched.
- OpenSTA reads ``link_valid\[0\]`` in a port pattern as no port at all, with a warning only, so a
  port list built in Tcl names bus bits with plain brackets.
- The antenna checks after detailed routing took about 10 minutes each on the lane's 6,938-pin scan
  enable. The kit has no diode cell, so the repair loop after detailed routing is off at both levels.
- A view written with a driving cell on the clock port counts its delay into every arc. The views
  are written from the sign-off constraints with ``::timing_view`` set, which drops that driver.
