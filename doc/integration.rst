Dalaman-RFFT integration notes
==============================

Dalaman-RFFT (``rfft_top``) is a hard block of 648.0 x 324.0 um in ASAP7 for 1.0 GHz. Eight copies
of the hardened lane ``rfft_lane`` stand in a row along its north edge, and the strip below them
holds the sequencer, the registers, the trunk and eleven 256x128 memories. These notes give what the
chip must provide at the block's boundary and what it may assume. The ports and registers are
defined in the interface document, and the derivations are in the specification, which these notes
cite by section title.

Release 1.9 (commit 4016d12, runs/release.rst) ends SIGNOFF PASS at both levels with every own
check of its commit passing; the four-state reset check, extended since to three release orders,
misses at the top (Sign-off status, below). A figure without a
run of its own comes from the fourth routed top (RTL commit cdda388), judged by the sign-off command
with every check but DRC, gate-level simulation and the function group, and by the project's own
checks (runs/top_signoff.rst); that top holds the lane of lane flow commit 10a22dc, and the
releases since 1.4 hold a lane rebuilt with the shift constraints of commit 0bb7905. Every figure through a memory rests on the kit's typical-only SRAM
views and is an estimate. The releases 1.0 (commit f1c63de) to 1.7 were built on the same RTL from
clean checkouts, and release 1.7's power is 424.21 mW at TT on the workload against the fourth
top's 417.6 mW in the table below.

Outline and layers
------------------

The die is 648.0 x 324.0 um with the core inset by 1.08 um. The chip's DSP PLL sits in a keep-out of
30 x 30 um centred on the south edge (x 309 to 339 um, y 0 to 30 um). The block places no cell there
and keeps its rows 2.16 um away from the keep-out's sides. It has a placement blockage and
obstructions on M1 to M7 over the keep-out and no wire or via of its own there, so M1 to M7 inside
the keep-out belong to the PLL.

=============  ========================================================  ===========================
Layers         Use in the block                                          Left to the chip
=============  ========================================================  ===========================
M1 to M6       lane signals and supply (obstructed in the lane's LEF,    inside the keep-out
               supply pins on M6), top signals from M2 and clock nets
               above the trunk leaves on M6
M7             top signals, clock nets above the trunk leaves, supply    inside the keep-out
               straps and supply pins
M8 and above   nothing                                                   the whole outline, the
                                                                         keep-out included
=============  ========================================================  ===========================

The chip's M8 supply rails must join the M7 straps at the points given under Supply. The pins
below were placed on the fourth top. ``clk_core``, ``clk_if`` and the link pins are set by the
floorplan script, and the others are placed by the pin placer inside their regions, so they can move
between builds. The hand-off LEF gives the positions of each build.

=====================================================  =====  =====  ================================
Ports                                                  Edge   Layer  Position on the fourth top (um)
=====================================================  =====  =====  ================================
``link_data``, ``link_valid``, ``link_marker``         north  M5     above their lane, x 13.5 to
                                                                     617.1
``clk_if``                                             north  M5     x 324.012, edge centre
``out_data``, ``out_tag``, ``out_last``,               east   M4     y 84.3 to 111.4
``out_valid``, ``out_ready``
``axil_*``, ``irq``, ``clk_cfg_out``                   west   M4     y 99.8 to 111.4 (``irq`` at
                                                                     102.828, ``clk_cfg_out`` at
                                                                     104.844)
``clk_core``                                           south  M5     x 324.000 to 324.024, y 30.0
                                                                     to 30.5, the keep-out's north
                                                                     side
``rst_*``, ``test_mode``, ``scan_en``, ``clk_scan``    south  M5     x 279.1 to 306.9, west of the
                                                                     keep-out
``scan_in``, ``scan_out``                              south  M5     x 341.0 to 378.9, east of the
                                                                     keep-out
``VDD``, ``VSS``                                       all    M7     straps over the whole die
=====================================================  =====  =====  ================================

Clocks
------

=============  ================================================  ======================
Clock          Source                                            Pin
=============  ================================================  ======================
clk_core       DSP PLL, 1.0 GHz                                  keep-out's north side
clk_cfg_out    clk_core divided by two on the block, 500 MHz     west edge, output
clk_if         link receivers, 500 MHz, asynchronous             north edge centre
clk_scan       test clock, 100 MHz, scan shift only              south edge
=============  ================================================  ======================

