Shift-mode hold, clock slew and IR feed points
=============================================

The lane of runs/lane_signoff.rst and the second routed top left misses that the flow had not
seen. Each was traced to its cause before the third build of both levels (flow of commits 6ed26ff
and 5613417).

Gated registers untimed in the flow's shift steps
-------------------------------------------------

Sign-off found shift-mode hold misses at chain 3's first flop in the lane (-168 ps at FF) and at
the top's hand-over registers (-344 ps at SS, 1,033 endpoints), where the flow's shift-mode hold
steps had reported none. Both endpoints sit behind clock gates, and the shift constraints hold
``test_mode`` at 1, which drives every gate's test enable. OpenSTA then passes no clock edge through
the ICG, so the registers behind it had no clock in the flow and were left out of repair. Sign-off
times them as open gates. Loading the placed top with the shift constraints showed it:

::

    test_mode held at 1:   worst slack min 10.07    tns min 0.00
    test_mode left free:   worst slack min -197.56  tns min -149726.73
                           u_regs/cfg_prof_len256_n[6]$_DFF_P_/D

The shift constraints now leave ``test_mode`` free when ``::test_pins_free`` is set, which every
flow step and ECO sets, and ``scan_en`` stays at 1. The lane's shift-mode step then found and
repaired misses behind the gates as well (493 hold buffers, against 145 before).

clk_cfg in shift mode
---------------------

The hand-over misses were large because in shift mode clk_scan enters the clk_cfg mux directly. In
operation clk_cfg leaves the divider register, which is clocked from the trunk's first tap behind
a delay chain, so clk_cfg's registers stand with clk_core's. In shift mode they were about 450 ps
ahead of clk_core's at sign-off. ``balance.tcl`` now measures the difference with a probe clock on
``clk_scan`` at SS (divider output at the mux, less clk_scan there, less the same difference at the
clk_core mux) and puts a chain of BUFx2 in front of the mux's clk_scan input:

::

    clock: clk_cfg mux's clk_scan input 567.4 ps early in shift mode at SS, 26 cells in front of B1

Clock-pin slew
--------------

The lane's three pins over 60 ps at TT (68.3 ps) were registers on the leaf that also drove a
two-port memory's clock pins 23 um away, where ``clock.tcl`` had joined the memory to its nearest
register leaf. At the top the same joining put the leakage memory 1 on a leaf 300 um away (296 ps
at its pin), and the lock-up latches shared the lane status registers' buffer (348 ps). Each
memory now gets a leaf buffer of its own beside it, driven from the net of the nearest register
leaf, and each lock-up latch a BUFx4 beside it.

Setup into the leakage memory 1
-------------------------------

The -313 ps path at SS ran through three HB4xp67 hold cells of the last fast-corner hold step, one
of which drove 33 fF of wire (slew 0.58 ns, 335 ps of delay). Neither the step nor the repair after
global routing (off at the top) saw slew at SS with routed wires. A slow-corner ``repair_design``
step now follows the hold steps, and the ECO after routing repairs slew, load and setup at SS with
the extracted wires before it repairs hold. Tried on the second routed top, that design step found
268 slew misses, then 6 setup misses (-97 ps at the leakage memory 1), and closed them by sizing
(+3.2 ps).

IR feed points
--------------

Halving the top's M7 pitch had taken the drop only from 1.44% to 1.33%. The feed points in
signoff/rfft_top.feeds.toml had been written from the floorplan at the old pitch, so only every
other strap was fed. Written again from the current floorplan (714 points a net in place of 357),
sign-off's IR check on the same second routed top reads:

::

    Worstcase IR drop: 6.17e-03 V    Percentage drop  : 0.88 %     (VDD)
    Worstcase IR drop: 6.23e-03 V    Percentage drop  : 0.89 %     (VSS)

Functional bound on scan_out
----------------------------

scan_out[0] to [7] leave each lane's chain 3, which ends on clk_if registers behind the lane's
shift-mode hold buffers, and were bounded to one clk_core period in func mode (-316 ps). They carry
nothing while scan_en is low, and are now bounded to one clk_if period, like the chain's own clock.

Read pointer synchronizers in flat shift timing
-----------------------------------------------

Flat timing of release 1.2 in shift mode at FF failed on 99 endpoints. A full list of them (the
release's netlists and parasitics, ``scripts/flat_timing`` with every failing endpoint written out)
gave 48 inside the lanes, six in each of the eight lanes, all from ``u_fifo.read_gray`` on the
clk_core tree into ``u_fifo.u_read_pointer_sync.stage1`` on the clk_if tree (-23.7 to -31.2 ps),
and the 51 bank-to-drain hops that the top's own hold check also reports. The top brings each lane's
two clock pins together in shift mode with a chain of BUFx2 in front of the clk_core mux, sized at
SS. The clk_scan path to the clk_if mux is 285 um of wire with four wire buffers, whose delay
changes less with the corner than the chain's, so at FF lane 6's clk_if pin stood 66.2 ps after its
clk_core pin (244.5 and 310.7 ps). Alone, the lane's worst such path had 34.3 ps of slack.

The lane's shift constraints now hold the first synchronizer stage with 80 ps for that offset
beside the 8 ps of hold uncertainty (``set_clock_uncertainty -hold 88`` on the six clock pins). In
STA on the routed lane this changes only those six registers' data and scan inputs. Tried on
release 1.2's routed lane with the lane's routed shift-mode hold step (16 delay cells, one route)
and its final step:

=====================================  ======================  ======================
Figure                                 release 1.2 lane        with the margin
=====================================  ======================  ======================
flat shift hold at FF, inside lanes    -31.2 ps, 48 endpoints  +0.4 ps (met)
flat shift hold at FF, all             -31.2 ps, 99            -6.5 ps, 51 (the top's)
lane hold, sign-off slack check        +1.1 ps                 +0.4 ps
lane setup, sign-off slack check       +49.0 ps                +47.5 ps
=====================================  ======================  ======================

The lane's sdc, clocks, constrained, exceptions, crossings, electrical and corners checks pass on
that lane. The flow's placed-lane shift-mode step reads the same constraints; the whole lane flow
with them has not been run yet.
