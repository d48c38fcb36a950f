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
                                                               ``place.tcl`` puts far output
                                                               buffers at their ports, repairs
                                                               setup and builds scan_en and
                                                               test_mode as trees by region
clock tree         SLVT buffers up to BUFx24 in clusters of    ``clock.tcl`` splits the gates by
                   40; ``clock_pre.tcl`` holds the memories'   column pair, places them with their
                   clock pins out of the tree builder and      registers and builds the trunk with
                   estimates clock wires on M5; ``clock.tcl``  ``trunk.tcl`` (taps and feeders) before
                   drives the register tree from the pin over  the tree builder, which builds below
                   a spine of double spacing, gives            the gates only; ``clock_post.tcl``
                   each memory a leaf buffer two levels above  moves clones beside their drivers,
                   its registers' leaves, reads the            buffers far registers, and
                   constraints again and repairs timing        ``balance.tcl`` delays early branches
                                                               and sets the shift-mode chains
hold               with the tree, with HB1xp67 delay cells;    ``hold.tcl``: hold at the fast corner
                   ``hold.tcl`` repairs hold again under the   alone, then setup, slew and load at
                   shift constraints with the HB delay cells   the slow corner alone, shift-mode
                                                               hold, and slew and load once more
routing            stock global and detailed routing,          stock, without the repair after
                   antenna repair at global routing only       global routing
ECO                ``flow/lib/eco_hold.tcl``: shift-mode       ``trunk_rule.tcl`` sets the trunk's
                   hold at the fast corner                     rule to double spacing, then
                                                               ``flow/lib/eco_hold.tcl``: the tree's
                                                               balance on the routed wires, slew, load
                                                               and setup at the slow corner (25%
                                                               and 25 ps of margin), shift-mode hold
                                                               at both corners, functional hold at the
                                                               slow and then the fast corner, and
                                                               the drive step for the balance
                                                               chains, hold at TT, a last round
                                                               with the clock nets' guides kept and a
                                                               last route that keeps every untouched
                                                               net's guides;
                                                               ``flow/lib/eco_swap.tcl``:
                                                               threshold-voltage swaps for setup
                                                               and slew at the slow corner, and a
                                                               hold check at the fast corner in
                                                               both modes that undoes a delay
                                                               cell's swap below 20 ps of slack;
                                                               then ``flow/rfft_top/eco_clock.tcl``
                                                               from the swap step's database: the
                                                               drivers of edges over 272 ps at SS
                                                               on SLVT, the clk_cfg tree edits of
                                                               ``eco_clock.list``, a route of every
                                                               net in its guides, hold at TT and
                                                               FF in both modes and the swap step
                                                               once more
views              ``abstract.tcl``, one corner a session      reads the routed lane's views
=================  ==========================================  ====================================

The grid at the top uses M5 straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um pitch, and
M7 straps of 0.544 um, also at 5.4 um, that carry the supply pins. The chip's M8 rails feed every
M7 strap of their net every 54 um (``scripts/feed_points.tcl`` writes these points into
signoff/rfft_top.feeds.toml from the floorplan). The file must be written again whenever the M7 pitch
changes: after the pitch went from 10.8 to 5.4 um, the old file fed only every other strap, and the
drop read 1.33% where the full set of points gives 0.88% on the same layout. The M5 and M6 straps stop at the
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
- Placement by wire length leaves an output port's buffer anywhere on the line to its driver, and
  the register interface's buffers stood beside it, 234 um from their ports (612 ps of slew at the
  port at SS, which sign-off does not check). ``place.tcl`` moves every output buffer that stands
  more than 50 um from its port beside it and runs design repair on the wire ahead of it.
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
  and left hold repair 50 ps short. Their clock pins leave the tree builder and join the tree
  afterwards.
