Dalaman-RFFT integration notes
==============================

These notes list what chip integration must provide to Dalaman-RFFT and what it may assume. The
ports and their budgets are given in the interface document, the derivations in the specification.

Clocks
------

===========  ===============================================================================
Clock        The chip provides
===========  ===============================================================================
clk_core     1.0 GHz from the DSP PLL, into the ``clk_core`` pin on M5 at the centre of the
             keep-out's north side, reached from the PLL inside the keep-out
clk_if       500 MHz from the link receivers at the north edge centre, asynchronous to
             clk_core, within the tolerance given below
clk_scan     100 MHz in scan shift only, with ``test_mode`` and ``scan_en`` high
===========  ===============================================================================

clk_cfg is made on the block by dividing clk_core by two, and the block drives it on
``clk_cfg_out`` at the west edge. The chip's AXI4-Lite master and the logic that takes ``irq``
must run on ``clk_cfg_out``. Their budgets of 0.8 ns each way count from the rising edge at the
``clk_cfg_out`` pin. An input changes no earlier than the edge that launches it and is stable at
its pin 0.8 ns after that edge. An output is stable at its pin 1.2 ns after the edge that launches
it, which leaves the chip 0.8 ns to the next edge, and changes no earlier than that edge. The port
is on the same net as the root of the clk_cfg tree, and its edge follows the internal clk_cfg
arrival.

Budgets at the port registers
-----------------------------

The budgets of the link ports and the output stream count from the mean clock arrival at the
block's own port registers at each corner, not from the clock pins. Integration may use them only
because the chip's link receivers and the radar-cube memory sit on the same balanced clk_if and
clk_core trees as the block, so that their launch and capture edges match that mean arrival.
Counted from the ``clk_core`` pin instead, the output budget cannot be met, because the block's
output registers are clocked more than 500 ps after the pin edge.

Resets
------

The three resets are independent and can be asserted in any order, each alone or together. Each
must stay low for at least the minimum length that the specification gives, with clk_core running
and, for ``rst_core_n`` and ``rst_if_n``, clk_if running.

===============  ================================================================================
Reset            The block meanwhile
===============  ================================================================================
``rst_core_n``   offers no beat, takes no link word, loses the frames in flight, keeps its
                 configuration
``rst_if_n``     takes no link word and ends running chirps with the error flag
``rst_cfg_n``    accepts no AXI4-Lite transfer, finishes the running chirp and ends the sequence
===============  ================================================================================

After ``rst_cfg_n`` rises, the AXI4-Lite ready signals stay low for the clk_core edges that the
specification's ``rst_cfg_n`` sequence gives, and a transfer offered earlier simply waits.
``clk_cfg_out`` stops low during the last part of ``rst_cfg_n``, runs again a few clk_core cycles
after the release and never carries a pulse shorter than one clk_core cycle. At power-up, all three
can be asserted together for the longest of their minimum lengths and released together. The
registers must then be programmed (profiles, sequence table, window and template words) before
``CTRL.run`` is set.

Front-end timing
----------------

==============================  ===========================================================
Requirement                     Limit
==============================  ===========================================================
marker skew between lanes       the markers of one chirp reach every active lane within the
                                specification's skew window of the first, and a later lane
                                sits out that chirp, flagged, and rejoins at the next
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
                                for example 40,000 words (64 chirps of 312 points) at 100 ppm
out_ready stall                 the total of ``out_ready`` low cycles since the drain last
                                caught up stays within the stall allowance of the
                                specification, and every clk_core cycle in which the banks
                                receive no sample gives one cycle back
delivery                        with ``out_ready`` high, every frame of a sequence leaves
                                within 2,100 cycles (256 points) or 1,600 cycles (128 points)
                                of the sequence's last link word
==============================  ===========================================================

A chirp that arrives inside a required pause or idle is dropped whole and flagged
(``IRQ_STATUS[5]``), never processed into corrupt output. A bank that must drop a frame because
the stall allowance was exceeded flags the lane's overrun (``IRQ_STATUS[4]``) and sends no beat of
that frame. With fewer than eight active lanes the drain has spare slots and wins back stalled
cycles during the chirps, so the eight-lane figures are the binding case.

Floorplan and keep-out
----------------------

The block is a 2:1 rectangle, and the specification's floorplan gives its outline, the keep-out and
the position of the ``clk_core`` pin. The chip's DSP PLL sits in a keep-out of 30 x 30 um centred on
the block's south edge. The block places no cell there and has nothing of its own on M1 to M7 over
it. The chip may route on M8 and above across it. The ``clk_core`` pin sits on M5 at the keep-out's
north side. The link pins of lane k are on the north edge above lane k, the output stream on the
east edge, AXI4-Lite, ``irq`` and ``clk_cfg_out`` on the west edge, and test, reset and scan pins on
the south edge beside the keep-out.

Supply
------

The lanes route signals and supply on M1 to M6 and end their grid in M6 straps, which the top's M7
straps join. The top routes to M7 and has its supply pins on its M7 straps (0.544 um wide, 10.8 um
pitch), where the chip's grid joins it from M8. Static IR drop inside the block is held to 1.0% of
the supply in each lane and 1.0% in the top, 2% for the block, counted with each 256x128 memory at
3 mW, each 256x64 at 2 mW and each other memory at 1.5 mW. The chip's own drop up to the M7 straps
comes on top of that. The memories have single typical views, so these figures are estimates.

Scan
----

Scan shift mode has ``test_mode`` and ``scan_en`` high and clk_scan at 100 MHz. clk_scan reaches
every clock root of the block through its clock muxes, every clock gate is open (its test enable is
``test_mode``), and every reset synchronizer is held inactive. The block has nine chains.
Chain k < 8 runs through lane k's three clk_core chains, a lock-up latch and its clk_if chain, and
chain 8 holds the top's own flip-flops. Scan data has 2.0 ns in and out against the mean clk_scan arrival,
and the functional ports take the same budget in shift mode. The latest placements give lane chains
of 1,781, 1,781, 1,781 and 1,594 flip-flops, about 6,940 per top chain through a lane, and 13,825
flip-flops in chain 8, so chain 8 sets the shift time (about 138 us at 100 MHz). These counts change
with each placement.