clk_core
~~~~~~~~

The ``clk_core`` pin lies inside the outline with its south end on the keep-out's north edge, so
the PLL output reaches it by abutment on M5 from inside the keep-out. The pin has one load, input A1
of the clk_core clock mux (``u_clocking/u_core_mux``, an AO22x2 of 0.47 fF placed just north of
the pin), where the trunk starts. clk_core must run whenever a reset is asserted or released.

================  =============================================  ===================================
Property          Model in the constraints                       What the PLL must deliver
================  =============================================  ===================================
frequency         period 1.000 ns                                1.0 GHz
transition        every input, ``clk_core`` included, driven by  an edge at the pin no slower than
                  a BUFx4_ASAP7_75t_R                            the BUFx4's, at most 21 ps (10 to
                                                                 90%) at SS, 14 ps at TT and 10 ps
                                                                 at FF
duty cycle        50% (default waveform, fall at 500 ps)         50%, within the pulse-width slack
                                                                 below
jitter            no term of its own, setup uncertainty 30 ps    period jitter and the chip's skew
                  (3% of the period), hold uncertainty 8 ps      into the block within 30 ps
================  =============================================  ===================================

The transition figures are the BUFx4's table values at its smallest load (2.88 fF, 5 ps input
slew). That load lies above this pin's, so the modelled edge is somewhat faster still. A slower edge
adds delay and output slew in the clock mux that none of the block's insertion and slack figures
include. Every flip-flop and the clk_cfg divider use the rising edge only, so the duty cycle enters
the timing only at the clock-gate latches, which open in the low phase, and in the pulse-width
checks. The tightest of these has 356 ps of slack at SS on the 500 ps phases (the drain's chain
registers). The 30 ps of setup uncertainty is the whole allowance for jitter, and clk_cfg and
clk_cfg_out carry 60 ps.

clk_cfg_out
~~~~~~~~~~~

The block divides clk_core by two in a flip-flop on the ungated root. clk_cfg therefore has a duty
cycle of 50% whatever that of clk_core. It is driven on ``clk_cfg_out`` at the west edge through a
BUFx16f beside the root buffer of the clk_cfg register tree, which also clocks the block's AXI4-Lite
registers, and a BUFx16f at the pin. In the constraints
``clk_cfg_out`` is a clock generated at that port, and every ``axil_*`` port and ``irq`` is timed
against its edge at the pin. The chip's AXI4-Lite master and the logic that takes ``irq`` must run
on ``clk_cfg_out``.

An AXI4-Lite input changes no earlier than the ``clk_cfg_out`` edge that launches it and is stable
at its pin 0.8 ns after that edge. An output is stable at its pin 1.2 ns after the edge that
launches it, which leaves the chip 0.8 ns to the next edge, and changes no earlier than that edge.
The chip's own tree from the ``clk_cfg_out`` pin to its registers counts on the chip's side of these
budgets.

The pin's edge follows the clk_core pin edge by 461.0 ps at SS, 330.0 ps at TT and 258.6 ps at FF,
and the block's own AXI4-Lite port registers are clocked about 87 ps after it at SS (table below).
These figures include the clk_cfg insertion miss of the fourth top. In scan shift ``clk_cfg_out``
carries clk_scan, and during ``rst_cfg_n`` it stops low (see Resets).

clk_if
~~~~~~

clk_if comes from the link receivers at 500 MHz, asynchronous to clk_core. The block drives it
through a tree in the north strip to the eight lanes' clk_if pins and through each lane's own tree
(170.5 ps at SS in the routed lane) to the FIFO write registers, 374.0 ps at most at SS. The
constraints assume the same BUFx4 driver as for every input, 60 ps of setup uncertainty and 8 ps of
hold. Its frequency may differ from clk_core / 2 only within the tolerance under Front-end timing,
and it must run during ``rst_core_n`` and ``rst_if_n``.

Clock arrivals
~~~~~~~~~~~~~~

