# Dalaman-RFFT

Dalaman-RFFT is the eight-lane range processor of an automotive imaging radar chip, in ASAP7 at
1.0 GHz. Each lane takes one front end's four receive channels as 12-bit I/Q over a link, resamples
every chirp onto a common range-bin grid with a piecewise-parabolic Farrow interpolator, applies a
window and transforms the chirp with a radix-2^3/2^2 delay-feedback FFT of 128 or 256 points at
one complex sample per cycle. The top level subtracts the near-bin leakage, undoes the FFT's
bit-reversed order in one bank a lane and drains the bins east as a 256-bit valid/ready stream,
tagged by profile, chirp and lane. The block is hardened as eight copies of `rfft_lane` under
`rfft_top`, with 43 SRAM macros.

![rfft_top, routed](runs/rfft_top_final.png)

The design is not signed off. Release 1.1 is one `make signoff` from a clean checkout of commit
defc921 (runs/release.rst). In it the lane signs off, SIGNOFF PASS with 28 checks, bit for bit the
lane of release 1.0 and of runs/lane_signoff.rst (clock tree 207.9 ps at SS, 53.0% of its rows
routed). The top, built from synthesis to GDS in the same run, ends SIGNOFF FAIL with 24 checks
passed. Against release 1.0 its setup miss fell from -147.4 ps on 37 endpoints to -37.8 ps on 2,
hold from -78.3 ps on 278 endpoints to -6.9 ps on 12, and slew from 405 to 178 pins, while one
routing spacing violation at the clk_core keep-out appeared. It still misses load on one pin,
clock-pin slew, IR drop, block skew and clk_cfg insertion and skew. The own scripts pass on the
lane, and on the top check_layout, lane_wells, scan_shift and reset_four_state pass while
clock_check and flat_timing fail. The misses
are in signoff/pending and under Open below.

Release 1.1: commit defc921, one `make signoff` from a clean checkout. rfft_lane SIGNOFF PASS,
rfft_top SIGNOFF FAIL; own scripts pass on the lane, and on the top check_layout, lane_wells,
scan_shift and reset_four_state pass while clock_check and flat_timing fail (runs/release.rst). Release 1.0 (commit f1c63de) is recorded in
the same file.

## Targets and results

