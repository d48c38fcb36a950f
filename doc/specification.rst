Dalaman-RFFT specification
==========================

Dalaman-RFFT is the range processor of the imaging radar chip. It takes the 32 receive channels of
eight front ends over eight links, resamples every chirp onto a common grid of range bins, applies
a window, transforms the chirp with a 128- or 256-point FFT, subtracts the leakage of the near
bins and streams the range bins east to the radar-cube memory, tagged by profile, chirp and lane.
The block is built in ASAP7 for 1.0 GHz as two levels: eight copies of one hardened lane
(``rfft_lane``) and the top level (``rfft_top``), which holds the lanes, the profile sequencer,
the AXI4-Lite registers and eleven 256x128 memories.

Each lane serves one front end. The four channels of a front end are interleaved sample by sample
through the whole lane. The lane handles one complex sample per clk_core cycle and each channel a
quarter of that. All active lanes run in lockstep. They use the same profile, start each chirp in
the same cycle and receive the same commands and window coefficient in the same cycle from one
sequencer.

Data flow
---------

=============  ==========================  ===================================================
Unit           Module                      Function
=============  ==========================  ===================================================
link FIFO      ``lane_link_fifo``          asynchronous FIFO from clk_if to clk_core, 32 words
chirp control  ``lane_control``            marker hunt, chirp entry and exit, lane status
resampler      ``lane_resampler``          piecewise-parabolic Farrow interpolator, 4 taps
window         ``lane_window``             real coefficient times complex sample
FFT            ``lane_fft``                radix-2^3/2^2 single-path delay feedback, 128/256
sequencer      ``top_sequencer``           sequence table, phase accumulator, commands, gates
broadcast      ``top_window``              window table and the command pipeline to the lanes
leakage        ``top_leakage``             template tables for bins 0 to 7
banks          ``top_bank`` (x8)           leakage subtraction and reorder, one frame per lane
drain          ``top_drain``               tag queue, eastward merge chain, output buffer
registers      ``top_axil``, ``top_regs``  AXI4-Lite slave, registers, hand-over to clk_core
clocking       ``top_clocking``            divider, clock muxes, regional gates, resets
=============  ==========================  ===================================================

A chirp enters a lane as a stream of link words that begins with a marker word. The sequencer
issues one command group every four clk_core cycles at most. A group can pop one input point (four
channel samples, two link words) into the resampler taps and emit one output point (four samples,
one a cycle) into the window and the FFT. The FFT output leaves the lane in bit-reversed point
order, enters the lane's bank at the top, has the leakage template subtracted at bins 0 to 7 and
is written into the bank. The drain reads the banks in natural bin order and sends one 256-bit
beat a cycle.

Rates
-----

A link carries one 48-bit word per clk_if cycle, two complex samples of 12-bit I and Q. At 500 MHz
this is one complex sample per nanosecond, the rate of the lane datapath at 1.0 GHz, and each
channel runs at 250 Msample/s. A chirp of M input points is 4M samples, 2M link words and 4M
clk_core cycles long. Because a pop takes two words and an emit produces four samples, one group
every four cycles moves the link rate into the taps and one sample a cycle into the FFT.

Every sample leaves the lane in a 32-bit container (16-bit I and Q, sign-extended from W bits).
Eight lanes at full rate produce eight samples a cycle, which is one 256-bit beat a cycle. The
output stream therefore has no spare bandwidth at full load with eight lanes. The throughput
figure (``FIGURE throughput_permille``) counts complex samples accepted from the links per lane
per 1,000 clk_core cycles with every lane active, the links and ``out_ready`` always high, the
256-point profile at unit ratio and chirps back to back. It is measured over at least eight chirps
after the first output beat and must be at least 990.

Parameters
----------

==================  =============  =====================================================
Parameter           Value          Meaning
==================  =============  =====================================================
W                   12 (12 to 16)  FFT rail width, bits of I and of Q
channels            4              per lane, interleaved, channel = sample index mod 4
lanes               8
FIFO depth          32 words       per lane, 49 bits a word
start level         6 words        FIFO level for ready outside a chirp, 2M if fewer
continue level      4 words        words from the next marker on for ready in a chirp
skew window         16 cycles      wait for late lanes at a fresh start
status delay        12 cycles      lane status ignored after a lane command
mu width            10 bits        fractional interval
wake                4 groups       before the clear of a new sequence
clear               32 points      64 cycles of discarding at the wake
flush               256 points     plus 128 after an odd number of 128-point frames
length-change idle  256 points     plus 128 before a 256-point frame after an odd number
tail                32 groups      after the flush
sequence            64 chirps      longest sequence
bank queue          4 frames       per bank
tag queue           8 frames       in the drain
request spacing     6 cycles       shortest time between two requests to one lane
output storage      4 beats        port register and three buffer entries
out_ready delay     3 cycles       registers before the stall reaches the drain
==================  =============  =====================================================

The lane
--------

Link words and FIFO
~~~~~~~~~~~~~~~~~~~

A link word holds two consecutive complex samples: ``[11:0]`` I and ``[23:12]`` Q of sample A,
``[35:24]`` I and ``[47:36]`` Q of sample B, with A the earlier sample. Point n of a chirp is
words 2n (channels 0 and 1) and 2n+1 (channels 2 and 3). The word that carries ``link_marker``
with ``link_valid`` is the first word of a chirp.

The FIFO stores 32 words of 49 bits (marker and data) in flip-flops. The write side runs on
clk_if, the read side on clk_core, and the pointers cross as 6-bit Gray codes through two-flop
synchronizers. The read side sees the fill level, the head word, the marker of the word after the
head and the marker of the word at any offset below 32 from the head.

When a word arrives at a full FIFO, the word is dropped, an overflow is counted and the write side
drops every later word until the next marker, which it writes if there is room. The overflow
crosses to clk_core as a toggle. A link reset clears the toggle only in its third clk_if cycle,
so that the change reaches clk_core after the synchronized link reset, which masks overflow events,
and is never counted as an overflow. After any reset of the write side, the write side first waits
until it sees the read pointer back at zero and then takes words only from the next marker on, so
that no fragment of a chirp enters.

FIFO depth
^^^^^^^^^^

The depth follows from the marker skew between front ends that a chirp start tolerates and from
the fill level at which a lane reports ready.

* A lane outside a chirp reports ready when its head word is a marker and the level is at least 6
  words (the start level). A chirp of two points has only 4 words, so a level of 2M words for the
  next chirp's M also counts, because the lane then holds the whole chirp and cannot run dry.
* The report reaches the start decision through four registers, the start waits for the next group
  slot (up to four cycles) and the command needs six cycles to the lane's first read, so the first
  pop comes 11 to 14 cycles after the ready condition, when up to 7 more words have arrived.
* A start waits up to 16 cycles (8 words) after the first lane is ready for the others.

The earliest lane therefore holds at most 6 + 8 + 7 = 21 words at its first pop. The read side
sees the write pointer and the write side sees the read pointer about two words late each. The
write side therefore counts about 25 of its 32 places as used at that pop, and two more just
before each later pop. The remaining five places are the margin for a clk_if that runs faster than
half of clk_core during a run of back-to-back chirps. Because the lane pops at the nominal link
rate during a chirp, the level at the first pop is kept for the whole chirp and for each chirp
that follows it without a gap.

