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

The design is not signed off. Release 1.0 is one `make signoff` from a clean checkout of commit
f1c63de (runs/release.rst). In it the lane signs off, SIGNOFF PASS with 28 checks, and it is bit
for bit the lane of runs/lane_signoff.rst (clock tree 207.9 ps at SS, 53.0% of its rows routed).
The top, built from synthesis to GDS in the same run, ends SIGNOFF FAIL with 25 checks passed,
DRC, LVS, equivalence and the mutants among them. It misses setup and hold in both modes, slew,
load, clock-pin slew, IR drop, block skew and clk_cfg insertion. The own scripts pass on the lane,
and on the top check_layout, lane_wells, scan_shift and reset_four_state pass while clock_check
and flat_timing fail. The misses are in signoff/pending and under Open below. The fifth top of
the same clock structure (runs/top_signoff.rst, flow of commit 91cabe7) had come closer in a
build of its own (setup -83.7 ps, hold -12.0 ps, block skew at SS 99.9 ps).

Release 1.0: commit f1c63de, one `make signoff` from a clean checkout. rfft_lane SIGNOFF PASS,
rfft_top SIGNOFF FAIL; own scripts pass on the lane, and on the top check_layout, lane_wells,
scan_shift and reset_four_state pass while clock_check and flat_timing fail (runs/release.rst).

## Targets and results

