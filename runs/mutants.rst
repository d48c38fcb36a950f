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
