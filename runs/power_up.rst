Power-up and the four-state reset check
=======================================

Fault
-----

The ``rst_cfg_n`` sequence in ``top_clocking`` (its synchronizer, the chain of eight registers and
the divider stop) had no reset, and the stop held itself while ``rst_cfg_n`` was low. A power-up
that left the synchronizer showing the reset, the chain full and the stop set (11 flip-flops, about
one power-up in 2,048) stopped clk_cfg at once. The clk_cfg registers, which reset synchronously
on clk_cfg, then had no clearing edge for the whole reset. In the run below the slave's
``awready``, ``arready``, ``bvalid`` and ``rvalid`` flops start at 1. clk_cfg first rose on the
fourth clk_core edge after the release, the slave took the address channels at once and answered
with a B and an R, the write to ``IRQ_ENABLE`` was lost and each later write paired with the next
address.

Fix
---

The divider is never stopped while the core reset synchronizer holds, and it is held low for one
edge after the core reset's release (specification, rst_cfg_n). Every reset is applied at power-up,
so clk_cfg runs through it and the clk_cfg registers clear whatever the start state.

Test
----

``scripts/power_up`` (bench ``tb/reset/power_up_tb.sv``, Icarus) asserts every reset 0.1 ns after
a clk_core edge for 20 cycles and releases them together, first from the stopped start state above
and then from random states of the sequence's registers and the slave's handshake registers. After
each release a write of 0x3f to ``IRQ_ENABLE`` and a read of ``ID`` are offered at once, then a
write of 0x0f to ``LANE_MASK``, and both registers are read back. It fails a power-up in which
clk_cfg_out rises fewer than four times in the reset, a ready or response is offered at the end of
the reset or before the 12th clk_core edge after the release, a response comes without its
request, or a register reads back wrong. ``make check-power-up-fail`` shows it reject resets of 4
cycles.

==========================================  ===============================  =====================
run (400 power-ups)                         failed power-ups                 first ready (stopped)
==========================================  ===============================  =====================
RTL before the fix (commit bbc6633)         14 (the stopped start and 13     edge 1, IRQ_ENABLE
                                            random starts with 1 to 3         reads 0, LANE_MASK
                                            clk_cfg_out edges in the reset)   0x3f
RTL with the fix                            0                                edge 14, clk_cfg_out
                                                                             rose 10 times
==========================================  ===============================  =====================

The random starts set the divider's copy equal to the divider. A copy that differs lasts one edge
and makes the hand-over check in ``top_regs`` fire on that edge, inside the reset, with the RTL
before and after the fix alike (27 of 400 power-ups).

Four-state reset check
----------------------

The benches of ``scripts/reset_four_state`` noted an unknown output during the first 12 clk_core
cycles after the release and judged only from cycle 13. They now judge every control output in
every clk_core cycle from the last release on, at both levels. On the RTL before the fix the top
fails and the lane passes::

    FAIL irq = x at 15.00 ns, 0.75 ns after the last release
    FAIL axil_awready = x at 15.00 ns, 0.75 ns after the last release
    ...
    RESET_FOUR_STATE failures 6

With the fix both levels end ``RESET_FOUR_STATE failures 0``. The old failing input (``rst_cfg_n``
of 4 cycles) now passes, since clk_cfg keeps running through the core reset and the clk_cfg
registers clear after it. The failing input is now ``rst_cfg_n`` of 10 cycles, below its minimum
of 12, where the sequence's chain still holds unknown bits from the start when the reset ends, so
the stop and clk_cfg_out stay unknown (``RESET_FOUR_STATE failures 1``).

Release orders
--------------

The check now runs each bench in three release orders, from the last release on with no settle
window: the bench's own staggered order (``rst_core_n`` first), every reset released together, and
``rst_core_n`` released last. The lane passes all three. The top passes the staggered order and
fails the other two with the same seven outputs (commit 3cfb504)::

    order together +core_cycles=14 +if_cycles=7 +cfg_cycles=14
      FAIL clk_cfg_out = x at 15.00 ns, 0.75 ns after the last release
      FAIL irq = x at 15.00 ns, 0.75 ns after the last release
      FAIL axil_awready = x at 15.00 ns, 0.75 ns after the last release
      ...
      last unknown output at 18.00 ns, 3.75 ns after the last release
      RESET_FOUR_STATE failures 7

The clk_cfg divider must toggle while every reset is applied, so that the clk_cfg registers clear on
its edges, and it has no reset. While every reset input is held constant, a register can only take
a constant, so a four-state run gives the divider no value before the first stop after the release
of ``rst_core_n``, and the clk_cfg registers stay unknown until the clk_cfg edge after it. The miss
stands in signoff/pending (``reset_four_state``), and ``make check-reset-listed-miss`` pins its
lines in CI. ``scripts/power_up`` covers the release together from known and random two-state
starts.