Every figure comes from release 1.0: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout
of commit f1c63de, with the sign-off command's runs (runs/signoff.csv) and the own scripts
(runs/release.rst). Figures through the memories rest on the kit's single typical SRAM views and
are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +49.0 ps, sign-off, both modes | runs/lane_signoff.rst |
| hold at FF, lane | no violation | +1.1 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | -147.4 ps, 37 of 30,355 endpoints: 28 clk_cfg registers fed from clk_core, 9 on clk_core in the drain and a bank (missed) | runs/release.rst |
| hold, top | no violation | func -48.8 ps at FF on 245 endpoints, -25.1 ps at SS and -27.2 ps at TT on AXI4-Lite inputs; shift -78.3 ps at FF on 278, -78.3 ps at SS, -79.2 ps at TT (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | 42,691 synthesized, 44,009 placed (doc/specification.rst) | 42,691 synthesized | signoff size check |
| cells at the top | 43,748 synthesized, 57,483 placed | 43,748 synthesized, 59,785 in the routed top | signoff size check, figures |
| die area | lane at most 13,860 um2, top at most 209,952 um2 | lane 13,606 um2 (67.824 x 200.61 um); top 648.0 x 324.0 um | signoff goals |
| utilization in lanes | 54% | 53.0% of the rows routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| SLVT share | at most 35% | lane 23.2%, top 18.1%, block 22.5% | scripts/check_layout |
| insertion, lane | within 595 ps (budget 220 ps) | clk_core 207.9 ps SS, 149.0 ps FF; clk_if 170.5 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps | clk_core 35.1 ps SS, 42.3 ps FF; clk_if 20.5 ps SS | scripts/clock_check |
| lane-pin spread | at most 25 ps at SS and FF | 11.5 ps SS, 9.9 ps FF | scripts/clock_check, top |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 544.5 ps SS, 415.2 ps FF; clk_if 335.6 ps SS; clk_cfg 493.2 ps SS (missed), 350.5 ps FF | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 151.1 ps SS, 162.9 ps FF (missed); clk_if 57.4 ps SS; clk_cfg 108.3 ps SS (missed), 88.4 ps FF | same |
| gate enables | from registers, at most four gates | 33 gates, each from registers within four gates (repair buffers counted), slack met at SS and FF | same |
| gated clk_core flops | at least 90% | 98.9% (54,817 of 55,449) | same |
| clock-pin slew | ASAP7 60 ps at TT | lane met; top 125.7 ps on 22 pins, the worst at the leakage gate's enable register (missed) | sign-off |
| static IR | 1% lane, 1% top | lane passes (0.88%); top 1.24% on VDD and 1.13% on VSS at the drain's clock buffers beside the leakage memory 0 (missed) | sign-off |
| DRC and LVS | clean | lane passes both; top DRC passes on the deck's 429 of 2,145 windows, LVS passes | sign-off |
| flat timing | both modes at SS and FF | func setup -147.4 ps, func hold -48.8 ps, shift setup met, shift hold -78.3 ps (-35.3 ps inside the lanes) (missed) | scripts/flat_timing |
| coverage | 90% of lines and branches | 100% and 100% (top configuration); 99.2% and 98.0% in the lane's own run | signoff coverage |
| mutants | 85% of 30, 70% of 20 | top 93% (28 of 30), 95% (19 of 20), survivors 19, 24 and 90; lane 90% (27 of 30), 85% (17 of 20); survivors in runs/mutants.rst | signoff mutants |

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
  against the requirements (doc/design_review.rst, C1 to C12). In release 1.0 clk_core reaches its
  latest register at 544.5 ps at SS, the lane pins agree within 11.5 ps, and every regional gate's
  enable comes from a register within four gates.
- The top of release 1.0 built from synthesis in 97 minutes, routed to 0 violations, repaired by
  its ECO (slew, load and setup at SS; shift-mode hold at SS and FF; hold at SS; stronger last
  cells on the balance chains; hold at FF with a route of the whole top) and finished to GDS with
  the lanes merged; its DRC, LVS, equivalence, rtl, structure, crossings, routing, parasitics and
  gate-level simulation checks pass.
- The gate-enable check traces each enable through repair buffers to its register and matches
  each copy of a gate to its original (`make check-clock-copy-fail` shows it reject a copy whose
  enable leads elsewhere).
- Hand-off views: `make views` writes the lane's and the top's database, GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and SDC into build/views, and `make views-check` reads each back
  (runs/handoff.rst; 0 of 15 checks failed on the release's databases). Integration notes in
  doc/integration.rst.
- Release 1.0: one `make signoff` from a clean checkout of commit f1c63de (runs/release.rst).
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `lane_wells`.

## Open

Every row of signoff/pending, from release 1.0, and:

- Setup into clk_cfg registers of `u_regs` from clk_core registers (28 endpoints, -147.4 ps):
  clk_cfg leads clk_core at those registers, which their one clk_core cycle loses. The other 9
  setup endpoints are on clk_core in the drain and a bank (-77.8 ps).
- Block skew (151.1 ps at SS, 162.9 ps at FF) and the func hold misses at FF from the banks into
  the drain (-48.8 ps, 245 endpoints): the two buffers above the leaves of the drain's
  `local_gate_5` tree stand together at the row ends beside the leakage memory 0, up to 68 um from
  their leaves, and the drain's registers end at 544.5 ps. The same buffers make the IR hotspot
  (1.24% on VDD).
- Shift-mode hold into clk_cfg's window-access registers (-78.3 ps at FF): the shift chain ahead
  of the clk_cfg mux makes clk_cfg's registers later than clk_core's in shift mode. Inside the
  lanes, shift hold on the FIFO pointer synchronizers reads -35.3 ps in flat timing.
- Hold on the AXI4-Lite write inputs against the forwarded clk_cfg_out (-25.1 ps at SS, -27.2 ps
  at TT).
- Slew at 405 pins at SS: weak OAI22x1 drivers of the drain drive 26 to 35 um to long-wire buffers
  at the north edge of the clk_core keep-out. One hold buffer drives 24.0 fF against 23.04 fF.
- Clock-pin slew (125.7 ps at TT, 22 pins) behind several clock nets.
- clk_cfg insertion (493.2 ps against 420 ps) and skew at SS (108.3 ps); the AXI4-Lite registers
  at the west edge are the latest, 324.6 ps from the clk_cfg mux.
- The release build came out worse than the fifth top at the same clock structure in hold and
  setup. Its ECO ran the drive step ahead of the fast hold step and kept the HB delay cells out
  of slew and setup repair, and its top was built at a single thread count of 10, so placement
  and routing differ from the fifth top's throughout; the hold repair at FF now sees the final
  clock cells but still runs before the last route.
- The flow after the release (commit 9995324) adds a second round of the hold steps on the
  routed top. Run by hand on the release's routed top with the same steps, it took func hold at FF
  from 245 misses to 38 and shift hold at FF from -78.3 ps to -38.0 ps, with the AXI4-Lite inputs
  now the worst (-46.8 ps), judged by the sign-off command's slack, clocks, electrical and routing
  checks only (runs/release.rst). No clean build of that flow has run.
- The step table of `make signoff` at the release commit marks the lane's sign-off step FAIL
  although the command reads SIGNOFF PASS (its test wanted the verdict line alone); mended in
  commit d4c9cc5.
- The lane's hold margin of 1.1 ps, under the 4 to 6 ps by which flat timing has read hold inside
  a block worse than alone; two flat hold endpoints inside the lanes read -0.4 ps.
- The lane's mutant draw leaves six survivors without a test of their own (runs/mutants.rst).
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
| `make signoff` | both levels from a clean checkout to GDS (lane at 6 threads, top at 10), the sign-off command and the own checks; the lane's checks run beside the top's build; about 4 hours |
| `make views views-check` | the hand-off views of both levels into build/views, and their read-back |
| `make check-clock-fail check-clock-enable-fail check-clock-copy-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone with an empty HOME; at commit 2e6cf5d: 17 passed, 0 failed) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core trunk, its gate positions and the latency split.
- runs/: the run table and a record of each run that decided something.
