Dalaman-RFFT interface
======================

This document gives every port of ``rfft_top`` and ``rfft_lane`` and every register, with the
outcome wherever two requests meet on one address or resource. The algorithms behind the ports are
defined in the specification.

Top-level ports
---------------

=================  ===  =====  ===========  ======================================================
Port               Dir  Width  Clock        Meaning
=================  ===  =====  ===========  ======================================================
``clk_core``       in   1      (clock)      1.0 GHz from the PLL, pin at the keep-out's north side
``clk_if``         in   1      (clock)      500 MHz from the link receivers, asynchronous
``clk_scan``       in   1      (clock)      100 MHz, scan shift only
``rst_core_n``     in   1      async        core reset, active low
``rst_cfg_n``      in   1      async        configuration reset, active low
``rst_if_n``       in   1      async        link reset, active low
``test_mode``      in   1      static       1 in scan shift mode
``scan_en``        in   1      clk_scan     scan shift enable
``scan_in``        in   9      clk_scan     chain k < 8 through lane k, chain 8 the top's flops
``scan_out``       out  9      clk_scan     chain outputs, 0 in the RTL
``link_data``      in   384    clk_if       lane k at ``[48k+47:48k]``, two samples a word
``link_valid``     in   8      clk_if       bit k, lane k's word is valid
``link_marker``    in   8      clk_if       bit k, with valid, first word of a chirp
``out_data``       out  256    clk_core     one beat, two bins by four channels of one lane
``out_tag``        out  24     clk_core     tag of the beat
``out_last``       out  1      clk_core     last beat of the lane's frame, 0 without ``out_valid``
``out_valid``      out  1      clk_core     a beat is offered
``out_ready``      in   1      clk_core     the radar-cube memory takes the beat
``clk_cfg_out``    out  1      (clock)      clk_cfg, the clock of every ``axil_*`` port and ``irq``
``axil_awaddr``    in   16     clk_cfg_out  write address, byte address
``axil_awprot``    in   3      clk_cfg_out  accepted and ignored
``axil_awvalid``   in   1      clk_cfg_out
``axil_awready``   out  1      clk_cfg_out
``axil_wdata``     in   32     clk_cfg_out
``axil_wstrb``     in   4      clk_cfg_out  byte strobes
``axil_wvalid``    in   1      clk_cfg_out
``axil_wready``    out  1      clk_cfg_out
``axil_bresp``     out  2      clk_cfg_out  always OKAY
``axil_bvalid``    out  1      clk_cfg_out
``axil_bready``    in   1      clk_cfg_out
``axil_araddr``    in   16     clk_cfg_out  read address, byte address
``axil_arprot``    in   3      clk_cfg_out  accepted and ignored
``axil_arvalid``   in   1      clk_cfg_out
``axil_arready``   out  1      clk_cfg_out
``axil_rdata``     out  32     clk_cfg_out
``axil_rresp``     out  2      clk_cfg_out  always OKAY
``axil_rvalid``    out  1      clk_cfg_out
``axil_rready``    in   1      clk_cfg_out
``irq``            out  1      clk_cfg_out  level, active high
=================  ===  =====  ===========  ======================================================

Lane ports
----------

All ``ctl_*`` inputs are registered at the lane boundary, and all ``sts_*`` and ``res_*`` outputs
come straight from flip-flops. The lane takes commands whose ``ctl_grp`` is sampled on the fourth
clk_core edge after ``rst_core_n`` rises or later. A port with an entry under "With" matters only in a cycle in which
that strobe is high.