The chip balances its link receivers and the radar-cube memory to the mean arrivals at the block's
port registers, and its AXI4-Lite master takes the ``clk_cfg_out`` edge at the pin. On the fourth
top, with extracted parasitics and 5% OCV, these arrivals are:

========================================================  ================  ================  ===============
Point                                                     SS (ps)           TT (ps)           FF (ps)
========================================================  ================  ================  ===============
mean clk_core at the port registers, from the clk_core    483.0             367.4             302.2
pin
``clk_cfg_out`` pin, from the clk_core pin                461.0             330.0             258.6
mean clk_cfg at the AXI4-Lite port registers, from the    548.2             391.2             308.1
clk_core pin
clk_if at the lanes' clk_if pins, from the clk_if pin     155.1 to 189.7    114.9 to 149.8    93.1 to 129.1
mean clk_scan at the scan port registers, from the        761.7             563.0             450.3
clk_scan pin
========================================================  ================  ================  ===============

Port budgets
------------

The link and output budgets count from the mean clock arrival at the block's own port registers at
each corner, not from the clock pins. Integration may use them only because the chip's link
receivers and the radar-cube memory sit on the same balanced clk_if and clk_core trees as the block,
so that their launch and capture edges match that mean arrival. Counted from the ``clk_core`` pin
instead, the output budget could not be met, because the port registers are clocked about 480 ps
after the pin edge at SS. At the top, the sign-off constraints time each lane's link ports from that
lane's clk_if pin with the late budget raised by the lane's own tree, which is at least as strict
(interface document, Port timing budgets). The AXI4-Lite budgets count from the ``clk_cfg_out``
pin.

A maximum input delay is the time after the reference edge by which the chip's data is stable at
the pin, and a minimum input delay the earliest time at which it may change. A maximum output delay
is the time that the chip needs before the next reference edge, and a minimum output delay of 0
means that the block's output changes no earlier than the reference edge. Every input is assumed
driven by a BUFx4_ASAP7_75t_R and every output loaded with 5 fF in both modes. Slack is the worst
over SS, TT and FF on the fourth top and includes the clock uncertainty.

Functional mode:

===============================  ==========================  ==========  ========  ===============  ==============
Ports                            Reference                   Max         Min       Setup slack      Hold slack
===============================  ==========================  ==========  ========  ===============  ==============
``link_*``                       clk_if, mean at the port    1.0 ns in   0 in      +113.9 ps (SS)   +15.8 ps (FF)
                                 registers
``out_data``, ``out_tag``,       clk_core, mean at the       450 ps out  0 out     +207.6 ps (SS)   +43.2 ps (FF)
``out_last``, ``out_valid``      port registers
``out_ready``                    clk_core, mean at the       500 ps in   0 in      +8.5 ps (SS)     +40.2 ps (FF)
                                 port registers
``axil_*`` inputs                ``clk_cfg_out`` pin         0.8 ns in   0 in      +461.5 ps (SS)   +7.2 ps (FF)
``axil_*`` outputs, ``irq``      ``clk_cfg_out`` pin         0.8 ns out  0 out     +597.7 ps (SS)   +67.6 ps (FF)
``rst_core_n``, ``rst_cfg_n``,   none (maximum delay from    1.0 ns      none      +804.1 ps (SS,
``rst_if_n``                     the pin)                                          recovery)
===============================  ==========================  ==========  ========  ===============  ==============

Scan shift mode:

===============================  ==========================  ==========  ========  ===============  ==============
Ports                            Reference                   Max         Min       Setup slack      Hold slack
===============================  ==========================  ==========  ========  ===============  ==============
``scan_in``                      clk_scan, mean at the       2.0 ns in   0 in      +6,925.8 ps      +34.9 ps (FF)
                                 port registers                                    (SS)
``scan_out``                     clk_scan, mean at the       2.0 ns out  0 out     +6,717.2 ps      +153.3 ps (FF)
                                 port registers                                    (SS)
functional inputs and outputs,   none (maximum delay from    2.0 ns      none
``clk_cfg_out``                  or to the pin)
``rst_*``                        none (maximum delay from    1.0 ns      none
                                 the pin)
===============================  ==========================  ==========  ========  ===============  ==============

The functional ports carry nothing while the chains shift, so in that mode they are only bounded.