Chirp tracking
~~~~~~~~~~~~~~

A lane is in one of four states: idle, in a chirp, out of a chirp (sitting out a running chirp)
and dropping. Commands reach the lane through its input registers and act in the cycle after they
arrive.

Idle, each cycle, the lane discards the head word if it is not a marker (the marker hunt). A start
command with ``ctl_join`` takes the lane into the chirp if the head word is a marker and the next
word is not. The lane then pops two words for each of the chirp's M pops (``ctl_npts``), the first
of them in the start group. A start without ``ctl_join`` takes the lane out of the chirp with the
chirp's error flag set. A start command without a pop (a clear or a drop, see the sequencer) puts
the lane into the dropping state for 2 x ``ctl_npts`` cycles, in which it discards one word a
cycle, and then back to idle.

The chirp ends with the error flag set and the lane leaves it (out of the chirp, its remaining
pops shift zeros) when a pop finds fewer than two words (underflow), when a pop finds a marker in
either of its two words, when an overflow is reported, or when the link side is in reset. A pop
that finds a marker reads neither word, and the lane then treats the marker as out of the chirp.
After an overflow the marker at the head belongs to the chirp whose words were dropped and is
discarded with them. A chirp that the lanes reported ready for before an overflow discarded its
marker still starts, takes its table entry and chirp number, and its frames carry the error bit.

Out of a chirp, the lane matches markers to chirps by time. While fewer than half of the running
chirp's pops are done, the lane discards every word, markers included, because a marker that
arrives then belongs to the running chirp and came too late. In the second half it discards words
up to the next marker and keeps that marker for the next chirp.

The error flags are kept per chirp parity. The flag of the emitted point's parity goes with every
output sample of the frame (``res_err``).

Lane status
^^^^^^^^^^^

``sts_ready`` tells the sequencer that the lane can take part in a chirp that starts now. It is
registered and depends on the state:

================  ============================================================================
State             ``sts_ready``
================  ============================================================================
idle              head word is a marker and the level is at least 6 words, or at least 2M
                  words for the M of the next chirp (``ctl_npts``)
in a chirp        the word just past the chirp's remaining words is a marker, and at least
                  4 words lie from that marker on (only when fewer than 32 words remain)
out of a chirp    second half of the running chirp, head word is a marker, level at least 4
dropping          the word discarded in this cycle is a marker
================  ============================================================================

Outside the dropping state ``sts_head_marker`` is the marker part of the same condition without
the level, so ``sts_ready`` is never high there without it. While dropping, ``sts_head_marker`` is
low, and ``sts_ready`` alone reports each discarded marker, whose chirp the sequencer flags as
dropped. Between groups the top holds ``ctl_npts`` at the M of the next table entry. ``sts_level`` is
the fill level in words as the read side sees it. ``sts_overflow`` pulses once for every overflow.
``sts_underflow`` pulses when a pop of a joined chirp finds fewer than two words.

Resampler
~~~~~~~~~

The resampler is a piecewise-parabolic Farrow interpolator with four taps per channel. A pop
shifts every channel's taps (T0 oldest, T3 newest), each 12-bit signed with a parity bit::

    T0 <= T1;  T1 <= T2;  T2 <= T3;  T3 <= new point (zero on a zero pop or a failed pop)

Taps never loaded since reset read zero. An emit with parity e reads a tap whose parity differs
from e as zero, so a frame never sees the points of the chirp before or after it. With xm1 = T0,
x0 = T1, x1 = T2, x2 = T3 and m = ``ctl_mu`` (unsigned, 10 bits), for I and for Q::

    c2x2 = xm1 - x0 - x1 + x2                  14-bit signed
    c1x2 = -xm1 - x0 + 3*x1 - x2               15-bit signed
    u    = (c2x2 * m) >>> 10                   floor
    v    = c1x2 + u                            lies in -20475..20475
    w    = (v * m) >>> 10                      floor
    y    = sat14(2*x0 + w)                     value y/2 in input LSBs

Only y is saturated, because no intermediate value can leave its range. A filler emit gives y = 0.
The four channels are computed one per cycle in channel order 0 to 3. When a group pops and emits,
the pop comes first and the emit uses the taps after it.

Window
~~~~~~

The coefficient (``ctl_coef``, unsigned, value/65536) is the same for the four channel samples of
an output point::

    z = sat_W((y * coef + 2^(29-W)) >>> (30-W))

With 12-bit taps the resampler's y never exceeds 6,144 in magnitude, whatever the taps and mu, so
z stays within 1,536 at W = 12 and neither sat14 nor the window's saturation acts at any W.

FFT
~~~

The FFT is a single-path delay-feedback pipeline of eight radix-2 stages with the rotations of a
radix-2^3 decomposition for 256 points (2^3 x 2^3 x 2^2) and the same hardware for 128 points,
where stage 1 is a plain delay. Because four channels are interleaved, stage s delays D_s = 1024 /
2^s samples.

Only samples presented with a strobe advance the stage state. The frame-relative sample index q
gives point p = q >> 2 and channel q & 3. A 256-point frame starts at a stage-1 sample count that
is a multiple of 1,024 and a 128-point frame at a multiple of 512, which the sequencer guarantees
with filler points.

Rail width
^^^^^^^^^^