Every figure comes from release 1.1: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout
of commit defc921, with the sign-off command's runs (runs/signoff.csv) and the own scripts
(runs/release.rst), unless the row names another source. Figures through the memories rest on the
kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +49.0 ps, sign-off, both modes | runs/release.rst |
| hold at FF, lane | no violation | +1.1 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | -37.8 ps, 2 of 30,355 endpoints, the drain's pass_beat[3] select into its chain registers (missed) | runs/release.rst |
| hold, top | no violation | -6.9 ps at FF in both modes on 12 endpoints of the leakage region; met at SS and TT (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | 42,691 synthesized, 44,009 placed (doc/specification.rst) | 42,691 synthesized | signoff size check |
| cells at the top | 43,748 synthesized, 57,483 placed | 43,748 synthesized | signoff size check |
| die area | lane at most 13,860 um2, top at most 209,952 um2 | lane 13,606 um2 (67.824 x 200.61 um); top 648.0 x 324.0 um | signoff goals |
| utilization in lanes | 54% | 53.0% of the rows routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| SLVT share | at most 35% | lane 23.2%, top 17.7%, block 22.4% | scripts/check_layout |
| insertion, lane | within 595 ps (budget 220 ps) | clk_core 207.9 ps SS, 149.0 ps FF; clk_if 170.5 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps | clk_core 35.1 ps SS, 42.3 ps FF; clk_if 20.5 ps SS | scripts/clock_check |
| lane-pin spread | at most 25 ps at SS and FF | 11.1 ps SS, 8.9 ps FF | scripts/clock_check, top |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 502.4 ps SS, 376.7 ps FF; clk_if 335.6 ps SS; clk_cfg 476.1 ps SS (missed), 337.1 ps FF | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 111.8 ps SS, 126.6 ps FF (missed); clk_if 57.4 ps SS; clk_cfg 126.4 ps SS, 104.8 ps FF (missed) | same |
| gate enables | from registers, at most four gates | 33 gates, each from registers within four gates (repair buffers counted), slack met at SS and FF | same |
| gated clk_core flops | at least 90% | 98.9% (54,817 of 55,449) | same |
| clock-pin slew | ASAP7 60 ps at TT | lane met; top 113.3 ps on 24 pins of one clk_cfg leaf (missed) | sign-off |
| static IR | 1% lane, 1% top | lane passes (0.88%); top 1.23% on VDD and 1.13% on VSS at the drain's clock buffers beside the leakage memory 0 (missed) | sign-off |
| DRC and LVS | clean | lane passes both; top DRC passes on the deck's 429 of 2,145 windows, LVS passes; routing check: one M4 spacing violation at the keep-out (missed) | sign-off |
| flat timing | both modes at SS and FF | func setup -37.8 ps, func hold -6.9 ps (21 endpoints), shift setup met, shift hold -39.6 ps (65, -39.6 ps inside lane 7 on the FIFO pointer synchronizers, -3.2 ps from lane 4 into bank 4) (missed) | scripts/flat_timing |
| coverage | 90% of lines and branches | 100% and 100% (top configuration); 99.2% and 98.0% in the lane's own run | signoff coverage |
| mutants | 85% of 30, 70% of 20 | top 93% (28 of 30), 95% (19 of 20), survivors 19, 24 and 90; lane 90% (27 of 30), 85% (17 of 20) at the release commit, 100% of 20 with the bench and lane bench after it (runs/mutants.rst) | signoff mutants |

## Closed

- Reference model and its vectors (`model/`, `tests/cases/`), bit-exact for W from 12 to 16.
- RTL of every unit at full size, rail width W = 12. After the freeze at commit aaf55e3 four changes
  were made, each with its reason (doc/specification.rst, "RTL freeze"): packed register arrays in
  the banks and the drain, so that the top's netlist keeps the RTL's registers (the rtl check on
  the routed top passes); the drain's port register on a multiplexer instead of a clock gate
  whose enable came from out_ready; the configuration reset from eight register copies; and a copy
  of the clk_cfg divider on the balanced clock for the hand-over phase.
- The self-checking bench: twelve runs, 100% line and branch coverage.
- Constraints for both levels in `func` and `shift`.
- The lane: clock tree driven from its pin (207.9 ps at SS), hold repaired with delay cells, routed
  at 53.0% of its rows, and signed off (SIGNOFF PASS, 28 checks).
- The top's clock structure and its latency budget (doc/trunk.rst), reviewed before its build
  against the requirements (doc/design_review.rst, C1 to C12). In release 1.1 clk_core reaches its
  latest register at 502.4 ps at SS, the lane pins agree within 11.1 ps, and every regional gate's
  enable comes from a register within four gates.
- The top of release 1.1 built from synthesis to GDS in one run, routed, repaired by its ECO in two
  rounds (slew, load and setup at SS; shift-mode hold at SS and FF; hold at SS; stronger last cells
  on the balance chains; hold at FF with a route of the whole top; then the scan-tree step, a
  second design step and the four hold steps again) and finished with the lanes merged; its DRC,
  LVS, equivalence, rtl, structure, crossings, parasitics and gate-level simulation checks pass,
  and hold at SS and TT is met in both modes.
- The gate-enable check traces each enable through repair buffers to its register and matches
  each copy of a gate to its original (`make check-clock-copy-fail` shows it reject a copy whose
  enable leads elsewhere).
- Hand-off views: `make views` writes the lane's and the top's database, GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and SDC into build/views, and `make views-check` reads each back
  (runs/handoff.rst; 0 of 15 checks failed on release 1.0's databases, not yet rebuilt for release 1.1). Integration notes in
  doc/integration.rst.
- Release 1.0 (commit f1c63de) and release 1.1 (commit defc921), each one `make signoff` from a
  clean checkout (runs/release.rst).
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `lane_wells`.

## Open

Every row of signoff/pending, from release 1.1, and:

- Setup in the drain (-37.8 ps at SS, 2 endpoints): the `pass_beat[3]` select reaches 256 chain
  registers through wire buffers whose last nets edge at up to 0.61 ns after the last route, the
  worst of the 178 slew misses at SS. One hold buffer drives 23.3 fF against 23.04 fF.
- Hold at FF in both modes (-6.9 ps, 12 endpoints of the leakage region and one window control
  register): the last hold step repairs to +10 ps and the route of the whole top that follows it
  moves these paths by up to 17 ps. Only the nets that a step changes should be routed again, but
  an incremental route of a routed top in a fresh session made the detailed router take guides
  for every net (616,391) and reroute it all, and was stopped (runs/release.rst).
- One routing spacing violation on M4 between `u_window/mem_rdata[69]` and the clk_core keep-out:
  the window memory's pins below the keep-out's north edge leave through a 2.16 um channel.
- Block skew (111.8 ps at SS, 126.6 ps at FF) and the IR hotspot (1.23% on VDD): the two upper
  buffers of the drain's `local_gate_5` tree stand 35 to 40 um east of their leaves, drawn there by
  three outlying loads, and the drain's registers end at 502.4 ps.
- Clock-pin slew (113.3 ps at TT): one clk_cfg leaf drives registers up to 31 um away on the lower
  metal, inside the 40 um within which a register keeps its leaf.
- clk_cfg insertion (476.1 ps against 420 ps) and skew (126.4 ps at SS, 104.8 ps at FF); 311.7 ps of
  the insertion lies between the clk_cfg mux and the latest register, over the 171 um wire to the
  register tree's root.
- Flat timing in shift mode at FF (-39.6 ps, 65 endpoints): inside lane 7, from the FIFO's read
  pointer on clk_core into its synchronizer on clk_if, because lane 7's clk_if pin stands later
  against its clk_core pin than the lane's shift constraints allow; the chain that brings the two
  pins together is sized at SS only, from BUFx2 cells that scale differently from the trunk.
- The lane's hold margin of 1.1 ps, under the 4 to 6 ps by which flat timing has read hold inside
  a block worse than alone; two flat hold endpoints inside the lanes read -0.4 ps and -0.2 ps.
- The lane's mutant draw at the release commit left six survivors. After it, the bench checks the
  frames of a lane that sits out and a lane bench of its own drives the lane's ports
  (tb/lane/rfft_lane_tb.sv), which catch 102, 104 and 94; 18 and 24 change `res_data` only while
  `res_valid` is low, and 27 is equivalent under the interface's command spacing
  (runs/mutants.rst). No release has run with them.
- The top's Liberty view has no timing for the AXI4-Lite ports (forwarded clock), and SPEF is one
  file for every corner since the kit's extraction rules hold one model.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
and Python 3 with NumPy and the klayout module (scripts/lane_wells).

The test command, which CI runs:

    signoff run signoff/rfft_top.toml --only lock,design,bench,coverage,mutants

Other commands:

| command | what it does |
| --- | --- |
| `python3 model/check_model.py` | the model's self-test |
| `python3 model/check_cases.py` | regenerates tests/cases and compares |
| `make lane-place lane-abstract` | lane from RTL to placement, and its views for the top |
| `make lane-final lane-views` | lane to GDS, and the routed lane's views one corner a session |
| `make top-place` | top from RTL to placement with the lanes as abstracts |
| `make top-final` | top through its trunk, clock tree, balance, hold and setup steps, routing, the ECO (slew, setup and hold on the routed wires) and GDS |
| `make signoff` | both levels from a clean checkout to GDS (lane at 6 threads, top at 10), the sign-off command and the own checks; the lane's checks run beside the top's build; about 4 hours on an idle machine, 5 h 10 min for release 1.1 beside other runs |
| `make views views-check` | the hand-off views of both levels into build/views, and their read-back |
| `make check-clock-fail check-clock-enable-fail check-clock-copy-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone with an empty HOME; at commit 98b580b: 17 passed, 0 failed, in 23 minutes beside the release run) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core trunk, its gate positions and the latency split.
- runs/: the run table and a record of each run that decided something.