Resets
------

The three resets are active low, asserted asynchronously and released through synchronizers inside
the block, so the chip may drive them from any clock. They are independent: each can be asserted
alone or with the others, and they can be asserted and released in any order. Each must stay low for
at least its minimum length (specification, Minimum lengths), with clk_core running, and with clk_if
running for ``rst_core_n`` and ``rst_if_n``.

===============  ===========================  ==========================================================
Reset            Minimum                      The block meanwhile
===============  ===========================  ==========================================================
``rst_core_n``   4 ns (4 clk_core and 2       offers no beat (``out_valid`` low from its second clk_core
                 clk_if cycles)               edge), takes no link word, loses the frames in flight,
                                              keeps its configuration and serves a pending window or
                                              template access after the reset
``rst_if_n``     8 ns (4 clk_if cycles)       takes no link word and ends running chirps with the error
                                              flag
``rst_cfg_n``    12 ns (12 clk_core cycles)   accepts no AXI4-Lite transfer, finishes the running chirp,
                                              ends the sequence and stops ``clk_cfg_out``
                                              unless ``rst_core_n`` is asserted too
===============  ===========================  ==========================================================

After ``rst_core_n`` or ``rst_if_n`` rises, a lane takes no word on the first three clk_if edges and
then takes words only from the next marker on. A shorter ``rst_if_n`` makes the link take words
again later than that. ``rst_cfg_n`` acts in steps counted in clk_core edges after its assertion and
after its release (specification, rst_cfg_n). ``clk_cfg_out`` stops low on edge 11 after the
assertion, or on edge 12 when it rises on edge 11, after a full high phase, so it never carries a
runt pulse. After the release it rises again on edge 4, and the AXI4-Lite ready signals rise on
edge 12. A transfer offered earlier waits. While ``rst_core_n`` is asserted ``clk_cfg_out`` does
not stop. It is held low on the fourth clk_core edge after the release, which lengthens a low
phase by a clk_core cycle only when ``clk_cfg_out`` would rise on that edge.

At power-up the three resets can be asserted together for at least 12 ns with both clocks running
and released together. ``clk_cfg_out`` then runs through the reset, so the clk_cfg registers clear
whatever state they power up in, and the AXI4-Lite ready signals rise no earlier than edge 12
after the release. A four-state simulation of this release shows ``clk_cfg_out``, ``irq`` and the
AXI4-Lite ready and valid outputs unknown for up to four clk_core cycles after it, because the
divider has no reset and is first held low after the release of ``rst_core_n``; they are known at
once only when ``rst_core_n`` is released before the seventh clk_core edge after the assertion of
``rst_cfg_n``.
The registers must then be programmed (profiles, sequence table, window and template words) before
``CTRL.run`` is set. In scan shift ``test_mode`` holds every reset
synchronizer inactive.

Front-end timing
----------------

The front ends and the radar-cube memory must keep these limits, which are derived in the
specification's section Timing at the links and the stream, and rounded up here:

==============================  ===========================================================
Requirement                     Limit
==============================  ===========================================================
marker skew between lanes       the markers of one chirp reach every active lane within the
                                specification's skew window (16 clk_core cycles) of the
                                first, and a later lane sits out that chirp, flagged, and
                                rejoins at the next
back-to-back chirps             a chirp that follows the previous one without a gap starts in
                                the group after the previous chirp's last pop, and a lane whose
                                next marker and the three words after it are not in its FIFO
                                sits out that chirp, except that the start waits one group
                                for a lane that holds its marker
late marker                     less than half a chirp late, or it is taken for the next
                                chirp's marker
chirp length                    at least the profile's M points (2M words), fewer words end
                                the chirp with an underflow, more are discarded
pause after a sequence          from the sequence's last link word to the next sequence's
                                first marker at least 2,200 clk_core cycles for 256-point
                                chirps, 1,700 for 128-point chirps and 1,850 after an odd
                                number of 128-point chirps
idle before a length change     from the last link word of a chirp to the marker of a chirp
                                of the other length at least 1,100 clk_core cycles, and 1,600
                                for a 256-point chirp after an odd number of 128-point chirps