===================  ===  =====  ========  =====  ==================================================
Port                 Dir  Width  Clock     With   Meaning
===================  ===  =====  ========  =====  ==================================================
``clk_core``         in   1      (clock)          the lane's gated clock from the top
``clk_if``           in   1      (clock)          link clock
``rst_core_n``       in   1      async            raw core reset, synchronized inside
``rst_if_n``         in   1      async            raw link reset, synchronized inside on clk_if
``test_mode``        in   1      static           1 in scan shift mode
``scan_en``          in   1      clk_scan         scan shift enable
``scan_in``          in   4      clk_scan         chains 0 to 2 on clk_core flops, 3 on clk_if flops
``scan_out``         out  4      clk_scan         chain outputs, 0 in the RTL
``link_data``        in   48     clk_if    valid  two samples, A in ``[23:0]``, B in ``[47:24]``
``link_valid``       in   1      clk_if           word valid
``link_marker``      in   1      clk_if    valid  first word of a chirp
``ctl_grp``          in   1      clk_core         group strobe, one cycle in four at most
``ctl_start``        in   1      clk_core  grp    a chirp starts (with pop), or a clear or drop
``ctl_join``         in   1      clk_core  start  this lane takes part in the chirp
``ctl_npts``         in   10     clk_core         M of the next chirp (2 to 1023), or the points
                                                  to discard with a clear or drop
``ctl_pop``          in   1      clk_core  grp    shift one point into the taps
``ctl_pop_zero``     in   1      clk_core  pop    shift zeros and read nothing
``ctl_pop_par``      in   1      clk_core  pop    parity of the popped point
``ctl_emit``         in   1      clk_core  grp    one output point, a sample a cycle for four cycles
``ctl_emit_par``     in   1      clk_core  emit   parity of the emitted point
``ctl_fill``         in   1      clk_core  emit   filler point, zero data, not real
``ctl_first``        in   1      clk_core  emit   first point of a frame
``ctl_len256``       in   1      clk_core  emit   the frame has 256 points
``ctl_scale``        in   8      clk_core  emit   bit s-1 makes stage s shift right by one
``ctl_mu``           in   10     clk_core  emit   fractional interval, mu/1024
``ctl_coef``         in   16     clk_core  emit   window coefficient, value/65536
``sts_ready``        out  1      clk_core         ready for a chirp starting now (with
                                                  ``sts_head_marker``), or a marker discarded
                                                  while dropping (alone)
``sts_head_marker``  out  1      clk_core         the next chirp's marker is in place
``sts_overflow``     out  1      clk_core         one-cycle pulse per overflow
``sts_underflow``    out  1      clk_core         one-cycle pulse, a pop found fewer than two words
``sts_level``        out  6      clk_core         FIFO level in words as the read side sees it
``res_data``         out  32     clk_core  valid  ``[15:0]`` I, ``[31:16]`` Q, sign-extended from W
``res_valid``        out  1      clk_core         a sample of a real frame
``res_first``        out  1      clk_core  valid  first sample of a frame
``res_len256``       out  1      clk_core  valid  the frame has 256 points
``res_err``          out  1      clk_core  valid  the frame's chirp had an error
===================  ===  =====  ========  =====  ==================================================

A link word holds ``[11:0]`` I and ``[23:12]`` Q of sample A and ``[35:24]`` I and ``[47:36]`` Q
of sample B, with A the earlier sample.

Port timing budgets
-------------------

The link and output budgets count from the mean clock arrival at the block's own port registers at
each corner, because the chip's link receivers and radar-cube memory sit on the same balanced
trees. The AXI4-Lite budgets count from the ``clk_cfg_out`` pin. Minimum delays are hold budgets.
At the top, the link's port registers are inside the lanes, so the sign-off constraints time each
lane's link ports from that lane's ``clk_if`` pin and add the lane's own clk_if tree (at most 176 ps
at SS) to the late budget. Both sides of that are at least as strict as the budget itself.

The top level in functional mode:

===============================  ===========  =========  =========  ==============================
Ports                            Reference    Max        Min        Edge
===============================  ===========  =========  =========  ==============================
``link_*``                       clk_if       1.0 ns in  0 in       north, above each lane
``out_data``, ``out_tag``,       clk_core     450 ps     0          east
``out_last``, ``out_valid``                   out        out
``out_ready``                    clk_core     500 ps in  0 in       east
``axil_*`` inputs                pin of       0.8 ns in  0 in       west
                                 clk_cfg_out
``axil_*`` outputs, ``irq``      pin of       0.8 ns     0 out      west
                                 clk_cfg_out  out
``rst_*``                        none         1.0 ns     none       south, west of the keep-out
===============================  ===========  =========  =========  ==============================

In shift mode, the top's ``scan_in`` and ``scan_out`` have 2.0 ns in and out against the mean
clk_scan arrival, and every functional port has the same budget so that no endpoint is left
unconstrained.