The rail width W sets the bits of I and of Q inside the FFT. W may be 12 to 16 without a change of
throughput. Two samples of 2W bits share one 64-bit word of the stage-1 to stage-3 macros, which
bounds W at 16, and below 12 bits the rail would be narrower than the link samples. W sets the
lane's size more than any other parameter. The rule was the width whose lane comes nearest the
planned 27,000 cells. The lane lies above that figure at every width (46,711 cells at W = 14 with
the flow's synthesis settings), so the design uses W = 12. It is the default of ``rfft_lane``,
``lane_fft`` and ``lane_window`` and the width of the model's vectors.

A sample is stored as {Q, I}, 2W bits with I in the low W bits. At W = 12 a word of the stage-1 to
stage-3 macros holds the even sample of a pair in bits ``[23:0]`` and the odd sample in
``[47:24]``, the stage-4 two-port holds one sample in bits ``[23:0]``, and the bits above are
written as zero and never read.

Stages and delays
^^^^^^^^^^^^^^^^^

=====  ========  =========================  ======================  =====================
Stage  Delay     Storage                    Words used              Bits at W = 12
=====  ========  =========================  ======================  =====================
1      512       ``fakeram_256x64``         256, two samples each   256 x 48
2      256       ``fakeram7_128x64``        128, two samples each   128 x 48
3      128       ``fakeregfile_64x64``      64, two samples each    64 x 48
4      64        ``fakeregfile_64x64``      64, one sample each     64 x 24
5-8    32 to 4   flip-flops                 60 samples              1,440
=====  ========  =========================  ======================  =====================

The delays add to 1,020 samples. In a single-port macro, even samples read the word two ahead and
odd samples write the pair just completed, so a read and a write never meet in one cycle. The
stage-4 two-port writes every sample and reads the sample four ahead.

Butterfly
^^^^^^^^^

In its block of 2D samples, stage s writes the input into the delay line and outputs the line's
content for phase < D. For phase >= D, with a the delayed sample and b the input::

    out   = r(a + b)
    delay <= r(a - b)
    r(x)  = sat_W((x + 1) >>> 1)      if the stage's scale bit is set
            sat_W(x)                  otherwise

The sums are formed at W+1 bits, and the scaled result is saturated as well because a - b + 1 can
reach 2^W. For stage 1 the scale bit is that of the input sample, for the other stages that of the
frame of the sample at the stage input. The difference stored in a delay line is thus rounded with
the bit of its frame.

Stage 1 does the butterfly only when the input sample and the delayed sample both belong to
256-point frames. Otherwise it is a plain 512-sample delay. A 128-point frame therefore passes
stage 1 unchanged whatever the tags of the filler after it, its scale bit 0 is ignored, and the
latency is 1,020 samples for both lengths.

Rotations
^^^^^^^^^

Each stage output is rotated according to its frame-relative point p and its frame length (after
stage 1 only for 256-point frames):

=====  =========================================================================
After  Rotation
=====  =========================================================================
1      u = p, h = u >> 7, v = (u >> 5) & 3, multiply by W8^(h*v)
2      u = p & 127, h = u >> 6, v = (u >> 5) & 1, multiply by (-j)^(h*v)
3      256: e = (p & 31) * bitrev3(p >> 5), 128: e = 2*(p & 31) * bitrev2((p >> 5) & 3),
       multiply by W256^e
4      u = p & 31, h = u >> 4, v = (u >> 2) & 3, multiply by W8^(h*v)
5      u = p & 15, h = u >> 3, v = (u >> 2) & 1, multiply by (-j)^(h*v)
6      u = p & 31, e = 8*(u & 3) * bitrev3(u >> 2), multiply by W256^e
7      u = p & 3, h = u >> 1, v = u & 1, multiply by (-j)^(h*v)
8      none
=====  =========================================================================

The rotations are exact integer operations followed by rounding and saturation::

    (-j)(re, im) = (im, sat_W(-re))          W8^0 = 1, W8^2 = -j
    W8^1: re' = rnd15((re + im) * 23170)     im' = rnd15((im - re) * 23170)
    W8^3: re' = rnd15((im - re) * 23170)     im' = rnd15((-re - im) * 23170)
    rnd15(x) = sat_W((x + 2^14) >>> 15)

The W8 sums are exact integers (-re - im reaches 2^W at re = im = -2^(W-1), which then gives
2^(W-1) - 1). The general rotation uses a table of 256 entries::

    cr = round(16384 * cos(2*pi*e/256))      ci = round(-16384 * sin(2*pi*e/256))
    re' = sat_W((re*cr - im*ci + 2^13) >>> 14)
    im' = sat_W((re*ci + im*cr + 2^13) >>> 14)

Rounding of the table entries is to nearest with ties to even. The table is generated by
``model/gen_twiddle.py`` and equals the model's table in every entry.

Output and tags
^^^^^^^^^^^^^^^

Sample q of a frame at the stage-8 output holds bin bitrev8(p) (256 points) or bitrev7(p) (128
points) of channel q & 3, with p = q >> 2. A frame leaves the FFT 1,020 samples after it entered,
and its last sample leaves only while the 1,020 samples after it enter. The tags (real, first,
length, error) follow the samples in a store of four entries, one per 512 samples at the stage-1
input. A 256-point frame takes the error of its first half into its second. The error of a sample
leaving the FFT is the error of its frame's samples that entered up to three cycles before, so an
error in a frame's last points can appear from a later output sample on. ``res_valid`` marks the
samples of real frames, ``res_first`` frame-relative sample 0.

The top
-------

Sequencer
~~~~~~~~~

The sequencer walks the sequence table (64 entries of profile and last flag) and the profile table
(8 entries of length, scaling mask, input points M and ratio). A sequence is the chirps from the
current entry up to and including an entry marked last, and at most 64 chirps.

Sequence steps
^^^^^^^^^^^^^^

========  =====================================================================================
State     Action
========  =====================================================================================
idle      every lane, bank and drain gate is closed, and with ``CTRL.run`` set and a lane mask
          other than zero, the lane mask is taken and the sequence wakes
wake      the active lanes' gates open, and after four groups a clear command (a start without a
          pop, 32 points) makes every active lane discard its FIFO contents for 64 cycles
run       chirps start, pop and emit, and a change of FFT length inserts the length-change idle
flush     256 filler points, 384 when the point count is an odd multiple of 128
tail      32 groups for the pipelines after the FFT
drain     until the banks, the tag queue, the drain chain and the output buffer are empty,
          then the sequence-done event
========  =====================================================================================

With ``CTRL.run`` still set, the next sequence begins at the entry after the last one (the index
wraps at 64). Clearing ``CTRL.run`` during a sequence lets the running chirp finish, starts no
other chirp, flushes and drains, and the next run begins at entry 0. After ``rst_core_n`` the
sequencer starts at entry 0.

Pops and emits
^^^^^^^^^^^^^^

Each chirp has an accumulator (Q10.14, 24 bits) that starts at zero and adds the ratio (Q2.14,
16,384 to 65,535) after each emit. Output point k uses::

    n  = acc >> 14
    mu = (acc >> 4) & 1023

The ratio is the input point spacing per output point, from 1.0 up to just below 4.0. With at most
255 emits after the first, the accumulator stays below 2^24 and n reaches at most 1,019, so the
last output of a 256-point frame reads points up to 1,021 and M = 1,023 (10 bits) covers every
ratio.

The pop count P counts every pop, real and zero. Chirp c has the base B_c, the value of P before
its first pop. Emit k of chirp c is issued in the group in which P after this group's pop equals
B_c + n + 3, so the taps hold points n - 1 to n + 2. A group pops while a chirp is running or
while the frame being emitted needs more points. Pops past the chirp's M points belong to the next
chirp if it has started (real pops, parity of that chirp) and are zero pops otherwise. Pops and
emits carry the chirp's parity, which alternates from chirp to chirp.

Chirp start
^^^^^^^^^^^

A chirp can start when the previous chirp has issued all its pops, the previous frame has at most
two emits left and those emits need no pop beyond the two that follow the start. The start group
carries the chirp's first pop.

* The first chirp of a sequence, and a chirp after a gap, starts when every active lane has
  reported ready, or 16 cycles after the first lane was ready. A lane that was not ready by then
  sits out the chirp and is reported as missed.
* A chirp that follows the previous chirp's last pop starts in the next group when every active
  lane reported ready since the previous start. It waits one group for a lane that holds its
  marker but lacks words. Every other late lane sits out at once, because each idle group adds two
  words to every FIFO for the rest of the sequence.
* Lane status is used only from 12 cycles after the previous lane command, the time a command
  needs to reach a lane and come back in its status.

Frame alignment and idle
^^^^^^^^^^^^^^^^^^^^^^^^

