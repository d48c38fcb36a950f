Top-level cell count
====================

The first synthesis of the top's own logic (lanes as hardened blocks) gave 62,998 cells and 13,889
registers against the specification's estimate of 15,000 and the sign-off size limit of 45,000
(1.5 times the planned 30,000, buffers and ties aside). By module:

=================  ======  ======
module             before  after
=================  ======  ======
top_bank x 8       27,972  17,771
top_drain          18,995  10,905
top_regs           9,211   9,211
top_sequencer      3,804   3,805
top_window         1,510   1,510
top_leakage        717     717
top_axil           456     456
clocking, top      333     393
total              62,998  44,768
=================  ======  ======

The kit has no enable flip-flop and no multiplexer cell, so every held bit of the 128- and 256-bit
bank and drain registers cost a flop and two or three gates. Sixty local clock gates (ICGx2, test
enable on test_mode) now hold those registers, and registers whose value only passes on hold its
complement, which saves the inverter of the kit's QN-only flop. The bench's output is unchanged.

That left 232 cells of margin before repair and clock-tree buffers. top_regs was then the largest
block: two copies of the configuration (the clk_cfg registers and the clk_core hand-over
registers) and a read multiplexer over about 1,100 bits. Its tables now sit in byte fields behind
their own clock gates (208 gates on clk_cfg), and the hand-over copies hold the complement, which
brings it from 9,280 to 6,058 cells. The flow's synthesis of the top at commit 450f08b gives
42,529 cells and 13,839 registers (81.4% RVT, 16.6% SLVT, 2.0% LVT), 2,471 under the limit and
still 2.8 times the estimate of 15,000. The estimate is not met and stays listed as open.