The lane in functional mode:

=======================================  =========  ==========  ========
Ports                                    Reference  Max         Min
=======================================  =========  ==========  ========
``ctl_*``, ``scan_in[2:0]``              clk_core   450 ps in   20 ps in
``sts_*``, ``res_*``, ``scan_out[2:0]``  clk_core   450 ps out  0 out
``link_*``, ``scan_in[3]``               clk_if     1.15 ns in  0 in
``scan_out[3]``                          clk_if     1.0 ns out  0 out
``rst_core_n``, ``rst_if_n``             none       1.0 ns      none
=======================================  =========  ==========  ========

The lane's link budget is the top's 1.0 ns plus 150 ps for the north strip's buffers and wires.
The top launches ``ctl_*`` from its broadcast registers in the channel below the lane and captures
``sts_*`` and ``res_*`` in registers below the lane. In shift mode, every lane port has 2.0 ns in
and out against the mean clk_scan arrival, and clk_scan reaches the clk_if root up to 250 ps
before or after the clk_core root.

Link protocol
-------------

A lane takes a word on every clk_if edge with ``link_valid`` high. The word with ``link_marker``
is the first word of a chirp. A chirp of M points sends 2M words, point n in words 2n (channels 0
and 1) and 2n+1 (channels 2 and 3), with sample A the lower channel. Words beyond the M points of
the chirp's profile are discarded, and a word that arrives at a full FIFO starts an overflow,
after which words are dropped up to the next marker. The link has no back pressure. After
``rst_if_n`` or ``rst_core_n`` rises, a lane takes no word on the first three clk_if edges and
then takes words only from the next marker on. The timing that the front end must keep is given in
the integration notes.

Output stream
-------------

A beat is taken at a clk_core edge at which ``out_valid`` and ``out_ready`` are both high. The
block holds ``out_data``, ``out_tag`` and ``out_last`` stable while ``out_valid`` is high and
``out_ready`` is low. ``out_valid`` does not wait for ``out_ready``. ``out_last`` is 0 in every
cycle in which ``out_valid`` is 0, from reset on, and ``out_data`` and ``out_tag`` are undefined in
those cycles.

A beat holds bins 2j and 2j+1 of one lane's frame, four channels each::

    out_data[32*(4*b + ch) +: 32] = {Q[15:0], I[15:0]} of bin 2j+b, channel ch

==========  =====  ============================================================================
Field       Bits   Meaning
==========  =====  ============================================================================
chirp       7:0    position of the chirp in its sequence, 0 to 63, dropped chirps counted
profile     10:8   profile of the chirp
lane        13:11  lane of the beat
first bin   21:14  2j, always even
error       22     the frame's error flag as known when the beat was read from its bank
length      23     1 for 256 points, 0 for 128
==========  =====  ============================================================================

``out_last`` marks beat N/2 - 1 of a lane's frame. The beats of one chirp are interleaved beat by
beat over the lanes that deliver it, in ascending lane order inside each beat, and every beat of a
chirp leaves before any beat of the next chirp. A lane that sat out a chirp delivers a frame with
the error bit set. A frame that a bank dropped is absent from the stream. No beat of it is sent and
no other beat marks it, so the lane's chirp numbers skip it. Only the lane's overrun bit in
``LANE_EVENTS[31:24]`` (and ``IRQ_STATUS[4]``) records the drop, and the lane's frame before it is
still sent complete.

The error bit is set on a beat when the lane sat out the chirp, joined without a marker at its
FIFO head, found a marker in the middle of the chirp, underflowed, overflowed or saw a link reset
during the chirp, or when the frame was cut short in the bank. An error found in a chirp's last
points can set the bit from a later beat of the frame on. An error that comes after the frame's
last emit, when M exceeds the points that the frame reads, leaves the frame's error bit clear, and
only its event is raised.

AXI4-Lite
---------