The sequencer counts FFT points (real and filler) modulo 256. A 256-point frame must start at a
multiple of 256 and a 128-point frame at a multiple of 128. When the next table entry has the
other length, the sequencer waits until every emit of the previous frame is issued and then emits
256 filler points (the length-change idle), and 384 when a 256-point frame follows an odd number
of 128-point frames. A chirp whose marker reaches an active lane's FIFO head during this idle is
dropped whole and flagged (a start without a pop with the chirp's M, and the dropped-chirp event).
A dropped chirp takes its table entry and its chirp number. A marker that an active lane discards
during the clear of a new sequence (at its FIFO head at the clear, or arriving in the 64 cycles of
discarding) is flagged the same way, but takes no table entry.

The flush after the last chirp of a sequence is 256 filler points for both lengths, because the
last frame leaves the FFT only while 1,020 samples follow it. The extra 128 points after an odd
number of 128-point frames return the point count to a multiple of 256. The tail covers the
pipeline registers between the sequencer and the banks (about 50 cycles).

Commands and tags
^^^^^^^^^^^^^^^^^

The command bundle holds group, start, join (per lane), M, pop, zero pop, pop parity, emit, emit
parity, filler, first point, length, scaling mask, mu, profile and point index. For every real
frame the sequencer pushes a tag (chirp number, profile, length) into the drain's queue at the
frame's first emit. The chirp number is the chirp's position in its sequence (0 to 63), counting
dropped chirps.

Window table and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window table holds 8 profiles x 256 points x 16 bits in one ``fakeram_256x128``. Word
{profile, point[7:3]} holds the coefficient of point k at bits ``[16*(k & 7) +: 16]``. A real emit
reads its word, and the broadcast pipeline delivers every ``ctl_*`` signal four cycles after the
sequencer's command register, with one register copy per pair of lanes. The lane's first register
is three cycles after the edge at which the macro samples the read, within the five cycles that
sample alignment allows.

Leakage subtraction
~~~~~~~~~~~~~~~~~~~

Two ``fakeram_256x128`` hold the templates. Word {profile, bin[2:0], channel} holds four lanes of
{Q[15:0], I[15:0]}, lane l at bits ``[32*(l & 3) +: 32]``, memory 0 for lanes 0 to 3 and memory 1
for lanes 4 to 7. Bins 0 to 7 arrive at FFT output points whose low five bits (256 points) or four
bits (128 points) are zero. For those samples the bank computes, for I and Q separately::

    out = sat16(sample - template)

All other samples pass unchanged. The template of a sample is read when the sample arrives and
meets it three cycles later.

Banks
~~~~~

Each bank is one ``fakeram_256x128`` that holds one 256-point frame of its lane (256 bins x 4
channels x 32 bits), one word per point. Writes come in FFT order (point p), reads in bin order,
two words (bins 2j and 2j+1) per beat.

Addressing
^^^^^^^^^^

The bank is filled in units of 256 words, either one 256-point frame or up to two 128-point
frames. A unit is written through a map A(v) = rotl8(R(v), k), where R is the identity or bitrev8,
rotl8 rotates the 8-bit vector left by k, and v is the point p for a 256-point frame and {h,
p[6:0]} for a 128-point frame in half h of its unit. Reads use the bin b, or {h, b[6:0]}, in place
of p.

* A new unit is written with the read map of the unit before it.
* A 256-point frame written with (R, k) is read with (not R, k).
* A 128-point frame written with (R, k) is read with (not R, k + 1) when R is bitrev8 and (not R,
  k - 1) when R is the identity, because bitrev8({h, b}) = rotl8({h, bitrev7(b)}, 1).
* The second 128-point frame of a unit is written and read with the maps of the first.
* After reset the bank behaves as if a 256-point unit had been written with (bitrev8, 0), and the
  first unit is written in natural order.

Every write of a unit therefore goes to the word that the unit before it read at the same step,
and one buffer suffices while the drain keeps pace. A 256-point frame that follows an unpaired
128-point frame starts a new unit and skips the unpaired half. Its writes of steps 128 and above
wait until the 128-point frame has been read.

Overrun
^^^^^^^

The bank keeps a running count of steps written and read. A write of step p is allowed only when the
previous unit's read of step p has been issued. A write that would pass an unread word drops the
rest of the frame, which was never read, and restores the mapping as if the frame had not come. A
bank also drops a whole frame when it already holds four frames. A drop always comes before the
drain has read any word of the dropped frame, so no beat of it has left, and the frame being read is
still sent complete. The dropped frame is absent from the stream, so overwritten data is never sent,
and no beat marks it. Only the lane's overrun bit in ``LANE_EVENTS`` (and ``IRQ_STATUS[4]``) records
the drop. A frame cut short by the next frame's first sample keeps its error flag.

Writes and reads share the single macro port. A write goes first and a read waits for the next
cycle without a write.

Bank slack
^^^^^^^^^^

The drain can read beat j of the frame being written only after the bank holds bins 2j and 2j+1,
which the FFT delivers at points bitrev7(j) and 128 + bitrev7(j). The binding beat is beat 7
(point 240). A drain that keeps pace therefore starts a 256-point frame 909 cycles after the
frame's first sample reaches the bank and then reads one step every four cycles, the rate at which
the next frame writes. With chirps back to back the next frame of the same lane arrives 1,024
cycles after the previous one. Lane 7's reads come 15 cycles after lane 0's in each beat (seven
slots and eight chain stages), which leaves about 1,024 - 909 - 15 cycles between lane 7's read of
a word and the write that needs it. A simulation of the eight banks and the drain in their RTL,
with every lane delivering back-to-back frames, gives 101 cycles.

While ``out_ready`` is low the drain issues only until its output storage is full (see Drain). At
full load with eight lanes the port register already holds a beat when a stall begins, so the drain
stops three cycles after the first cycle with ``out_ready`` low. It issues a beat in each cycle and
cannot win back a stalled cycle while chirps are back to back. The allowance is therefore a running
total. Every cycle with ``out_ready`` low while the drain has a beat to send delays the drain for
good, and these cycles, counted since the drain last caught up, must not exceed 101 for 256-point
frames and 581 for 128-point frames, because the bank holds two of those and the drain starts one
429 cycles after its first sample. The 128-point figure holds only once the drain has waited for a
128-point frame, and 128-point chirps that follow 256-point chirps without idle keep the 256-point
figure. Each cycle in which the banks receive no sample (a gap between chirps, a filler point, a
group that pops without emitting) gives back one cycle, up to the full allowance. After a drop the
drain skips the dropped frame and the full allowance is available again.

With seven lanes or fewer the drain has spare slots, because it asks a lane at most once in six
cycles and a lane delivers a beat every eight. It wins back the cycles of earlier stalls while chirps
run, which helps the running total but not a single stall. Beat 7 can be read only once point 240 is written
and must be read before the next frame writes the same words, so its slack does not grow with fewer
lanes. A single stall may therefore last 101 cycles (581 for 128-point frames) with any number of
lanes.

Drain
~~~~~

The drain takes the frame tags in order from a queue of eight. A frame's tag is started when the
banks see the frame's first sample. The slot generator issues one request a cycle, beat by beat,
with the lanes that take part (the sequence's lane mask without the lanes that dropped the frame)
in ascending order inside each beat, and beat j of every lane before beat j+1 of any lane. A lane
is asked at most once in six cycles. The request travels east along a chain of eight stages, the
addressed bank reads its two words and places them in its staging registers, and the beat joins
the data chain six cycles behind its request. Every beat of a frame leaves before any beat of the
next frame.

The generator and the chains move in a cycle when, three cycles earlier, ``out_ready`` was high or
the output had room. That decision passes three registers, the last one copied once for each chain
stage, where it drives the stage's clock gate. The output is the port register and a buffer of three
beats. It has room when the beats that it holds, plus one for each moving cycle already decided,
leave one of its four places free. A moving cycle delivers at most one beat to the output, and one
that ``out_ready`` decided comes with a beat taken or with the output empty, so the drain holds at
most four beats. With ``out_ready`` low the drain therefore goes on until the output is full, and
the first beat is offered without waiting for ``out_ready``.

The port register drives ``out_data``, ``out_tag`` and ``out_last`` and runs on the drain clock. It
loads through a multiplexer when ``out_ready`` is high or ``out_valid`` is low, because a clock-gate
enable must come from registers and this load follows ``out_ready`` in the same cycle. Apart from
that load only the buffer pointers, ``out_valid`` and the first stall register use ``out_ready`` in
the same cycle, the last through one OR gate with the room signal, which is decoded from registers.
The port register has no reset, and ``out_last`` is its last-beat bit ANDed with ``out_valid``, so
``out_last`` is 0 whenever no beat is offered.

A beat holds bins 2j and 2j+1 of one lane's frame with its tag (chirp number, profile, lane, first
bin, error, length). The beat and tag format is given in the interface document. A lane that sat
out a chirp delivers a flagged frame of the FFT of zeros, which is sat16(0 - template) at bins 0
to 7 and zero elsewhere.

Registers and the configuration crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers run on clk_cfg, which is clk_core divided by two on the block. Every register value
that the core uses passes through hand-over registers clocked by ``handover_clk``. That clock comes
from a clock gate on the ungated clk_core root whose enable (``cfg_phase``) is the divider's output
with the hand-over block of the ``rst_cfg_n`` sequence masked out, so the hand-over registers load
only on the clk_core edge in the middle of a clk_cfg period, where clk_cfg falls. The two request
registers of the memory accesses stay on the ungated root and take their clk_cfg input ANDed with
``cfg_phase``. Because clk_cfg arrives earlier than clk_core at these registers, their paths from
clk_cfg need one cycle of hold, which the constraints state as a hold multicycle. An immediate
assertion in a clocked block of ``top_regs`` checks at every ``handover_clk`` edge that
``cfg_phase`` and clk_cfg were both 1 before it (outside scan shift and outside the clk_cfg reset).
All hand-over registers load together, so the core never sees part of one AXI write. A write reaches
the core on the hand-over edge after the clk_cfg edge that performs it.

One-cycle events of the core cross as held flags. A pulse is collected on clk_core by a register on
``handover_clk``. A pulse in the cycle that ends on a clk_core edge where clk_cfg rises is caught
first in a register on ``cfg_edge_clk``, a gate on the clk_core root that passes exactly those
edges, and the hand-over register takes it with the pulses of its own cycle. Every pulse is
therefore held over exactly one clk_cfg edge, which takes it once. Each pulse sets its status bit
and counts once, 4 to 5 clk_core cycles after it. Two pulses of one event closer than two clk_core
cycles can count once. A pulse from a flip-flop in a gated region (bank overrun, window and
template acknowledge) is counted only in a cycle in which that region's gate-enable register is
set, so a pulse frozen by a closing gate counts once, when the gate opens again. Status crosses
from clk_core to clk_cfg only from registers that change on the hand-over edge or stay stable
while they are read.

Timing at the links and the stream
----------------------------------

The limits below follow from the pipeline between the sequencer and the banks. A command leaves
the sequencer's register at cycle G, reaches the lane's input registers at G + 5, its first
resampled sample enters the FFT at G + 19 and the other three in the next cycles. A sample leaves
the FFT 23 cycles after the sample 1,020 places behind it enters, and reaches the bank two cycles
later. At the start of a run the lane holds its level at the first pop (12 to 21 words), and the
last pop of a chirp comes about twice that many cycles after the chirp's last link word, and the
last emit of a unit-ratio frame two groups later.

An N-point frame reads floor((N - 1) x ratio / 16384) + 3 of its chirp's points. Each point that it
reads beyond M + 2 is a zero pop in a group of its own, so it delays the frame's last emit by 4
cycles. The idle, the pause and the delivery bounds below grow by 4 cycles for each such point of
the frame before them, and so does the start of a chirp that follows without a gap, since a chirp
starts only when the previous frame has at most two emits left.

Delivery after the last chirp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last frame's last sample enters the FFT 22 cycles after its emit group. The flush begins two
groups after that group. The sample 1,020 places behind the last one therefore enters 1,024 cycles
later, and the last sample reaches the bank 25 cycles after that, 1,071 cycles after the last
emit. The drain sends the last beat of a 256-point frame 930 cycles and of a 128-point frame 450
cycles after that frame's last sample reaches the bank. With ``out_ready`` high, the last beat of
a sequence therefore leaves at most 42 + 8 + 1,071 + 930 = 2,051 cycles after the sequence's last
link word for 256 points and 42 + 8 + 1,071 + 450 = 1,571 cycles for 128 points, plus 4 cycles for
each point that the last frame reads beyond M + 2.

A 256-point frame at unit ratio reads 258 points, so for M = 2 the bound is 2,051 + 4 x 254 =
3,067 cycles.

Pause after a sequence
~~~~~~~~~~~~~~~~~~~~~~

The drain step ends about 7 cycles after the last beat, the sequence passes idle and four wake
groups, and the clear follows about 31 cycles after the last beat. The lanes then discard their
FIFO contents for 64 cycles, and a marker of the next sequence must reach the block at least 96
cycles after the last beat. The minimum pause from the last link word of a sequence to the first
marker of the next is therefore the delivery time, with its 4 cycles for each point that the last
frame reads beyond M + 2, plus 96 cycles. After an odd number of 128-point
chirps the flush is 128 points longer and the tail then ends after the drain, which adds about 150
cycles. A marker that comes earlier is dropped and flagged with its chirp, and takes no table
entry.

Idle before a length change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The length-change idle begins with the previous frame's last emit and ends after 256 filler
points, 1,024 cycles later. A marker that reaches an active lane's FIFO head up to seven cycles
before the end is dropped, because the lane's head status reaches the sequencer through three
registers. The last emit comes at most 50 cycles after the last link word, plus 4 cycles for each
point that the frame reads beyond M + 2. The first marker of a chirp of the other length must
therefore arrive at least 50 + 1,024 - 6 = 1,068 cycles after the last link word of the chirp
before it, 512 cycles more for a 256-point chirp after an odd number of 128-point chirps, and 4
more for each point that the frame before it reads beyond M + 2.

Link clock tolerance
~~~~~~~~~~~~~~~~~~~~

The lanes pop at half the clk_core rate. A clk_if that is faster by a fraction e adds 2M x e words
to every FIFO in each chirp of M points that follows the previous one without a gap, and a slower
clk_if removes as many. A gap before a chirp makes its start a fresh start, which sets the level
again. On the fast side the FIFO depth leaves a margin of five words, as derived above. On the
slow side the lane keeps at least 12 words at the first pop and needs 6 (a pop and the ready level
of the next chirp). The words of a back-to-back run times e must therefore stay below four words,
which keeps a word of the margin for the phase between the two clocks.

Stall allowance
~~~~~~~~~~~~~~~

The longest stall of ``out_ready`` is not a limit for each stall but the running total derived
under bank slack.

Recovery and special cases
--------------------------

Marker hunt (R1)
~~~~~~~~~~~~~~~~

A FIFO whose head is not a marker cannot stop the sequencer. Outside a chirp every lane hunts for
the next marker by itself. After an overflow the write side drops up to the next marker and the
lane discards the marker of the damaged chirp. An overflow, an underflow, a marker inside a chirp
or a reset ends the lane's chirp with the error flag. A lane that is late sits out, and every lane
activated by a new lane mask discards its stale words at the clear of the sequence's wake step. A
profile whose M is smaller than the points that the front end sends leaves words at the end of
each chirp, which the hunt discards.

No-gap restart (R2)
~~~~~~~~~~~~~~~~~~~

A lane in a chirp reports the next chirp's marker and 4 words behind it as soon as they are in its
FIFO beyond the words that the running chirp still needs. Chirps back to back therefore start in
the group after the previous chirp's last pop, and the FIFO level stays at its level of the first
chirp.

Length change (R3)
~~~~~~~~~~~~~~~~~~

Stage 1 is a plain delay for 128-point frames, so the FFT latency does not depend on the length
and frames of both lengths follow each other without collision in the FFT. The banks' unit mapping
takes 128-point frames in pairs and 256-point frames alone and needs no idle at a length change
beyond the alignment of a 256-point frame. The sequencer nevertheless inserts the length-change
idle, and a chirp inside it is dropped whole and flagged.

Flush (R4 and the second-review flush case)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last frame of a sequence is pushed out by 256 filler points, 1,024 samples, whether it has 128
or 256 points. A flush of 4N samples would release only one bin of a 128-point frame. The lane and
bank gates close and a new lane mask takes effect only when the flush, the tail and the drain are
done.

Overrun (R8 and the stall allowance)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank that would overwrite an unread word drops the new frame whole, flags the lane's overrun and
never sends overwritten data. Because the stream has no spare bandwidth at full load, the stall
allowance is the running total of bank slack, not a limit for each stall.

Late marker (second-review case 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane that sits out for a late marker discards that marker and its words, because they reach the
head in the first half of the running chirp. It keeps the next chirp's marker, rejoins with that
chirp's data only, and any marker that a joined chirp finds in its middle ends that chirp with the
error flag. The front end's marker skew must therefore stay below half a chirp, which the skew
window of 16 cycles keeps far below in normal operation.

Events between clk_cfg and clk_core (R11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events cross as held flags and register writes through the hand-over edge. Each event is therefore
seen once and each write acts once.

Accesses to gated regions (R12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pending access opens the window or leakage gate. Active lanes and banks stay open from the wake
step to the end of the drain step, so their status and results never freeze inside a sequence. A
pulse from a gated region is qualified by the region's gate-enable register, as described under
the configuration crossing, so it counts once.

rst_cfg_n alone (second-review case 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assertion of ``rst_cfg_n`` is synchronized to clk_core like its release. The clk_cfg registers
then clear on clk_cfg edges, hand-over loads pause while they clear, the core takes the cleared
configuration in one load, and the divider stops only while its output is low. The steps are
listed under resets.

Clocks and gating
-----------------

Clocks
~~~~~~

===========  ===============================  ========  ===================================
Clock        Source                           Period    Logic
===========  ===============================  ========  ===================================
clk_core     PLL, pin at the keep-out         1.0 ns    lanes, sequencer, top datapath
clk_cfg      clk_core / 2, on the block       2.0 ns    AXI4-Lite slave and registers
clk_cfg_out  clk_cfg on its own output port   2.0 ns    the chip's AXI4-Lite master
clk_if       link receivers, asynchronous     2.0 ns    FIFO write sides
clk_scan     test pin                         10 ns     every flip-flop in scan shift
===========  ===============================  ========  ===================================

clk_cfg comes from a divider flip-flop on the ungated clk_core root. Its phase flags
(``cfg_phase`` for the hand-over edge and the enable of ``cfg_edge_clk``) are taken from the
divider itself. In shift mode clock muxes put clk_scan on the clk_core root, after the divider and
on the clk_if root.

Clock gates
~~~~~~~~~~~

Every clock gate is an integrated clock gate (``ICGx2``) behind the ``cell_clock_gate`` wrapper
with its test enable on ``test_mode``, so every gate is open in scan shift. The clk_core tree is
gated at two levels. A regional gate for each lane and each top region stops the whole region, and
local gates below a regional gate stop the wide registers that load together. The kit has neither
an enable flip-flop nor a multiplexer cell, so a local gate replaces a hold multiplexer on every bit
behind it. A clock below a local gate passes two gates in series.

Regional gates
^^^^^^^^^^^^^^

The enable of each regional gate comes straight from an enable register beside the gate, clocked
by the ungated root and reset to 1. The sequencer computes the next state of each enable register
in a register of its own. An enable therefore acts two cycles after the sequencer's state changes
and reaches the gate through no decode gate.

==============  ======================  ===========================================================
Gate            Clock of                Enable (next state, computed in the sequencer)
==============  ======================  ===========================================================
lane k (8)      lane k's clk_core pin   1 before the resets are released, the lane's mask bit from
                                        wake to the end of drain, 0 in idle
bank k (8)      bank k                  as lane k
window          window table, commands  1 before release, outside idle, or while a window access
                                        is pending
leakage         template tables         1 before release, outside idle, or while a template access
                                        is pending
drain           drain and tag queue     1 before release or outside idle
==============  ======================  ===========================================================

The sequencer, the enable registers, the divider, the registers of the ``rst_cfg_n`` sequence, the
reset synchronizers and the two request registers of ``top_regs`` run on the ungated root. Four
more gates sit directly on the root:

==================  ======================================  ========================================
Gate                Registers                               Enable
==================  ======================================  ========================================
hand-over           hand-over registers and event           ``cfg_phase``, from the divider (the
                    collection of ``top_regs``              clk_core edges where clk_cfg falls)
cfg edge            early event registers                   a register set before the clk_core
                                                            edges where clk_cfg rises
window data         read data of window accesses            the window acknowledge while the
                                                            window gate's enable register is set
template data       read data of template accesses          the template acknowledge, likewise
==================  ======================================  ========================================

Local gates
^^^^^^^^^^^

==================  =====  ========  =========================================  ====================
Unit                Gates  Clock     Registers behind the gates                 Enable
==================  =====  ========  =========================================  ====================
``top_bank`` (x8)   6      bank k    four word-assembly slots of 32 bits, two   registers on the
                                     staging halves of 128 bits                 bank clock
``top_drain``       11     drain     eight request and data chain stages,       registers on the
                                     three output buffer entries                drain clock
``lane_fft`` (x8)   4      lane k    delay lines of stages 5 to 8               the stage's sample
                                                                                strobe
``top_regs``        208    clk_cfg   bytes of the profiles, the sequence        a write to the byte,
                                     table, ``WIN_DATA`` and ``LK_DATA``        a completed read
                                                                                (``WIN_DATA``,
                                                                                ``LK_DATA``) or the
                                                                                clk_cfg reset
``lane_link_fifo``  32     clk_if    one FIFO entry each                        the write of that
(x8)                                                                            entry
==================  =====  ========  =========================================  ====================

The top therefore holds 291 gates (19 regional, 4 on the root, 60 below regional gates and 208 on
clk_cfg) and each lane 36. Control registers with a reset stay on the clock of their region.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The clk_core trunk starts at the pin on the keep-out's north side, runs north to the channel
between the top strip and the lane row and splits as a balanced H-tree of three levels to the
eight lane pins at the lanes' south-edge centres. The lane's regional gate sits at the leaf in
front of its pin.

=================================  ==========  =================================================
Share                              Limit       Reason
=================================  ==========  =================================================
clk_core, clk_if insertion         595 ps      ceiling at SS
clk_cfg insertion                  420 ps      ceiling at SS, from the clk_core pin
trunk to a lane pin                320 ps      including the regional gate
lane tree                          260 ps      320 + 260 = 580 ps, 15 ps under the ceiling
lane-pin spread                    25 ps
skew inside a lane                 65 ps       the lane limit of 80 ps is tightened
top flip-flops to lane flip-flops  10 ps       25 + 65 + 10 = 100 ps, the block limit
=================================  ==========  =================================================

Because the enable registers sit beside their gates on balanced leaves, they keep within the block
skew and the sequencer reaches them over a full-cycle path. At SS the enable reaches a gate about
810 ps after the edge against about 1,150 ps required by the gate's early clock.

Resets
------

Every reset is active low. ``rst_core_n`` and ``rst_if_n`` assert asynchronously and release
synchronously through a two-flop reset synchronizer in each domain, and ``rst_cfg_n`` is
synchronized to clk_core in both directions (below). Every other flip-flop uses the synchronized
reset synchronously, because the kit's scan flip-flops have no asynchronous reset. Datapath
registers have no reset, only control state. In shift mode every synchronizer output is held
inactive.

rst_core_n
~~~~~~~~~~

``rst_core_n`` alone resets the sequencer (which then starts at entry 0), the window, leakage, bank
and drain control, the gate enable registers (all gates open), every lane's clk_core side and every
lane's FIFO write side. The lane's clk_if reset synchronizer takes ``rst_if_n`` and ``rst_core_n``
together, so both FIFO pointers always restart together. The output stream offers no beat
(``out_valid`` low), the link FIFOs take no word, the frames in flight are lost and the
configuration is kept. A window or template access that is pending stays pending and is served after
the reset.

The lanes synchronize ``rst_core_n`` themselves behind their gates. A gate that was closed opens
on the first clk_core edge of the reset, and the gated logic clears on the second. The FIFO write
side clears on the next clk_if edge and after the release waits for the read pointer at zero and
the next marker.

rst_if_n
~~~~~~~~

``rst_if_n`` alone resets every lane's FIFO write side. The read side sees the link reset through
a synchronizer and keeps it four cycles past its end, empties the FIFO and ends a running chirp
with the error flag, while the lane's pops shift zeros. The top holds every gate open until both
``rst_core_n`` and ``rst_if_n`` are released. No word is written while the write side is in reset,
and after the release the write side takes words only from the next marker.

rst_cfg_n
~~~~~~~~~

``rst_cfg_n`` alone resets the clk_cfg logic (AXI4-Lite slave and every register) and the divider.
A memory access that has already reached clk_core runs to its acknowledge, because a request is
withdrawn only when ``rst_cfg_n`` and ``rst_core_n`` are both applied. The core keeps running on
its last configuration until the cleared one arrives (``CTRL.run`` 0, ``LANE_MASK`` 0xFF, tables
0). The running chirp finishes and the sequence ends. The assertion is synchronized to clk_core
by two flip-flops and then runs through a chain of eight registers. The steps are counted in
clk_core edges, edge 1 being the first edge after the assertion:

======  ==========================================================================================
Edge    Step
======  ==========================================================================================
3       hand-over loads blocked (a load on edge 3 still takes the old values)
4       request withdrawal armed for the clk_core logic (it acts only with ``rst_core_n``)
4 or 5  clk_cfg reset low (it changes only on edges where clk_cfg falls), the clk_cfg registers
        clear on the following clk_cfg rising edges
8       hand-over unblocked while the reset holds, the core takes the cleared configuration in one
        load (edge 9 or 10)
11      divider held low after a full high phase, so ``clk_cfg_out`` carries no runt pulse (on edge
        11, or on edge 12 when it rises on edge 11)
======  ==========================================================================================

After a release, counted the same way from the first edge after it, clk_cfg rises again on edge 4,
the clk_cfg reset is released on edge 11 and the AXI4-Lite ready signals rise on edge 12.

The divider is never stopped while ``rst_core_n`` is applied, and it is held low on the fourth
clk_core edge after the release of ``rst_core_n``. That lengthens a low phase of clk_cfg by a cycle only
when clk_cfg would rise on that edge. The sequence's synchronizer, chain and stop register have no reset of their own, so at
power-up they can start as if the divider had already stopped, before any clk_cfg register had a
clearing edge. Every reset is applied at power-up, so clk_cfg then runs through the reset and the
clk_cfg registers clear on its edges whatever the start state. With every reset released together
the AXI4-Lite ready signals rise no earlier than edge 12 after the release. In a four-state
simulation the divider is unknown until that held edge, since it has no reset.

The clk_cfg reset is held in eight copies of one register on the ungated root, which change on the
same edges. Each copy resets one group of at most 140 clk_cfg register bits: the AXI4-Lite slave
with the control, interrupt, event and access command registers, the chirp count and lane levels,
each half of the profile table, each half of the sequence table, ``WIN_DATA`` and ``LK_DATA``.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until every step above has happened, so that at its release every clock it stops
has stopped, every register it clears holds its reset value and every handshake it clears is idle.

============  ==============================  ==================================================
Reset         Minimum                         Reason
============  ==============================  ==================================================
rst_cfg_n     12 ns (12 clk_core cycles)      every step of the sequence above up to the divider
                                              stop on edge 11, or on edge 12 when it rises on
                                              edge 11
rst_core_n    4 ns (4 clk_core, 2 clk_if      two clk_core edges for a closed region (its enable
              cycles)                         register opens the gate on the first, the logic
                                              behind it clears on the second) and a clk_if edge
                                              for the FIFO write side
rst_if_n      8 ns (4 clk_if cycles)          the read side takes up to four clk_core cycles to
                                              see the link reset and clear its pointer, and the
                                              cleared pointer needs two clk_if edges to reach the
                                              write side before the write side arms again on the
                                              third clk_if edge after the release
============  ==============================  ==================================================

With a shorter ``rst_if_n`` the link takes words again later than the interface states.

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite ready signals are
low from the first clk_cfg rising edge after the clk_cfg reset falls until the first clk_cfg edge
after it is released, ``out_valid`` is low from the second clk_core edge of ``rst_core_n``, and the
FIFO write sides take no word during ``rst_core_n`` or ``rst_if_n``.

Floorplan
---------

Size
~~~~

The planned size is the measured one at W = 12. The first plan's estimates (27,000 cells a lane,
15,000 for the top's own logic, 231,000 for the block) were set before the RTL existed and are
replaced by these figures.

=========================  ===============================  ==========================================
Level                      Synthesized                      As placed
=========================  ===============================  ==========================================
lane, one copy             42,691 cells, 6,943 flip-flops   44,009 cells, 50.7% of its rows
top's own logic            43,748 cells, 13,828 flip-flops  57,483 cells
block (eight lanes, top)   385,276 cells                    409,555 cells
=========================  ===============================  ==========================================

The lane is 58% above the first estimate and the top about 2.9 times. The kit has no enable
flip-flop and no multiplexer cell, so every held bit of the wide bank, drain and register datapaths
costs one or two gates beside its flip-flop unless a local clock gate holds it, and the top keeps
the configuration twice (the clk_cfg registers and the hand-over registers). The top's placed count
adds the scan-enable and test-mode trees and the setup repair of placement to its synthesis. The
design is neither padded nor cut to reach a figure.

Outline
~~~~~~~

The outline is a 2:1 rectangle. The lanes stand in one row along the north edge with channels of
at most 12 um, above a strip that holds the 84 um tall memories and the trunk channel. The 30 x 30
um keep-out for the chip's PLL is centred on the south edge.

The lane's outline follows from its placed cell area at the 54% utilization target and is derived
from the lane's synthesis at W = 12:

======================================================  ==========================================
Item                                                    Value
======================================================  ==========================================
synthesized cell area                                   5,396 um2
growth to placement (scan flip-flops, taps, port and    x 1.09
repair buffers)
placed cell area                                        5,875 um2
rows at 53% (one point kept for tree and hold buffers)  11,096 um2
macro column with its 1.08 um halos                     1,765 um2
core needed                                             12,861 um2
core chosen                                             66.960 x 193.05 um, 12,927 um2 (rows
                                                        11,162 um2, placed utilization 52.6%)
lane outline                                            67.824 x 194.13 um (core inset 0.432 um in
                                                        x and 0.54 um in y)
======================================================  ==========================================

That outline routed at 57.3% of its rows, since the tree and 3,862 hold buffers added about
five points. With the lane's clock tree driven from its pin and hold repaired with delay cells
at a 5 ps margin, the routed lane carries 1,743 hold cells, but the cells before the tree already
fill 52.7% of the 194.13 um rows. The lane is therefore 6.48 um taller, 67.824 x 200.61 um
(13,606 um2 against the 13,860 um2 goal), and routes at 53.0% of its rows (runs/lane_closure.rst).

The lane width is a multiple of 0.432 um (eight sites, nine M5 tracks) and the height a multiple
of the 0.27 um row, so a lane copy sits on the top's rows and tracks. The lane is tall enough that
the 2:1 die leaves about 113 um below the lane row for the trunk channel and the strip. The top
derives its outline from the lane abstract:

* lane pitch = lane width + 12 um, snapped down to 0.432 um,
* die width = row of eight lanes plus one channel on each side, snapped up to 1.08 um,
* die height = die width / 2, or the column (8.64 um north strip, lane height, 1.08 um margin, 84
  um memory and 21.6 um trunk channel) if that is taller, and then width = 2 x height,
* lane row centred in x (snapped down to 0.432 um), its lower edge at die height - 8.64 um - lane
  height (snapped down to 2.16 um).

With the lane above, the column needs 309.45 um, so the width sets the die:

======================  ===================================================
Item                    Value
======================  ===================================================
lane pitch              79.488 um
channel                 11.664 um
die                     648.0 x 324.0 um, core inset by 1.08 um
lane row                origin (11.664, 120.96) um, 624.24 um long
north strip             8.91 um, above the lane row
top strip               119.88 um, from the core edge to the lane row
keep-out                x 309 to 339 um, y 0 to 30 um
``clk_core`` pin        M5, x 324.000 to 324.024 um, y 30.0 to 30.5 um
======================  ===================================================

These figures come from the placed lane. The lane flow holds the placed utilization to 54 +/- 2%
of the rows, so an RTL change that moves the lane's area shows there first, and the top flow
derives its outline again from the lane abstract on every run. The clock tree and hold repair add
about 4 points, so the routed lane stands at 56.7% of its rows.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit aaf55e3, the last change being the link FIFO's overflow toggle. The
outline (lane 67.824 x 200.61 um, die 648.0 x 324.0 um, channels 11.664 um) is the one that the
54% utilization target gives for this RTL. The changes after the freeze, each with its reason, are
the packed register arrays of the banks and the drain (the rtl check), the drain's port register
loaded through a multiplexer (design review R6), the configuration reset from eight copies (setup
into the register groups) and the divider's copy on the balanced clock (the hand-over gate's
enable decode). A later change to the RTL needs a reason from a
sign-off report, a review finding or a failing test, and is recorded in runs/.

Placement
~~~~~~~~~

* The north strip holds the link input buffers and the clk_if tree, with the lane row below it. Lane
  k's link pins sit above lane k, in bit order.
* In a lane, data flows north to south. The four macros stand in one column along the east edge in
  stage order from north to south, pins facing west to the logic. Link pins are on the north edge
  with clk_if in their middle, ``clk_core`` at the south-edge centre with the inputs west of it
  and the outputs east.
* The trunk channel between the lane row and the strip carries the clk_core H-tree, the command
  bundle and the lane result buses.
* The strip holds each bank below its lane (banks 0 to 3 pins west, 4 to 7 pins east), leakage
  memory 0 between banks 1 and 2 and memory 1 between banks 5 and 6, the window memory east of the
  keep-out, registers and AXI4-Lite at the west end, the drain chain along the strip to the output
  buffer at the east end.
* The ``clk_core`` pin lies inside the outline with its south end on the keep-out's north edge, on
  M5 so that the PLL output reaches it by abutment from inside the keep-out. The south edge has
  test and reset pins west of the keep-out and scan pins east of it, and nothing of the block is
  on M1 to M7 over the keep-out.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The lane routes signals and supply on M1 to M6 and has its supply pins on M6 straps (5.4 um
pitch). The top routes to M7 and has its supply pins on M7 straps (10.8 um pitch), where the
chip's grid joins it. The lanes' M6 straps join the top's M7 straps, and the macros' M4 supply
bars join M5 straps.

Static IR drop is limited to 2% per rail for the block. Because the drops of the two levels add,
the lane takes 1.0% and the top 1.0%. The drop is computed with each 256x128 memory at 3 mW, each
256x64 at 2 mW and each other memory at 1.5 mW, which makes 6.5 mW of macros in a lane and 33 mW
in the top. The memories have single typical views, so every IR and timing figure through a memory
is an estimate.

Scan
----

Every flip-flop except the clk_cfg divider and the flip-flops of the asynchronous reset
synchronizers is a scan flip-flop. In shift mode (``test_mode`` and ``scan_en`` high) they are
clocked by clk_scan through the root muxes and through every clock gate, which ``test_mode`` holds
open. A lane has four chains: chains 0 to 2 on its clk_core flip-flops
and chain 3 on its clk_if flip-flops, because clk_scan reaches the two roots at different times.
At the top, chain k < 8 runs through lane k's chains 0, 1 and 2, a lock-up latch on lane k's clock
and its chain 3. Chain 8 holds the top's own flip-flops. The flow stitches the chains, and
``scan_out`` is tied to zero in the RTL.
