Output port slew at the top
===========================

The new read-back of the top's AXI4-Lite arcs (runs/handoff.rst) showed transitions of 450 to 620 ps
at the read-data outputs at SS. ``make views-check`` now reads every output port's slew at each
corner against the kit's 320 ps limit, at the constraints' 5 fF load. On release 1.7 (commit
7465cb3) it fails at all three corners::

    slow outputs: worst slew 612.3 ps, 19 over 320 ps
    FAIL timing slow: 19 outputs over the 320 ps slew limit, worst axil_rdata[14] at 612.3 ps
    typical outputs: worst slew 579.7 ps, 13 over 320 ps
    fast outputs: worst slew 560.9 ps, 12 over 320 ps

Sign-off does not see this, since the limit it checks is Liberty's, on cell pins, and the
constraints set no transition limit on ports. The slew is the wire's, so it hardly falls at FF.

Cause
-----

Each output port has a buffer of its own from synthesis. Global placement is by wire length, which
is the same wherever the buffer sits on the line between its driver and a fixed port, and it left
the buffer beside the driver. The register interface sits near the middle of the strip, so the
read-data buffers stand about 234 um from their pins on the west edge (``output500`` for
``axil_rdata[0]`` at x = 234.2 um, its port at x = 0), and the scan-out buffers 107 to 198 um from
theirs. A BUFx3 then drives about 40 fF of wire, 146 ps of wire delay at SS, and the port sees the
wire's slow edge. The resizer repairs the slew at cell pins, not at ports, so nothing moved them.

Fix
---

Since commit 0903665 the top's placement step (flow/rfft_top/place.tcl) puts every output buffer
that stands more than 50 um from its port beside the port, legalizes, and runs the resizer's design
repair, which buffers the long wire that now lies ahead of the buffer on a cell pin. Clock ports
(``clk_cfg_out``) are left out. The data-stream buffers on the east edge stand 30 to 48 um from
their ports with about 100 ps of slew and stay where they are.

Preview
-------

The placement step of commit 0903665 was run on release 1.7's floorplan and lane views (8
threads). It moved 93 buffers, and design repair inserted 86 buffers on 39 nets and resized 33
cells. Both placements were timed at SS with placement parasitics and the flow's constraints:

=====================================  ==============  ==============
placed top, SS                         release 1.7     commit 0903665
=====================================  ==============  ==============
output buffers moved to their ports    0               93
outputs over 320 ps                    35              0
worst output slew                      645.1 ps (irq)  80.0 ps
setup WNS (estimate)                   +6.3 ps         +7.2 ps
=====================================  ==============  ==============

The preview stopped at placement. Release 1.8 is the first build of the whole flow with the fix
(runs/release.rst).