The slave takes one write and one read at a time. ``axil_awready``, ``axil_wready`` and
``axil_arready`` are low while the clk_cfg logic is in reset (the specification's ``rst_cfg_n``
sequence gives the clk_core edges), and low while a transfer is held. A write is performed in the
cycle after both its address and its data are accepted and its previous response has been taken,
and ``axil_bvalid`` rises with it. A read is performed in the cycle after its address is accepted,
and ``axil_rvalid`` rises with it. Address bits ``[1:0]`` are ignored, byte strobes apply per byte
to RW and W1C registers and a command write acts only with ``wstrb[0]`` set, and every response is OKAY, unmapped addresses included. Unmapped
addresses read 0 and ignore writes.

Register map
------------

Registers are 32 bits wide at byte addresses, unused bits read 0.

==============  ================  ======  ==========  ===================================================
Address         Name              Access  Reset       Fields
==============  ================  ======  ==========  ===================================================
0x0000          ID                RO      0x52464654
0x0004          CTRL              RW      0           [0] run
0x0008          LANE_MASK         RW      0xFF        [7:0] active lanes
0x000C          STATUS            RO      0           [0] busy, [1] window access pending,
                                                      [2] template access pending
0x0010          IRQ_STATUS        W1C     0           [0] sequence done, [1] a lane missed a chirp,
                                                      [2] overflow, [3] underflow, [4] bank overrun,
                                                      [5] chirp dropped in a required idle
0x0014          IRQ_ENABLE        RW      0           bits as IRQ_STATUS
0x0018          CHIRP_COUNT       RO      0           chirps started, not counting chirps dropped in
                                                      the length-change idle, 32 bits, wrapping
0x0020 + 4k     LANE_LEVEL[k]     RO      0           [5:0] FIFO level at the last chirp start,
                                                      [13:8] largest level at a start since the last
                                                      read of this register (0 if no chirp started
                                                      since that read)
0x0040          LANE_EVENTS       W1C     0           [7:0] missed, [15:8] overflow,
                                                      [23:16] underflow, [31:24] overrun, bit k lane k
0x0100 + 8p     PROF_A[p]         RW      0           [0] 256 points, [15:8] scaling mask,
                                                      [25:16] input points M
0x0104 + 8p     PROF_B[p]         RW      0           [15:0] ratio, Q2.14
0x0200 + 4i     SEQ[i], i < 64    RW      0           [2:0] profile, [8] last chirp of a sequence
0x0400          WIN_ADDR          RW      0           [7:0] window word
0x0404          WIN_CMD           WO      (reads 0)   [1:0] 1 write WIN_DATA to the word, 2 read the
                                                      word into WIN_DATA
0x0410 + 4j     WIN_DATA[j]       RW      0           bits ``[32j+31:32j]`` of the 128-bit word
0x0500          LK_ADDR           RW      0           [7:0] template word, [8] memory
0x0504          LK_CMD            WO      (reads 0)   as WIN_CMD, for the template memories
0x0510 + 4j     LK_DATA[j]        RW      0           as WIN_DATA
==============  ================  ======  ==========  ===================================================

Every register resets with ``rst_cfg_n``. ``rst_core_n`` and ``rst_if_n`` leave the registers as
they are.

Control and status
~~~~~~~~~~~~~~~~~~

``CTRL.run`` set with a lane mask other than zero starts a sequence, and sequences follow each
other while it stays set, each beginning at the table entry after the last chirp of the one
before. Between two sequences the sequencer passes through idle for one group, which ``STATUS[0]``
need not show. Clearing ``CTRL.run`` ends the sequence after the running chirp, and the next
sequence begins at entry 0. ``LANE_MASK`` is taken only when a sequence wakes. ``STATUS[0]`` is 1
from the wake of a sequence to the end of its drain step and follows the core 1 to 3 clk_core
cycles late. A read performed five or more clk_cfg cycles after the write that sets ``CTRL.run``,
with a lane mask other than zero, returns ``STATUS[0]`` = 1.

Profiles and sequence table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PROF_A[p]`` and ``PROF_B[p]`` define profile p: length (bit 0 set for 256 points), scaling mask
(bit s-1 for stage s, bit 0 ignored for 128 points), input points M from 2 to 1023 and the ratio
from 16,384 (1.0) to 65,535. ``SEQ[i]`` selects the profile of table entry i and marks the last
chirp of a sequence. A sequence of more than 64 chirps ends after the 64th.

Memory access
~~~~~~~~~~~~~