- In the lane the tree builder puts the register tree's root in the middle of the lane behind a
  buffer that only splits the clock gates' tree from the registers' (24 ps in series at SS).
  ``clock.tcl`` removes that buffer, so the pin's net runs up the lane as the spine to the root, and
  gives the spine twice the width and spacing.
- The memories need 50 ps of hold on every input and keep more than 500 ps of setup slack at SS.
  In the lane each memory's leaf buffer hangs two levels above the nearest register leaf, so its
  clock comes about 40 ps ahead of its registers' at FF, and its inputs need almost no hold
  buffers (751 before, 6 after).
- A register far from its tree buffer used to get a BUFx4 in series, which made it the lane's
  latest sink by 35 ps. It now gets a sibling of its driver beside it.
- ``repair_timing -hold`` uses one buffer, the one with the most delay per area. With the
  platform's bar on ``*xp*`` cells that is BUFx2. The lane's steps free HB1xp67 (four sites
  against five, and more delay) for functional hold, and all HB cells for shift-mode hold, whose
  paths are timed at 100 MHz.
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
- OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so under the shift
  constraints every register behind a clock gate was untimed in the flow, while sign-off times it.
  The shift-mode steps missed the lane's path from ``scan_in[3]`` into the FIFO (-168 ps at FF) and
  the top's hand-over registers (-344 ps at SS). The shift constraints leave ``test_mode`` free
  when ``::test_pins_free`` is set, as every flow step sets it, and hold ``scan_en`` at 1.
- In shift mode clk_scan enters the clk_cfg mux past the divider and its delay chain, which put
  clk_cfg's registers some 570 ps earlier against clk_core's than in operation. ``balance.tcl``
  measures the difference with a probe clock on ``clk_scan`` and delays that mux input by a chain of
  tree buffers. The divider's output is read before the probe clock is created, because with
  ``test_mode`` free the probe also clocks the divider through the clk_core mux. Read with the probe
  present, the gap came out 464 ps instead of 228 ps, release 1.0 put 22 cells into the chain, and
  clk_cfg's registers shifted about 250 ps after clk_core's at SS. The shift-mode hold steps then
  buffered the clk_core to clk_cfg status paths, which missed setup by up to 147 ps.
- A memory hung on a register leaf loaded it with its clock pin and up to 300 um of wire, so the
  leaf's edge reached 68 ps (lane) and the memory's own 296 ps (top). Each memory now gets a leaf
  buffer beside it, a sibling of the nearest register leaf at the top and of the buffer two levels
  above it in the lane, and each lane's lock-up latch one of its own beside the lane's scan pins.
- The repair after global routing rerouted the whole top for each repeater it added. It is off at
  the top, and a last slow-corner step after the hold steps repairs the slew and load of the delay
  cells that they add.
