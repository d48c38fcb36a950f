Mutants
=======

The first mutant run of the bench (twelve runs, RTL at W = 14) caught 22 of 30 mutants over all
modules, against a bar of 26, and 14 of 20 in control logic. The survivors pointed at behaviour
that no run checked:

=========================================================  =================================================
survivor                                                   test added
=========================================================  =================================================
sequence-table profile and last bits stuck                 tables: every RW register read back with distinct
                                                           values and their complement, every profile value
                                                           in the sequence table, byte strobes, reset values
W8 and W256 saturation detection stuck (one lane)          fullscale case: random samples at full scale on
                                                           every lane and channel, checked against the model
skew-window counter and its start decision                 markers: a lane 14 cycles late joins, a lane
                                                           22 cycles late sits out, at a fresh start
marker skip of a sat-out lane                              irq: every lane keeps a late marker, overflows,
                                                           drops it and rejoins the next chirp clean
drop marking in the bank and drain                         stall: a dropped frame is absent, the frame being
                                                           read is complete and clean
reset synchronizer first stage                             reset_if: a reset of exactly the minimum length
                                                           and one a cycle shorter
=========================================================  =================================================

With those tests, on the RTL of commit 0d246a1 (W = 12), the check catches 28 of 30 and 18 of 20::

    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Four survivors remain, and none of them changes what the specification promises at the ports:

- The reset value of bank 4's gate enable. It matters only when a reset arrives while that gate is
  closed, which is in idle or with lane 4 masked off, after the bank has drained.
- The leakage memory's read enable when lanes 0 to 3 are all off. The extra read only costs power.
- The sequencer's since_start reset value, which the clear at every wake overwrites before use.
- The drain's dropped mark on tag-queue entry 4. It needs four earlier frames still held when a
  frame is dropped. About 300 swept stalls of 1,070 to 1,130 cycles on 128-point chirps did not
  reach that depth, so it is hard to reach rather than shown unreachable.

The twelve runs take 36.5 s of simulation together, against the 40 s that the mutant and
gate-level checks allow for.

Configuration reset copies
--------------------------

After the clk_cfg reset was split into eight register copies (commit 128d892) and the bank and
drain registers were packed (commit 36eb0ca), the draw changed and the check caught 27 of 30 and
18 of 20::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Two of the five survivors changed behaviour that the interface states, and both are now caught:

- Survivor 11, ``reg_write`` inverted in ``seq_hit`` of sequence entry 4 (rtl/top_regs.sv:540).
  The entry loads the write data register in every cycle in which the held write address still
  points at it, except the write's own cycle. The bench always offered a write's address and data
  together, so the entry took its own value one cycle late and nothing else.
- Survivor 104, ``push`` inverted in the load of ``queued_base`` in bank 0 (rtl/top_bank.sv:421).
  The queue slot takes the base computed in the cycle before the frame's first sample, with the
  length of the sample before it. The base is used only when a frame is read out while the next
  one is queued, and it is wrong only for a 256-point frame after an unpaired 128-point frame,
  which the 384-point idle normally finds read out already.

===========  ====================================================================================
survivor     test
===========  ====================================================================================
11           tables: the first read-back pass offers each write's data one clk_cfg period before
             its address, the second pass the address first, and the writes before the rst_cfg_n
             check lead with the data by two periods. With the mutant, SEQ[4] reads back the value
             of SEQ[5] (``register 0210 reads 00000005, expected 00000104``).
104          lengths: a 128-256 sequence with ``out_ready`` low for 1,400 cycles from 150 cycles
             after the 128-point frame's first beat, so the 256-point frame reaches the banks while
             the 128-point frame is still queued. The stall lies inside the idle, which gives back
             every stalled cycle, so both frames must arrive clean. With the mutant, bank 0 drops
             the 256-point frame and sets its overrun bit.
===========  ====================================================================================

The stall length was swept on the RTL before it was fixed. The mutant is caught from 1,200 cycles
on, and the RTL delivers both frames clean up to 1,600 cycles and drops frames at 1,700, so 1,400
leaves 200 cycles on each side. The run reports where the frames fell::

    lengths: held 128-point frame on lane 0 from -151 to 1898 cycles after the stall began, next frame from 2197