clk_if tolerance                the fractional frequency error of clk_if against clk_core / 2
                                times the words of a back-to-back run stays below 4 words,
                                so at 100 ppm a run must stay under 40,000 words, for
                                example 64 chirps of 312 points (39,936 words)
out_ready stall                 the total of ``out_ready`` low cycles since the drain last
                                caught up stays within the stall allowance (specification,
                                Bank slack), and every clk_core cycle in which the banks
                                receive no sample gives one cycle back
delivery                        with ``out_ready`` high, every frame of a sequence leaves
                                within 2,100 cycles (256 points) or 1,600 cycles (128 points)
                                of the sequence's last link word, later as the note below
                                the table gives (3,100 cycles for M = 2 at 256 points and
                                unit ratio)
==============================  ===========================================================

The pause, the idle, the delivery and the start of a back-to-back chirp are each later by 4
clk_core cycles for every point that the frame before them reads beyond M + 2. An N-point frame
reads floor((N - 1) x ratio / 16384) + 3 points (1,022 for 256 points at a ratio of 65,535).

A chirp that arrives inside a required pause or idle is dropped whole, never processed into
corrupt output, and flagged as an overflow (``IRQ_STATUS[2]`` and the lane's ``LANE_EVENTS`` bit)
when its words fill a FIFO before the clear of the next sequence, and as dropped
(``IRQ_STATUS[5]``) otherwise. With ``CTRL.run`` set, a new sequence wakes after a release of
``rst_core_n`` and its clear discards the FIFOs, so the first marker after the release must come at
least 90 clk_core cycles after it. An earlier chirp is dropped and flagged, except one whose marker comes on the first
three clk_if edges after the release, which the lane does not take. A bank that must drop a frame because the
stall allowance was exceeded flags the lane's overrun (``IRQ_STATUS[4]``) and sends no beat of that
frame. With fewer than eight active lanes the drain has spare slots and wins back the cycles of
earlier stalls during the chirps, but a single stall has the same allowance with any number of
lanes.

Supply
------

The block has one supply pair, VDD and VSS, at 0.70 V nominal (0.63 V at SS, 0.77 V at FF). The
lanes end their grid in M6 straps (0.288 um wide, 5.4 um pitch), which the top's M7 straps join. The
chip's grid joins the block only at the top's M7 straps. They are 0.544 um wide and run north to
south over the whole die, one VDD and one VSS strap every 5.4 um (VDD at x = 3.848 + 5.4k um, VSS at
x = 3.080 + 5.4k um, 120 straps of each), and the six straps of each net over the keep-out start at
its north edge.

The sign-off takes the supply as ideal at 714 feed points of each net (signoff/rfft_top.feeds.toml,
written by ``scripts/feed_points.tcl`` from the top's grid): every M7 strap at y = 27, 81, 135, 189,
243 and 297 um, except y = 27 um on the six straps over the keep-out. The chip's M8 rails must
therefore cross the block at these heights, every 54 um, and join every M7 strap of their net there
with a via stack. A sparser feed raises the drop. On an earlier top, points on every other strap
gave 1.33% where the full set gave 0.88% on the same layout.

Because the drops of the two levels add, the specification (Power grid and IR drop) shares the
block's 2% per rail out as 1.0% to each lane and 1.0% to the top, and each level's limits file holds
its share (``ir_drop_pct = 1.0``). The drop is static, at 0.70 V, with each 256x128 memory counted
at 3 mW, each 256x64 at 2 mW and each other memory at 1.5 mW (6.5 mW of memories in a lane, 33 mW at
the top). The chip's own drop up to the feed points comes on top of the block's 2%.

=======  =====  ===================  ==========================  =======================================
Level    Share  VDD                  VSS                         Run
=======  =====  ===================  ==========================  =======================================
lane     1.0%   0.883% (6.18 mV)     0.687% (4.81 mV)            lane of flow commit 10a22dc, supplied
                                                                 at its M6 pins
top      1.0%   0.984% (6.89 mV)     1.033% (7.23 mV, missed)    fourth top, sign-off run before its
                                                                 scan-tree step
block    2.0%   1.87%                1.72%                       the two worst drops added
=======  =====  ===================  ==========================  =======================================

The top's VSS drop misses its share at a local clock buffer (241.3, 61.0 um), but the two levels
together stay inside the block's 2% on both rails. The memories have typical views only, so these
figures are estimates.

Power
-----

Power is measured by the sign-off's power check at TT with the activity of the testbench's workload
run (``+test=workload``, seed 1, 40,156 ns): all eight lanes active, back-to-back 256-point chirps
at unit ratio, the links and ``out_ready`` always high, and a throughput of 1,000 per mille. The
activity comes from a simulation without cell delays, so glitch power is left out, and the memories'
power comes from their typical views, so every figure is an estimate.

==============================  ==================================  ==========================================
Part                            Power at TT                         Run
==============================  ==================================  ==========================================
block                           417.6 mW                            fourth top, sign-off run before its
                                                                    scan-tree step
eight lanes                     331.1 mW (41.39 mW each)            the lane's whole sign-off run (lane flow
                                                                    of commit 10a22dc)
eleven 256x128 memories         60.7 mW                             fourth top, the rest of the block's total
top's standard cells            25.8 mW (clock tree 12.2,           fourth top
                                flip-flops 11.0, logic 2.7)