A write of 1 to ``WIN_CMD`` writes the four ``WIN_DATA`` registers to window word ``WIN_ADDR``,
and a write of 2 reads that word into ``WIN_DATA``. Values 0 and 3 are ignored. ``STATUS[1]`` is
set by the command and clears when the access is done, and after a read ``WIN_DATA`` holds the
word from the cycle in which ``STATUS[1]`` clears. The access opens the window gate while it is
pending. With no sequence running, ``STATUS[1]`` clears 10 clk_core cycles after the clk_cfg edge
that performs the command's write, and a running sequence can delay the access by up to four
cycles. The template memories work the same way through ``LK_ADDR``, ``LK_CMD``, ``LK_DATA`` and
``STATUS[2]``, with ``LK_ADDR[8]`` selecting memory 0 (lanes 0 to 3) or 1 (lanes 4 to 7). Word
layouts are given in the specification.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

Every event sets its ``IRQ_STATUS`` bit, its ``LANE_EVENTS`` bit and, for a chirp start,
``CHIRP_COUNT`` once, 4 to 5 clk_core cycles after the event. ``irq`` is the OR of ``IRQ_STATUS``
and ``IRQ_ENABLE``, registered, one clk_cfg cycle after the status bit.

=================  =================================================================================
Event              Raised when
=================  =================================================================================
sequence done      the drain step of a sequence ends
missed             an active lane sits out a chirp because it was not ready in time
overflow           a lane of the running sequence drops link words at a full FIFO
underflow          a lane's pop in a joined chirp finds fewer than two words
overrun            a bank drops a frame
dropped            a chirp arrives inside the length-change idle, or an active lane discards a marker
                   during the clear of a new sequence (a chirp whose words fill a FIFO before that
                   clear raises overflow instead)
=================  =================================================================================

Overflow and underflow are reported only from the clear of a sequence's wake step to the end of
its drain step, and only for the lanes of that sequence. ``LANE_LEVEL[k]`` takes the level of lane
k at each chirp start, 4 to 6 clk_core cycles after it.

Where requests meet
-------------------

==========================================  ====================================================
Requests                                    Outcome
==========================================  ====================================================
an AXI write and an AXI read that arrive    the write is performed first and the read one cycle
in one cycle, any addresses                 later, returning the value after the write
two writes to one register                  performed in order, one at a time
a W1C write and an event setting the        the bit stays set
same bit in one clk_cfg cycle
a read of ``LANE_LEVEL[k]`` and a level     the read returns the value before, the new largest
taken in the same cycle                     level is the one taken
``WIN_CMD`` or ``LK_CMD`` while its         the command is ignored
access is pending
a write of ``WIN_ADDR``, ``WIN_DATA``,      the write is ignored
``LK_ADDR`` or ``LK_DATA`` while its
access is pending
a memory access and a datapath read of      the datapath read goes first, the access takes the next
the window table                            cycle without one (at most one cycle later)
a memory access and a datapath read of      the datapath read goes first, the access takes the next
a template memory                           cycle without one (at most four cycles later)
a memory write to a word that a running     reads before the write's cycle return the old word,
profile uses                                reads after it the new word, so a frame can mix both,
                                            the order against the datapath is free
a register write and a chirp start          the chirp uses the values that the core holds in its
                                            start group, the order is free, and ``PROF_A`` and
                                            ``PROF_B`` of one profile can be seen apart
a ``LANE_MASK`` write during a sequence     taken at the next sequence's wake
``rst_core_n`` during a pending memory      the access stays pending and is performed after the
access                                      reset
``rst_cfg_n`` during a pending memory       a command that has reached clk_core is performed (a
access                                      write writes the new word, a read's data is
                                            discarded), a command accepted in the last cycles
                                            before the reset may be lost (the word stays old),
                                            ``STATUS`` reads 0 after the reset and every later
                                            command completes
a bank write and a drain read in one        the write goes first, the read takes the next cycle
cycle                                       without a write, a write never passes an unread word
                                            and a read never precedes the write of its word
the drain's requests to the lanes           one request a cycle, beat by beat, ascending lanes in
                                            each beat, a lane at most once in six cycles, every
                                            beat of a frame before the next frame
==========================================  ====================================================