With these tests, at commit 4688862 (``signoff run --only lock,design,bench,coverage,mutants``):

=========================  ================  ================
figure                     before            after
=========================  ================  ================
mutants, all               27 of 30, 90%     28 of 30, 93.3%
mutants, control           18 of 20, 90%     19 of 20, 95%
lines covered              not run           1,798 of 1,798
branches covered           not run           643 of 643
bench runs passing         12 of 12          12 of 12
simulation of all runs     not run           27.4 s
=========================  ================  ================

The before column is the mutants check alone. The new case adds about 4 us of simulated time to
the lengths run, which now ends at 41 us. The drain's tag-queue entry 4 of the earlier draw is not
drawn any more. Three survivors remain:

- Survivor 19, the reset value of bank 4's gate enable. A bank whose gate is closed when
  ``rst_core_n`` arrives (idle, or lane 4 masked off) misses the reset and keeps the state of a
  drained bank. Its unit mapping and step counts then differ from the reset ones but agree with
  each other, so every later frame is read back in bin order and is dropped under the same stalls.
- Survivor 24, the template memory 0 read enable with lanes 0 to 3 all off. The extra reads cost
  power, and a template access that waits behind them stays within the four cycles that the
  interface allows during a sequence.
- Survivor 90, the sequencer's ``since_start`` reset value, which the clear at every wake
  overwrites before it is used.

Gate-level simulation was not run in this round.

Lane draw
---------

The lane's own sign-off run (release 1.0, runs/release.rst, the same lane as runs/lane_signoff.rst)
draws its mutants from the lane's RTL alone and places them in lane 0 of the top's bench
(``dut.g_lane[0].u_lane``), so only what lane 0 shows at the top's ports can catch them. Run at
commit a2cfd14, it caught 27 of 30 over all modules and 17 of 20 in control logic and left six
survivors::

    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

=========  ==========================================================================================
Survivor   Mutation
=========  ==========================================================================================
18         ``write_q`` of the single-port delay memory of ``u_delay2`` stuck at 1 at the macro's
           ``we_in`` (rtl/mem/mem_sp_128x64.sv:10)
24         ``write_enable_q`` of ``u_delay4``'s two-port memory stuck at 1 at ``wen_in``
           (rtl/mem/mem_tp_64x64.sv:11)
27         bit 1 of ``u_resampler.s1_channel`` stuck at 0 (rtl/lane_resampler.sv:117)
94         the synchronized core reset stuck at 1 in the clear of ``tap_live``
           (rtl/lane_resampler.sv:55, named after the FFT stage port that shares the net)
102        ``join_chirp`` stuck at 1 in the FIFO pop decision (rtl/lane_control.sv:81)
104        ``start_ok`` stuck at 1 in the same decision (rtl/lane_control.sv:81)
=========  ==========================================================================================