==============================  ==================================  ==========================================

Inside a lane, the four memories take 21.3 mW, the clock tree 4.8 mW, the flip-flops 8.5 mW and the
logic 6.8 mW.

Scan
----

Scan shift is the block's second mode, with ``test_mode`` and ``scan_en`` high and clk_scan at
100 MHz. The clock muxes put clk_scan on the clk_core root, on the clk_cfg root after the divider
and on the clk_if root. Every clock gate has ``test_mode`` as its test enable, so every gate is
open, and every reset synchronizer is held inactive. Every flip-flop except the clk_cfg divider and
the flip-flops of the asynchronous reset synchronizers is a scan flip-flop. Only shift is a timed
mode. A capture cycle (``test_mode`` high, ``scan_en`` low) runs on clk_scan through the same muxes
but has no constraints of its own and is not signed off.

The flow stitches the chains after placement, each in a serpentine of row bands
(``flow/lib/scan.tcl`` with ``scan_stitch.tcl`` of each level). The RTL ties ``scan_out`` to zero,
so only the netlists carry the chains.

=========  =====================  ===================================================  =======
Chain      Ports                  Contents                                             Flops
=========  =====================  ===================================================  =======
0 to 7     ``scan_in[k]``,        lane k's chains 0, 1 and 2 on its clk_core tree      6,939
           ``scan_out[k]``        (1,781 flip-flops each), a lock-up latch, lane k's
                                  chain 3 on its clk_if tree (1,596 flip-flops)
8          ``scan_in[8]``,        the top's own flip-flops, first those on the         13,815
           ``scan_out[8]``        clk_cfg tree, then a lock-up latch and those on the
                                  clk_core tree
=========  =====================  ===================================================  =======

Chain 8 sets the shift length, 13,815 cycles or 138.2 us a load at 100 MHz. The counts change with
each placement. A scan flip-flop passes its scan data on through its inverting output (QN), so a
chain inverts once per flip-flop. All nine chains have an odd length and shift out inverted, and
``scripts/scan_shift`` shifted all nine through the fourth top's final netlists, a run that the
run record does not yet hold.

A lock-up latch (DLLx1, open while its clock is low) stands wherever a chain passes from one clock
tree to another, on the clock of the flip-flop before it:

- in chain k < 8, ``g_lane[k].u_lockup`` between lane k's chain 2 and chain 3, on lane k's clk_core,
  with a clock buffer of its own beside the lane's scan pins,
- in chain 8, ``scan_lockup_0`` where the chain passes from the clk_cfg tree to the clk_core tree.

No chain inside a lane crosses between trees. clk_scan reaches each lane's clk_core and clk_if pins
through different muxes, so the top puts a chain of BUFx2 in front of the earlier mux's clk_scan
input to bring the two pins together (clock trunk document, Shift mode). The lane's shift
constraints allow the two roots up to 250 ps apart.

The shift constraints give clk_scan a period of 10 ns with a 50% duty cycle, 300 ps of setup
uncertainty and 8 ps of hold. The lock-up latches pass data in the low phase. At SS clk_scan
reaches the lane pins 564 to 569 ps after its pin and the latest register 1,131 ps after it.

