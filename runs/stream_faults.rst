Stream, drop and short-chirp faults
===================================

Three faults of the RTL before commit 4947635, each with the bench run that now shows it. The
bench holds at most twelve runs, so each test is a phase of an existing run. The power-up fault of
the same release is in runs/power_up.rst.

out_valid waited for out_ready
------------------------------

The drain moved its slot generator and chains only when ``out_ready``, delayed by three registers,
had been high, and the port register loads only from the chain or its buffer. With ``out_ready``
low until ``out_valid`` is seen, no beat was ever offered. ``ready1`` now takes ``out_ready`` or
``room``, decoded from registers: the beats held plus the moves already decided leave one of the
four output places free. At full load with eight lanes the drain still stops three cycles after
``out_ready`` falls, so the running allowance stays 101 cycles (581 for 128-point frames).

The ``stall`` run begins with the case: one 128-point chirp on lane 0 with a sink that raises
``out_ready`` only in the cycle after it sees a beat, then ``out_ready`` held low over five
chirps::

    before: ERROR stall: with out_ready low no beat offered within 1571 cycles of the last link word (waited 3142)
    before: ERROR stall: no beat offered while out_ready was held low over five chirps
    after:  stall: first beat offered 869 cycles after the last link word

Single stalls swept over one frame period (offsets every 8 cycles, back-to-back 256-point chirps,
scratch bench, not committed): with the fix no frame dropped at 101 cycles with 8, 7, 4 or 1
lanes, and eight lanes dropped at 104 at every offset. Before the fix seven lanes already dropped
at 104 and four at 110, against the 146 and 211 that the specification stated. The 581-cycle
figure for 128-point frames was not swept.

A marker discarded in the clear was not flagged
-----------------------------------------------

The sequencer raised the dropped event only for a marker that its head status showed when the
clear command issued. The lanes discard every word during the 64 cycles of the clear, and their
status is held low meanwhile, so a marker that arrived in the clear was lost with no event. A
dropping lane now raises ``sts_ready`` alone in the cycle after it discards a marker, a pair that
no other state gives, and the sequencer raises dropped for it on an active lane while events are
on. The lane's ports are unchanged.

The ``pause`` run has the case: two chirps of profile 1, then three more 50 cycles after the last
beat, and the same after a release of ``rst_core_n`` with the second chirp's marker 39 cycles
after it::

    before: marker sent 50 cycles after the last beat was dropped without IRQ_STATUS[5] (IRQ_STATUS 0x01)
    after:  the first chirp absent, the next two clean as chirps 0 and 1, IRQ_STATUS[5] set

A two-point chirp never started
-------------------------------

An idle lane reported ready only with at least 6 words (the start level), and a chirp of M = 2
holds 4. The start level stays, since it sets the level at the first pop and with it the slow side
of the clk_if tolerance. An idle lane is now also ready when its FIFO holds all 2M words of the
next chirp.

The ``lengths`` run ends with the case (generated case ``short``: 256 points, M = 2, unit ratio):
every front end sends the four words and then nothing::

    before: two-point chirp: frames of chirp 12 on lanes 11111111 not delivered within 6134 cycles
    before: CHIRP_COUNT rose by 0 for one two-point chirp
    after:  eight frames equal to the model, delivered 3,032 cycles after the last link word

The frames cannot leave within 2,051 cycles of the last link word. The frame reads 258 points and
the 254 beyond M + 2 are zero pops of four cycles each, so the bound is 2,051 + 4 x 254 = 3,067
cycles (specification, Timing at the links and the stream), which the run checks.