Pops at a failed start (102, 104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants make the lane read its FIFO at a start that it takes no part in. With 102 a lane that
was not joined but holds its marker and two words at the start pops them, and with 104 a joined
lane whose start check fails (a marker right behind the head, fewer than two words, or a link
reset) pops them anyway. The lane still leaves the chirp with its error flag, but the popped point
enters the taps in place of zeros. The specification states that a lane that sat out a chirp
delivers the FFT of zeros, which is sat16(0 - template) at bins 0 to 7 and zero elsewhere. The
bench checked only the error bit of such frames, and its sat-out cases were on lanes 1 to 7 with
profile 0, whose window is zero at point 0, so a stray first point reached no bin at unit ratio.

The bench now compares every sat-out frame with the FFT of zeros, in the markers and irq runs, and
the tables run ends with a sequence of three chirps of profile 5, which has a flat window:

* chirp 8: lane 0 comes 11 words late at a fresh start and sits out, with its marker and words
  at the FIFO head when the start comes,
* chirp 9: lane 0 holds a lone marker word ahead of the chirp's marker, reports ready and is
  joined, and the start finds a marker behind the head,
* chirp 10: lane 0 rejoins clean, and LANE_EVENTS shows the one missed chirp of lane 0.

A probe on the RTL, outside the bench, confirmed the two starts (``join=0 start_ok=1`` at chirp
8, ``join=1 start_ok=0`` at chirp 9). With the mutants, the tables run fails::

    mutant 102: lane 0 11 words late at a fresh start: lane 0 chirp 8 sat out, but beat 0 of its frame is not the FFT of zeros
    mutant 104: lane 0 with a lone marker word at a start: lane 0 chirp 9 sat out, but beat 0 of its frame is not the FFT of zeros

The new sequence adds 5 us of simulated time to the tables run, which now ends at 34 us, and no
run is added.

Extra macro writes (18, 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 18 also writes the word that an even strobe of the stage-2 delay reads. The macro reads
before it writes, so the read returns the old word, and the word is written again by its own odd
strobe five strobes later, before its next read a lap on. Survivor 24 writes the stage-4 two-port
in cycles without a strobe, at the word of the next strobe, which was read four strobes earlier
and which that strobe writes again. Neither changes a word before it is read while the counters
run. After a core reset the counters restart, and a word written this way can be read in the
first lap, but those samples fall in the segments that the reset marks not real.

Each survivor was simulated in all twelve runs with lane 0's ports hashed in every cycle, beside
the run without a mutant. ``res_data`` differs only in cycles with ``res_valid`` low (reset_core
for both, reset_all for 24), and every valid sample, every ``sts_*`` and ``res_*`` flag in every
cycle and the output stream are identical. The interface gives ``res_data`` a meaning only with
``res_valid``, so neither changes anything at the ports that the specification promises.

Channel bit of the first-point flag (27)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With bit 1 of the stage-1 channel at 0, channel 2 of the first point of a frame also carries the
first-point flag. The FFT takes the flag only at a stage-1 count that is a multiple of 512, and
that sample is always channel 0, because every emit gives exactly four samples (``ctl_grp`` comes
at most once in four cycles) and a core reset clears the count and the resampler pipeline
together. The mutant is therefore equivalent under the interface's command spacing, which the
proof from a start of zeros does not know. Lane 0's ports were identical in every cycle of all
twelve runs.

Lost tap reset (94)
~~~~~~~~~~~~~~~~~~~

The mutant keeps a tap loaded before a core reset live after it, so the tap is read in place of
zero. The specification states that taps never loaded since reset read zero, so at the lane's own
ports this is a fault. Yosys reads the clear as one write per flag, and the mutant removes only
the write of channel 2's oldest tap (T0), whose enable in the mutated netlist is the inverse of
``_0288_ | _2918_[94]`` (the synchronized reset, or the mutant's select). The first pop after the
reset shifts T1's cleared flag into T0, so the mutant shows only in an emit with a nonzero mu
(xm1 = T0 has no weight at mu = 0) that comes before the first pop after a core reset and has the
parity of the old tap. The sequencer never issues such an emit. The first emit of a chirp comes
after three pops and has mu = 0, and the filler points before it read no tap. The top's bench
reaches the lane only through the sequencer, so no test in it can catch the mutant, and lane 0's
ports were identical in every cycle of all twelve runs. The lane's own bench below catches it.

Figures
~~~~~~~

Both levels were run with ``--only lock,design,bench,coverage,mutants``, before at commit a2cfd14
and after at commit 720bf4e, which changes the bench alone (build/signoff/mut-lane-before,
mut-lane-after, mut-top-before and mut-top-after):

=========================  ===================  ===================  ===================  ===================
Figure                     Lane before          Lane after           Top before           Top after
=========================  ===================  ===================  ===================  ===================
mutants, all               27 of 30, 90%        27 of 30, 90%        28 of 30, 93.3%      28 of 30, 93.3%
mutants, control           17 of 20, 85%        19 of 20, 95%        19 of 20, 95%        19 of 20, 95%
lines covered              736 of 742, 99.2%    736 of 742, 99.2%    1,801 of 1,801       1,801 of 1,801
branches covered           246 of 251, 98.0%    246 of 251, 98.0%    643 of 643           643 of 643
bench runs passing         12 of 12             12 of 12             12 of 12             12 of 12
simulation of all runs     36.5 s               31.3 s               29.3 s               33.9 s
simulated time, all runs   426 us               431 us               426 us               431 us
=========================  ===================  ===================  ===================  ===================

The simulation figure is the wall time of the twelve runs as the check measures it, against the
40 s that the design files allow, and it moves by a few seconds with the load of the machine. The
lane's survivors are now 18, 24, 27 and 94. The top's draw holds none of them, and its own
survivors (19, 24 and 90, under configuration reset copies above) are the same after the change.

Gate-level simulation was not run in this round, and the mutants' port hashes come from a
simulation of the mutated lane outside the check.

Lane bench (94)
~~~~~~~~~~~~~~~

tb/lane/rfft_lane_tb.sv drives ``rfft_lane`` on its own ports and stands in the lane's sign-off
configuration as an ``[[extra_bench]]`` with two runs (``+test=taps``, seeds 1 and 2, which move
the clk_if phase and the command fields that no strobe selects). It issues one command group
every four cycles, sends the link words at full rate and checks every ``res_*`` sample, bit for
bit, against the model:

* chirp A, after a reset of both clocks: a 256-point frame at ratio 20,000 with its mu varying,
  a Hann window and every stage scaled, as the sequencer would issue it,
* a core reset alone of the minimum length, with the taps holding chirp A's last points,
* chirp B, a 128-point frame of the same parity, whose first four emits come after 0, 1, 2 and
  3 pops with mu = 512, 256, 768 and 512, so every tap that was loaded before the reset carries
  weight in some output point and must read zero.

The case files (tests/cases/lane_taps) are generated by model/gen_lane_case.py, which models the
taps as the specification states them and fails unless keeping any one tap of any channel over
the reset changes frame B. Each of the 16 changes 128 samples.

The first version of the bench, which was not committed, had only the emit after three pops, as
in the cause given earlier, and left the mutant a survivor (build/signoff/mut94-first). With the
emits after 0 to 2 pops added, the run at commit 1762f1c (build/signoff/mut94-after) catches
it::

    94,control,caught,"rfft_lane_tb.test=taps,seed=2","rtl/lane_resampler.sv:55: ...
    [3512000] ERROR taps: frame b sample 2 (bin 0 channel 2): res_data 0132ffac, expected 012effb4

The run that the check names fails on the 128 samples of channel 2 and on no other. Both runs
pass on the RTL without a mutant. The before column is build/signoff/mut-lane-after, whose inputs
are the same files as at commit 424a991:

=======================================  ===================  ===================
Figure                                   Before               After
=======================================  ===================  ===================
mutants, all                             27 of 30, 90%        27 of 30, 90%
mutants, control                         19 of 20, 95%        20 of 20, 100%
control, top's bench alone               95%                  95%
lines covered                            736 of 742, 99.2%    736 of 742, 99.2%
branches covered                         246 of 251, 98.0%    246 of 251, 98.0%
bench runs passing                       12 of 12             12 of 12
lane bench runs passing                  none                 2 of 2
simulation of the twelve runs            31.3 s               40.6 s
simulated time                           431 us               431 us, and 4 us a lane run
wall time of a lane bench run            none                 0.03 to 0.05 s
=======================================  ===================  ===================

The extra bench runs only in the coverage and mutants checks, and the bench check and its
simulation figure leave it out. The figure of 40.6 s is the wall time of the twelve unchanged
runs (their logs add up to 40.58 s) on a machine with a load of about 10, against 31.3 s before,
and the check notes that it is over 40 s. At a release only the design's own bench counts, so
the control figure that binds there stays 19 of 20 (95%), above the bar of 70%. The new bench
reaches no line or branch that the top's bench leaves out. The lane's survivors are now 18, 24
and 27, and the draw is the same as before apart from the verdict of 94.

Gate-level simulation was not run, and the lane bench was not run on netlists.