- After routing, ``flow/lib/eco_hold.tcl`` reads the routed wires' parasitics (OpenRCX) and repairs
  one corner and mode a session: at the top, slew, load and setup at the slow corner, shift-mode
  hold at the slow and the fast corner, functional hold at the slow corner and the drive step, which
  puts a BUFx6f at the end of each balance chain that drives five or more clock pins (BUFx12f from
  16 pins), each without a route of its own, then functional hold at the fast corner with a route of
  the whole top, and after the scan-tree step a second slow-corner design step and the four hold
  steps once more on the routed top; in the lane,
  shift-mode hold at the fast corner. The drive step ran last on the fifth top, with a route
  of its own (45 minutes), and its stronger cells then moved clock edges after the hold repair. The
  placed cells
  are locked, so that only new and resized cells move, and every net, clock nets included, is routed
  again from a new global route, since routing only the nets with a new pin stopped on DRT-1231 at a
  pin of a net that the repair had not touched, and clock wires kept through a full global route
  lay outside their new guides and were left open (DRT-0206). Each route with new guides for every
  net moved whole clock branches, since the global router holds only the clock nets above the
  leaves to M6 and M7 and a net that feeds a clock gate counts as a leaf: a trunk feeder ran on M3
  and M4 after one ECO route and on M6 and M7 after another, and the branches moved by up to 19 ps
  at FF. The last two routes (after the last hold step and after a last round of design, TT hold
  and FF hold on the previous route's wires) therefore give every clock net that the step did not
  touch, and whose guides still reach its pins, the guides of the route that made its wires
  (``ECO_CLOCK_GUIDES``); a hold step at TT (``CORNERS=typ``) comes before each of them
  (runs/top_eco_routes.rst). A route also detours another set of the nets that cross a bank
  memory each time, so a hold step on one route's wires credited detours that the next route took
  away (a drain input read +23.7 ps on one route and -21.5 ps on the next); the last round's hold
  steps time every signal net routed more than twice its pins' half perimeter and 10 um longer
  without its wires (``ECO_HOLD_DETOUR``, ``flow/lib/spef_drop.py``). The last route keeps the
  guides of every signal net as well (``ECO_SIGNAL_GUIDES``), so that its wires are those that the
  round's design step repaired; on a preview it left one slew miss where release 1.4 had 150, and
  its hold step takes a 20 ps margin for the clock drift that remains (runs/top_block_skew.rst).
- The platform takes a quarter off every layer's capacity for global routing. Over a memory M6 is
  the only horizontal layer, and a route detoured 440 of the top's signal nets around the
  memories' ends; from the clock-tree stage on, the top keeps the whole capacity of M5 to M7
  (``clock.tcl``), which left 166.
  With placement parasitics the repair had missed both the lane's shift miss and the 805 ps of slew
  into the top's leakage memory 1.
- A step without a route of its own leaves the old wires on the nets it changed, so the next
  step's extraction puts pins on nets they have left, and OpenSTA warns with STA-1651 on
  hundreds of nets when it reads that SPEF. The hold repair at FF that precedes the last route saw
  those parasitics, and release 1.0 kept 245 hold misses at FF. A second round of the hold steps
  on the routed top left 38 (runs/release.rst).
- Extraction (OpenRCX) reorders every wire of the block and drops the detailed router's patches,
  so a database written from a session that extracted it fails minimum area, corner spacing and
  via enclosure almost everywhere: the top of release 1.2 read 37,130 routing violations so. The
  ECO's repair steps are safe only because the last of them routes the whole top again. The
  threshold-voltage swap step, which routes nothing, chooses its swaps in an extracting session
  and applies them to the routed database in a fresh one.
- The swap step looks up the driver of each slew violator by its timing name, which the database
  holds with escaped brackets, so it skips bus-indexed registers: ``u_drain/pass_beat[3]`` kept
  0.3607 ns of slew at SS in release 1.8. The last stage (``flow/rfft_top/eco_clock.tcl``) takes
  the cells from the pins and swaps the driver of every edge over 272 ps (85% of the limit),
  because the route after it can lengthen a wire again.
- The tree builder rooted the clk_cfg register tree at its registers' centroid, 160 um west of the
  clk_cfg mux, and in release 1.8 hung five leaves of the east registers on the west branch, whose
  buffer then drove 180 um back east (clk_cfg insertion 432.7 ps, block skew 106.2 ps at SS).
  ``flow/rfft_top/eco_clock.list`` moves those leaves to the east branch and drives that branch
  from the tree's root net. Each line names the driver it leaves, so a tree built differently stops
  the stage, and the list must then be made again or dropped.
- A session of the project's own that starts from ``load_design`` has no dont-use list, which the
  stock stages set themselves. The top's repairs after the tree and after routing therefore took
  the HB delay cells as buffers: 667 long-wire buffers of the fifth top were HB1xp67, and those on
  34 to 37 fF of routed wire in the drain gave the 540 slew and 52 load misses of its sign-off run.
  Slew, load and setup repair now read the flow's dont-use list, and hold repair may still use
  the delay cells.
- OpenSTA reads ``link_valid\[0\]`` in a port pattern as no port at all, with a warning only, so a
  port list built in Tcl names bus bits with plain brackets.
- The antenna checks after detailed routing took about 10 minutes each on the lane's 6,938-pin scan
  enable. The kit has no diode cell, so the repair loop after detailed routing is off at both levels.
- A view written with a driving cell on the clock port counts its delay into every arc. The views
  are written from the sign-off constraints with ``::timing_view`` set, which drops that driver.

Hand-off views
--------------

``make views`` writes the views that chip integration receives into ``build/views/rfft_lane`` and
``build/views/rfft_top`` (``VIEWS_BUILD`` names another folder). They are taken from the final
routed databases in ``build/rfft_lane/results`` and ``build/rfft_top/results``
(``VIEWS_LANE_RESULTS`` and ``VIEWS_TOP_RESULTS``), and each view is written again only when the
content of its inputs changes. The scripts are in ``flow/views``.

===========  ========================================  ========================================
View         Lane                                      Top
===========  ========================================  ========================================
database     ``rfft_lane.odb``                         ``rfft_top.odb``
layout       ``rfft_lane.gds``                         ``rfft_top.gds``, with the lanes merged
abstract     ``rfft_lane.lef``, the one the top reads  ``rfft_top.lef``
timing       ``rfft_lane_slow.lib``,                   ``rfft_top_slow.lib``,
             ``rfft_lane_typical.lib``,                ``rfft_top_typical.lib``,
             ``rfft_lane_fast.lib``                    ``rfft_top_fast.lib``
netlist      ``rfft_lane.v``                           ``rfft_top.v``, the lanes as instances of
                                                       module ``rfft_lane``
parasitics   ``rfft_lane.spef``                        ``rfft_top.spef``
constraints  ``rfft_lane_func.sdc``,                   ``rfft_top_func.sdc``,
             ``rfft_lane_shift.sdc``                   ``rfft_top_shift.sdc``
===========  ========================================  ========================================

The Liberty views model the functional mode at SS (slow), TT (typical) and FF (fast), with the
kit's NLDM libraries of that corner. The lane's are the ones that ``flow/rfft_lane/abstract.tcl``
writes for the top. The top's are written by ``write_timing_model`` in one OpenROAD session a
corner, on the lanes' views of the same corner, because with several corners loaded the fast view
takes the slow corner's delays and hides hold misses. They are written from the sign-off
constraints with ``::clock_tree_built`` set, so that the clock arcs carry the built tree from the
clock pin to the port registers. The top's constraints give every input a driving cell, clock
ports included, which the model would add to every clock arc, so ``liberty.tcl`` reads a copy in
which only the data inputs have one. Note that the AXI4-Lite ports and ``irq`` have no arcs in the
top's view: they are timed against the forwarded clock ``clk_cfg_out``, which
``write_timing_model`` does not model, and must be timed from the netlist and SPEF.

The kit's OpenRCX rules hold one RC model, and OpenRCX skips extraction with RCX-0222 when a
second corner is defined, so one SPEF of each level serves all three corners. Its hierarchy
divider is a bar, because names in the flat layout contain slashes that the netlist writes as part
of escaped names. The netlists contain
the scan chains and leave out taps, fillers and decaps. The constraints are the sign-off files as
they are. They source ``/opt/signoff/sdc.tcl`` for the port budgets, and ``::clock_tree_built``
must be set to 1 before they are read on the routed views.

``make views-check`` reads every view back once into ``build/views/check``: each Liberty file in
OpenSTA, each abstract's pins against the routed database's in OpenROAD, each GDS's cells against
the database's masters in KLayout, each netlist linked in OpenSTA, and the top's netlist timed at
each corner from the lanes' Liberty views and its own SPEF. It prints the flat figures of
``scripts/flat_timing`` beside those, from the folder that ``VIEWS_FLAT`` names. The last read-back
is recorded in runs/handoff.rst.