Hand-off views
--------------

``make views`` (flow/views.mk) writes the hand-off views of both levels from their routed
databases, the lane's into build/views/rfft_lane and the top's into build/views/rfft_top:

==============  ==================================  ==================================  ===============
View            rfft_lane                           rfft_top                            Corners
==============  ==================================  ==================================  ===============
database        routed ODB                          routed ODB
GDS             lane                                top with the lanes merged
LEF             abstract                            abstract
Liberty         timing view of the lane             interface timing model              SS, TT, FF
netlist         with the four lane chains           with the nine chains
SPEF            extracted wires, a file a corner    extracted wires, a file a corner    SS, TT, FF
SDC             ``func`` and ``shift``              ``func`` and ``shift``
==============  ==================================  ==================================  ===============

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The memories
have a typical view alone (0.70 V, 25 C), which the constraints derate by 10% either way, so every
arc through a memory at SS or FF is an estimate. The kit has one set of RC rules for every corner,
so the three SPEF files of a level are copies of one extraction (131.7 pF of wire capacitance on
the fourth top). The views come from the routed databases of the latest build (runs/handoff.rst).

The top's Liberty view relates every port to the ``clk_core`` pin, the register interface too.
Its AXI4-Lite inputs carry setup and hold against a ``clk_core`` rising edge, its AXI4-Lite outputs
and ``irq`` a clock-to-output arc from it, and ``clk_cfg_out`` a ``rising_edge`` arc from it that
gives the forwarded clock's latency. The register interface runs on every second ``clk_core``
edge, which a Liberty arc cannot state, so a chip that times it through the view defines
``clk_cfg_out`` on the block's pin and adds the multicycle::

    create_generated_clock -name clk_cfg_out -source [get_ports clk_core] -divide_by 2 \
        [get_pins u_range/clk_cfg_out]
    set_multicycle_path -setup -end 2 -from [get_clocks clk_cfg_out] -to [get_clocks clk_core]
    set_multicycle_path -hold -end 1 -from [get_clocks clk_cfg_out] -to [get_clocks clk_core]
    set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_cfg_out]
    set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_cfg_out]

(``u_range`` stands for the block's instance.) The view's input constraints count from the pin
with a sharp edge, and the chip's own driver delay into the pin capacitance comes on top. Timed
so, in release 1.9's views setup through the view is at most 2.0 ps optimistic at the outputs and
pessimistic at the inputs, and hold reads up to 12.9 ps optimistic at FF (23.8 ps at SS) at the
outputs and 8.2 ps at FF (12.2 ps at SS) at the inputs (runs/handoff.rst). A hold check of the register interface on the
views must keep that margin, or use the netlist and SPEF.

The output ports leave the block with the slew of their last wire. Their buffers stand beside the
ports, and in release 1.9's views every output reaches at most 87.3 ps at SS at a 5 fF load
(runs/handoff.rst).

Sign-off status
---------------

Release 1.9 (commit 4016d12) misses no sign-off limit at either level. Its routed top meets setup at
1.0 GHz at SS (+10.8 ps) and hold at SS, TT and FF in both modes (+16.3 ps at FF), slew and load at
every corner (worst slew 0.3195 ns at SS), and clock-pin slew at TT (44.3 ps); flat timing passes,
its layout is clean (routing, DRC and LVS), the drop is 0.87% at worst, and gate-level simulation
passes on it. ``scripts/clock_check`` gives a clk_core block skew of 71.0 ps at SS and FF,
insertion 461.0 ps, clk_cfg insertion 410.2 ps with a skew of 83.2 ps at SS and 90.1 ps at FF, and
lane pins within 7.6 ps. signoff/pending holds one row: with the resets released together, or
``rst_core_n`` last, a four-state simulation of the top leaves ``clk_cfg_out``, ``irq`` and the
AXI4-Lite ready and valid outputs unknown for up to four clk_core cycles after the release, because
the clk_cfg divider has no reset (Resets, above). The other figures of these notes (pin positions, port
slack, clock arrivals at the ports, power) come from the fourth top unless a row names another run.
