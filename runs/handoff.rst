Hand-off views
==============

The hand-off views were built by ``make views`` from the fourth routed top (RTL of commit cdda388,
``build/rfft_top/results/6_final.odb``) and the lane of flow commit 10a22dc
(``build/rfft_lane/results/6_final.odb``), and read back once by ``make views-check
VIEWS_FLAT=build/flat_v4``. The views took about 4 minutes on 4 threads and the read-back about
3 minutes. Every one of the 15 read-back checks passed. All figures below come from these two
databases and their views. A second ``make views`` did nothing, and an edit of
``flow/views/liberty.tcl`` ran only the top's three Liberty steps again (2 minutes), which wrote the
same files.

The written netlists are identical to the flow's ``6_final.v`` of both levels, and the fresh
OpenRCX extraction is identical to the flow's ``6_final.spef`` but for its date. The top's GDS
already holds the lanes: its ``rfft_lane`` cell has the same 352,132 shapes, 172 child cells and
box as the lane's own GDS.

Per-corner parasitics
---------------------

Per-corner extraction is not possible with the installed kit. The ASAP7 platform ships a single
rules file (``rcx_patterns.rules``) that holds one RC model (``DensityModel 0``). Asking OpenRCX for
a second corner ends without extraction, and the session then crashed on exit::

    [WARNING RCX-0222] There were 2 extraction models defined but only 1 exists in the extraction
    rules file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
    [INFO RCX-0128] skipping Extraction ...
    [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.
    Signal 11 received

Each level therefore got one SPEF (``rfft_lane.spef``, ``rfft_top.spef``) that serves SS, TT and
FF, as in sign-off, which also extracts ASAP7 with one rule set. No scaled corner was made up,
because the kit gives no factors for one. Since commit 324e6ea the views name a file for each
corner (``rfft_top_slow.spef``, ``_typical``, ``_fast``), each a copy of the one extraction, and the
top's Liberty view of a corner and its read-back use that corner's file.

Timing models
-------------

Each of the top's three Liberty views was written in a session of its own from the sign-off
functional constraints with ``::clock_tree_built`` set. Because ``constraints/rfft_top_func.sdc``
has no ``::timing_view`` switch, it puts BUFx4 on ``clk_core`` and ``clk_if`` as well. The view
therefore read a copy in which the driving cell is on ``[all_inputs -no_clocks]``, and since
commit 1c7413d on no input at all (Register interface, below). Without the clock
driver, the SS view's clock arcs at ``out_valid`` are 5.4 ps shorter:

=====================================  ====================  ====================
SS view, ``clk_core``                  driver on the clock   no driver (hand-off)
=====================================  ====================  ====================
``out_valid`` clock to output          751.7 ps              746.3 ps
max clock tree path                    631.6 ps              626.2 ps
min clock tree path                    40.5 ps               35.3 ps
=====================================  ====================  ====================

Each corner keeps its own delays. The max clock tree path is 626.2, 498.2 and 424.9 ps at SS, TT
and FF at the top, and 169.8, 143.4 and 131.6 ps in the lane's views.

Up to commit 324e6ea the top's views carried no arcs for the AXI4-Lite ports and ``irq``. The
constraints time them against the forwarded clock ``clk_cfg_out``, a generated clock on an output
port, and ``write_timing_model`` wrote only a clock arc of ``clk_cfg_out`` on itself. The arcs that
replace it are described under "Register interface" below. ``scan_en`` and ``test_mode`` are
constants in functional mode, and the ``scan_in`` paths are bounded only by ``set_max_delay``, so
these have no arcs. No shift-mode view was written.

Read-back
---------

The lines of ``make views-check``, shortened::

    PASS liberty rfft_top_fast.lib: cell rfft_top/rfft_top, 499 inputs, 334 outputs, 1111 timing groups, 0.77 V, 0.0 C
    PASS pins rfft_top: every pin of the layout is in the abstract with its direction, layers and positions
    PASS gds rfft_top: a cell for every master, with the database's instance counts, rfft_lane merged
    PASS netlist rfft_top: 59110 leaf cells linked, each with a timing view, as many as the database's logic cells
      slow setup: wns -159.6 ps, tns -883.5 ps, 27 of 31149 endpoints failing, u_drain/own_beat[3]$_SDFFE_PN0P_/QN
      -> u_drain/g_chain[3].data_q[233]$_DFF_P_/D
      fast hold: wns -47.5 ps, tns -3208.3 ps, 248 of 31149 endpoints failing, u_drain/g_chain[3].data_q[255]$_DFF_P_/QN
      -> g_bank[3].u_bank/stage_low[126]$_DFF_P_/SI
    PASS timing fast: the top's netlist timed from the lanes' Liberty and its own SPEF
    FAIL func fast hold: wns -47.6 ps, tns -3202.9 ps, 250 of 145077 endpoints failing (flat_timing's report)
    views-check: 0 of 15 checks failed

=================  ============================  ==========================================
View               Read by                       Result
=================  ============================  ==========================================
Liberty, 6 files   OpenSTA ``read_liberty``      read without error, 167 pins (lane) and
                                                 833 (top) each, one corner each
LEF, lane          OpenROAD, against the routed  167 pins, 387 shapes: names, directions,
                   lane                          layers (M5, supplies on M6), positions equal
LEF, top           OpenROAD, against the routed  833 pins, 1,071 shapes equal (M4 and M5,
                   top                           supplies on M7), size 648 x 324 um
GDS, lane          KLayout                       159 masters, 100,439 instances as in the
                                                 database; fakeram cells empty
GDS, top           KLayout                       210 masters, 267,224 instances as in the
                                                 database; ``rfft_lane`` merged
netlist, lane      OpenSTA ``link_design``       44,154 cells, none unresolved
netlist, top       OpenSTA, with the lane's      59,110 cells, none unresolved
                   Liberty
SPEF, top          OpenSTA ``read_spef``         every loaded driver annotated (461
                                                 unloaded: 451 ``clkload`` cells and 10
                                                 unread ports)
=================  ============================  ==========================================

Against flat timing
-------------------

The top timed from the lanes' Liberty views and its own SPEF agrees with ``scripts/flat_timing``
on the same top (``build/flat_v4``) within 0.2 ps at the worst paths, which lie inside the top:

=====================================  ===================  ===================
Functional mode                        flat                 top with lane views
=====================================  ===================  ===================
setup, SS                              -159.4 ps, 27        -159.6 ps, 27
hold, FF                               -47.6 ps, 250        -47.5 ps, 248
hold, SS                               not timed            -24.1 ps, 1
setup, TT / hold, TT                   not timed            +120.3 ps / -36.7 ps, 16
setup, FF                              not timed            +163.9 ps
top to lane register, setup SS         162.8 ps             183.7 ps
lane to top register, setup SS         585.5 ps             592.3 ps
top to lane register, hold FF          133.1 ps             118.8 ps
lane to top register, hold FF          3.2 ps               13.4 ps
=====================================  ===================  ===================

The two hold endpoints that only flat timing fails lie inside the lanes (the FIFO pointer
synchronizers into a scan input, -0.3 ps on clk_if), which a Liberty view hides. The boundary rows
compare the same start and end registers, and there the two readings differ by 7 to 21 ps. These
paths were not traced cell by cell. A lane pin's arc in the view is one table computed in the lane
alone, with the lane's own pin slews and derates, while flat timing follows every cell of the lane
with the top's clock slew at the lane pin, so some difference is expected. The view is optimistic by 20.9 ps for setup into the lane at SS and by 10.2 ps for
hold out of the lane at FF (``res_data[19]`` into bank 0). A chip-level hold check on these views
must therefore keep at least 10 ps of margin at the lane's outputs. Flat timing runs setup at SS
and hold at FF only, so the other rows have nothing to compare with.

Fifth top
---------

``make views`` and ``make views-check`` ran again on the fifth top (flow of commit 91cabe7) with
the same lane. Every read-back passed (0 of 15 checks failed): 833 pins of the top's abstract and
167 of the lane's match the layout, the GDS has a cell for every master with the lanes merged, the
top's netlist links 58,830 leaf cells, and the Liberty files read at their corners. Timed from the
lanes' views and its own SPEF, the top gives setup -83.7 ps at SS on 35 endpoints and hold -12.0 ps
at FF on 32, where flat timing gives -83.7 ps on 34 and -12.0 ps on 34; the two extra hold endpoints
of flat timing lie inside the lanes. At TT the views give setup +110.8 ps and hold -0.2 ps (one
AXI4-Lite input).

Not run or not matched
----------------------

- SPEF per corner: not possible with the kit's rules (above). The three files of a level are
  copies of one nominal extraction.
- No Liberty view was written for shift mode.
- The GDS check compares cells and instance counts only. DRC and LVS of these files were not run
  here, since they belong to sign-off.
- The Liberty check reads each file and counts its pins and arcs. The arcs themselves were only
  exercised through the top's timing with the lanes' views.
- Up to commit 324e6ea the hand-off constraints were copies of the sign-off constraints, which
  source ``/opt/signoff/sdc.tcl`` for their port references and read only where that file is
  installed. Later views write them resolved (Register interface, below).

Release 1.0
-----------

``make views NUM_CORES=4`` and ``make views-check NUM_CORES=4`` ran in the clean checkout of the
release (commit f1c63de, runs/release.rst) on its routed lane and top, after ``make signoff`` had
written them. Every read-back passed (0 of 15 checks failed). The lane's LEF holds its 167 pins and
387 shapes, the top's its 833 pins and 1,071 shapes, as in the layouts. The top's GDS has 261 cells
for 203 masters and 268,787 instances, with the lane merged (352,132 shapes, 172 child cells and
502,468 instances, as in the lane's own GDS), and the top's netlist links 59,804 leaf cells.

Timed from the lanes' views and its own SPEF, the release top agrees with flat timing at its worst
paths:

=====================================  ===================  ===================
Functional mode                        flat                 top with lane views
=====================================  ===================  ===================
setup, SS                              -147.4 ps, 37        -147.4 ps, 37
hold, FF                               -48.8 ps, 247        -48.8 ps, 245
hold, SS                               not timed            -25.1 ps, 2
setup, TT / hold, TT                   not timed            +123.2 ps / -27.2 ps, 22
top to lane register, setup SS         160.2 ps             181.8 ps
=====================================  ===================  ===================

The two hold endpoints that only flat timing fails lie inside the lanes, as on the earlier tops.
The timing-model figures above (clock arcs of 626.2 ps and the rest) come from the fourth top's
views and were not measured again.

Register interface
------------------

OpenSTA's ``write_timing_model`` writes no arc for a port that is timed against a generated clock,
so since commit 324e6ea the top's Liberty step (flow/views/register_arcs.tcl, in the same session
and corner as the model) adds them. With the forwarded clock taken out and the register ports timed
against ``clk_core``, every arc counts from the ``clk_core`` pin through the divider and the clk_cfg
tree, without derates or uncertainty, as the model's own arcs do:

- each AXI4-Lite input in use gets ``setup_rising`` and ``hold_rising`` to ``clk_core`` (69 inputs;
  the two low address bits and the ``prot`` bits are unread),
- each output that a register drives, ``irq`` among them, gets a ``rising_edge`` arc from
  ``clk_core`` with delay and transition over 1.44 to 92.16 fF, from the latest paths (38 outputs;
  the ``bresp`` and ``rresp`` bits are constant),
- ``clk_cfg_out`` gets a ``rising_edge`` arc from ``clk_core`` in place of the one on itself
  (348.7 ps rise and 366.9 ps fall at 1.44 fF at SS).

The reduced parasitics of a port net keep the load that they were first built with, and a second
``set_load`` changed nothing on the long read-data nets, so the step reads the SPEF again for each
load. An output's own pin capacitance is written as zero, since its wire to the port is already in
its table. A second timing group with the earliest paths was tried for the hold side and dropped,
because OpenSTA used one of the two groups for both early and late analysis.

``make views-check`` reads each corner's model back in a chip-side wrapper: a clock on
``clk_core``, ``clk_cfg_out`` generated at the model's pin by division by two, the constraints'
800 ps budgets, driving cell and load at the register ports, and a multicycle of two
``clk_core`` periods (hold one) between ``clk_cfg_out`` and ``clk_core``, since the register
interface runs on every second ``clk_core`` edge. Each port's worst setup and hold slack is
compared with the netlist's, timed with the lanes' views and the SPEF under the sign-off
constraints, both without derates and uncertainty. On release 1.7's databases (commit 7465cb3,
build ``build/views17``, flow of commit 324e6ea), the first build of the arcs read the register
inputs with the constraints' BUFx4 in front of each pin, so the arcs counted that buffer's delay,
which the wrapper counts a second time into the model's pin capacitance: 57.5 ps of setup
pessimism and 39.3 ps of hold optimism at ``axil_wdata[16]``, whose pin drives a BUFx16f on a long
wire. The view's constraints now drop every driving cell, since ``write_timing_model`` counts an
input's driving cell into every arc from that pin, and the model's other input arcs change in the
same way. With that::

    slow setup: model minus netlist from -14.7 ps (axil_wdata[17]) to 6.4 ps (axil_awready), 107 ports
    slow hold: model minus netlist from -6.2 ps (axil_wdata[2]) to 28.8 ps (axil_rvalid), 107 ports
    PASS register slow: 214 slacks at the register interface timed through the model, setup no more than 10.0 ps above the netlist's
    typical setup: model minus netlist from -16.1 ps (axil_wdata[17]) to 4.8 ps (axil_awready), 107 ports
    typical hold: model minus netlist from -2.1 ps (axil_wdata[2]) to 19.3 ps (axil_wready), 107 ports
    fast setup: model minus netlist from -14.6 ps (axil_wdata[16]) to 4.3 ps (axil_wready), 107 ports
    fast hold: model minus netlist from 0.5 ps (axil_wdata[2]) to 14.5 ps (axil_wready), 107 ports

=====================  ==================  ==================  ==================
model minus netlist    SS                  TT                  FF
=====================  ==================  ==================  ==================
setup, 69 inputs       -14.7 to -3.8 ps    -16.1 to -4.1 ps    -14.6 to -3.8 ps
setup, 38 outputs      +1.6 to +6.4 ps     +1.8 to +4.8 ps     +1.8 to +4.3 ps
hold, 69 inputs        -6.2 to +5.1 ps     -2.1 to +7.1 ps     +0.5 to +7.4 ps
hold, 38 outputs       +10.2 to +28.8 ps   +7.1 to +19.3 ps    +5.2 to +14.5 ps
=====================  ==================  ==================  ==================

A positive difference is optimism. Setup at the inputs is pessimistic, by the reconvergence credit
of the clock path that the forwarded clock shares with the register trees, which the chip cannot
take across a model. Setup at the outputs is at most 6.4 ps optimistic; the check fails above
10 ps. Hold at the outputs is optimistic, because their arcs hold the latest paths; the inputs'
hold agrees within 7.4 ps, since the zero input slew and the wrapper's forwarded clock, which keeps
its late latency, partly offset. The check reports hold and does not judge it. A chip-level hold
check of the register interface on these views must therefore keep 15 ps of margin at FF (29 ps at
SS) at the outputs and 8 ps at the inputs, or use the netlist and SPEF. The differences were not
traced path by path beyond ``axil_wdata[16]``.

The same run reads every output port's slew at the constraints' load. The read-data outputs of
release 1.7 are far over the kit's 320 ps (612.3 ps at SS, 19 ports; 560.9 ps at FF, 12 ports),
so the three timing checks fail and views-check ends with 3 of 18 checks failed. The cause and the
fix in the placement step are in runs/top_port_buffers.rst. Everything else read back as before:
833 and 167 pins equal to the layouts, both GDS files complete with the lanes merged, 62,761 and
44,174 leaf cells linked, the six Liberty files read (1,286 timing groups in each of the top's,
1,111 before), and the top timed from the lanes' views at +37.5 ps setup (SS) and +12.5 ps hold (FF).

The hand-off constraints of both modes are now written resolved by ``write_sdc`` on the routed
layout at SS (flow/views/constraints.tcl), with every port reference pin that the sign-off
constraints choose by measuring the tree named outright, so they read without the sign-off
command's procedures. The timing read-back uses the top's resolved ``func`` file. Timed from it,
the top gives +39.3 ps of setup at SS, the sign-off figure, where the source constraints gave
+37.5 ps, since read on the netlist with the lanes as views they measure the mean clock arrival
over the top's own registers alone and pick another reference register; hold stays at +12.5 ps at
FF, and setup is +149.4 ps at TT and +200.0 ps at FF (155.2 and 211.6 before).

Release 1.7
-----------

``make views`` and ``make views-check`` ran on the databases of release 1.7 (commit 7465cb3,
runs/release.rst) in the release's own build, after its sign-off run, in which both levels end
SIGNOFF PASS. Every read-back passed (0 of 15 checks failed): every pin of both layouts is in its
abstract with its direction, layers and position, both GDS files have a cell for every master with
the database's instance counts and the lanes merged into the top's, the top's netlist links 62,761
leaf cells (the lane's 44,174), and the six Liberty files read at their corners. Timed from the
lanes' views and its own SPEF, the top gives the sign-off figures:

=====================================  ===================  ===================
Functional mode                        flat                 top with lane views
=====================================  ===================  ===================
setup, SS                              +61.2 ps             +37.5 ps
hold, FF                               +0.8 ps (in a lane)  +12.5 ps
hold, SS                               not timed            +21.5 ps
setup, FF                              not timed            +211.6 ps
lane to top register, worst hold FF    not read             18.4 ps
=====================================  ===================  ===================

The worst setup path of the view-based timing starts at the ``out_ready`` port, as in release 1.5,
and sign-off reads +39.3 ps on the same top; flat hold at FF is a lane's own FIFO hop, at the lane's
+0.8 ps.

Release 1.5
-----------

``make views`` and ``make views-check`` ran on the databases of release 1.5 (commit aae349a,
runs/release.rst) in the release's own build, beside the end of its sign-off run. Every read-back
passed (0 of 15 checks failed): every pin of both layouts is in its abstract with its direction,
layers and position, both GDS files have a cell for every master with the database's instance
counts and the lanes merged into the top's, the top's netlist links 63,576 leaf cells (the lane's
44,174), and the six Liberty files read at their corners. Timed from the lanes' views and its own
SPEF, the top gives the sign-off figures:

=====================================  ===================  ===================
Functional mode                        flat                 top with lane views
=====================================  ===================  ===================
setup, SS                              +37.8 ps             +12.1 ps
hold, FF                               +0.8 ps (in a lane)  +7.6 ps
hold, SS                               not timed            +22.0 ps
setup, FF                              not timed            +169.0 ps
lane to top register, worst hold FF    not read             18.1 ps
=====================================  ===================  ===================

The worst setup path of the view-based timing and of sign-off (+12.0 ps) starts at the ``out_ready``
port, whose budget counts from the mean clock arrival of the top's registers in sign-off and of
every register, the lanes' included, in flat timing (``scripts/flat_timing_func.sdc``), so the flat
figure differs there. Flat hold at FF is a lane's own FIFO hop, at the lane's
+0.8 ps.

Release 1.4
-----------

``make views`` and ``make views-check`` ran on the databases of release 1.4 (commit e7dfff9,
runs/release.rst) in the release's own build, in 5 minutes. Every read-back passed (0 of 15 checks
failed): every pin of both layouts is in its abstract with its direction, layers and position, both
GDS files have a cell for every master with the database's instance counts and the lanes merged
into the top's, the top's netlist links 63,283 leaf cells (the lane's 44,174), and the six Liberty
files read at their corners. Timed from the lanes' views and its own SPEF, the top agrees with flat
timing of the same build:

=====================================  ===================  ===================
Functional mode                        flat                 top with lane views
=====================================  ===================  ===================
setup, SS                              +16.7 ps             +16.7 ps
hold, FF                               -11.2 ps, 4          -11.2 ps, 4
hold, SS                               not timed            +0.7 ps
setup, FF                              not timed            +186.8 ps
lane to top register, worst hold FF    5.6 ps               15.7 ps
=====================================  ===================  ===================

The four hold misses are the scan hops into bank 4 that sign-off also reports. As on the earlier
tops, the views read hold out of the lanes about 10 ps better than flat timing, so a chip-level
hold check on these views must keep that margin at the lanes' outputs.

Release 1.3
-----------

``make views`` and ``make views-check`` ran on the databases of release 1.3 (commit e253e7b,
runs/release.rst) in the release's own build. Every read-back passed (0 of 15 checks failed): every
pin of both layouts is in its abstract with its direction, layers and position, both GDS files have a cell
for every master with the database's instance counts and the lanes merged into the top's, the
top's netlist links 63,222 leaf cells (the lane's 44,154), and the six Liberty files read at their
corners. Timed from the lanes' views and its own SPEF, the top agrees with flat timing of the same
build:

=====================================  ===================  ===================
Functional mode                        flat                 top with lane views
=====================================  ===================  ===================
setup, SS                              +32.2 ps             +29.8 ps
hold, FF                               -24.6 ps, 10         -24.6 ps, 10
hold, SS                               not timed            +13.5 ps
setup, FF                              not timed            +190.2 ps
lane to top register, worst hold FF    8.1 ps               18.8 ps
=====================================  ===================  ===================

The ten hold misses are the data inputs of leakage memory 0 that sign-off also reports. As on the
earlier tops, the views read hold out of the lanes about 10 ps better than flat timing, so a
chip-level hold check on these views must keep that margin at the lanes' outputs.

Release 1.9
-----------

``make views views-check NUM_CORES=6`` in the build of release 1.9 (commit 4016d12, runs/release.rst)
wrote both levels' views from its routed databases and read them back in about 15 minutes, beside
the run's last own checks. 0 of 18 checks failed. The output buffers beside their ports (commit 0903665, first built in release 1.8)
keep every output port's slew far under the kit's 320 ps at a 5 fF load::

    slow outputs: worst slew 87.3 ps, 0 over 320 ps
    typical outputs: worst slew 66.2 ps, 0 over 320 ps
    fast outputs: worst slew 56.8 ps, 0 over 320 ps

The register interface through the top's Liberty view, against the netlist with its SPEF:

=====================  ==================  ==================  ==================
model minus netlist    SS                  TT                  FF
=====================  ==================  ==================  ==================
setup, 69 inputs       -26.3 to -1.5 ps    -20.9 to -4.1 ps    -16.0 to -4.8 ps
setup, 38 outputs      +1.5 to +2.0 ps     +1.3 to +1.7 ps     +1.2 to +1.6 ps
hold, 69 inputs        -7.8 to +12.2 ps    -3.7 to +9.9 ps     -1.6 to +8.2 ps
hold, 38 outputs       +12.0 to +23.8 ps   +8.7 to +16.5 ps    +6.8 to +12.9 ps
=====================  ==================  ==================  ==================

The netlist's slack through the lane views is +10.8 ps of setup at SS and +18.9 ps of hold at FF,
as in sign-off.
