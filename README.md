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

The design is not signed off. The lane signs off: its whole sign-off run ends in SIGNOFF PASS with
27 checks (flow of commit faf3b78, runs/lane_signoff.rst). The top is routed to GDS without a routing
violation and has had a whole sign-off run before the ECO stage that follows its routing. After
the ECO, which left 123 of its own nets unrouted, it has had a run of every check but DRC; the
misses of that run are in signoff/pending. RTL is frozen at commit aaf55e3
(doc/specification.rst, "RTL freeze").

## Targets and results

Lane figures come from the whole sign-off run of the lane built with the flow of commit faf3b78
(runs/lane_signoff.rst, runs/signoff.csv). Top figures come from the third routed top, built on
that lane with the flow of commit faf3b78 up to detailed routing and judged, before its ECO, by a
whole sign-off run with the constraints of commit 9d2d633 and by the own checks
(runs/top_signoff.rst). The causes found and mended in this round are in runs/shift_hold.rst.
Figures through the memories rest on the kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +45.1 ps, sign-off, both modes | runs/lane_signoff.rst |
| hold at FF, lane | no violation | +5.5 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | -309.6 ps, 212 of 30,362 endpoints, before the ECO; -95.4 ps, 312 endpoints, after it with 123 nets unrouted (missed) | runs/top_signoff.rst |
| hold at FF, top | no violation | -124.4 ps, 1,786 endpoints in func and shift, before the ECO; -49.4 ps, 11 endpoints, after it (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | about 27,000 | 42,691 synthesized at W = 12 | signoff size check |
| cells at the top | about 15,000 | 42,529 synthesized | runs/top_size.rst |
| utilization in lanes | 54% | 57.3% of the rows routed (missed) | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| outline | 2:1 with a 30 x 30 um keep-out | 648.0 x 324.0 um, keep-out clear | scripts/check_layout |
| routing layers | lanes M1 to M6, top M7 | nothing above M6 in the lane, M7 at the top; keep-out clear | scripts/check_layout |
| SLVT share | at most 35% | lane 21.2%, top 12.3%, block 19.9% of cells | scripts/check_layout |
| insertion, lane | within 595 ps (plan: 260 ps) | clk_core 272.5 ps SS, 160.6 ps FF; clk_if 224.7 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps (plan: 65 ps) | clk_core 24.7 ps SS, 12.8 ps FF; clk_if 40.3 ps SS | scripts/clock_check |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 943.1 ps, clk_cfg 919.6 ps at SS (missed); clk_if 469.6 ps | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 261.0 ps at SS, 230.5 ps at FF; clk_if 107.1 ps, clk_cfg 106.4 ps at SS (missed) | scripts/clock_check, top (the clk_cfg divider counted as that clock's source) |
| lane-pin spread | at most 25 ps | 29.6 ps at SS (missed), 19.3 ps at FF | scripts/clock_check, top |
| gated clk_core flops | at least 90% | 98.9% (54,836 of 55,460), each lane behind its gate | scripts/clock_check, top |
| clock-pin slew | ASAP7 60 ps at TT | lane met; top 322.8 ps on 7 pins of one drain leaf (missed) | sign-off |
| static IR | 1% lane, 1% top | lane passes; top 0.88% on VDD, 0.93% on VSS | sign-off, top fed at the chip's feed points |
| DRC and LVS | clean | both levels pass (the top's deck samples 429 of 2,145 windows) | sign-off |
| power | from the workload | 42.2 mW a lane, 426.6 mW the block | sign-off |
| coverage | 90% of lines and branches | 100% and 100% (top configuration) | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 90% (18 of 20) | runs/mutants.rst |

## Closed

- Reference model and its vectors (`model/`, `tests/cases/`), bit-exact for W from 12 to 16.
- RTL of every unit at full size, rail width W = 12, frozen at commit aaf55e3.
- The self-checking bench: twelve runs, 100% line and branch coverage, 28 of 30 and 18 of 20
  mutants caught; it passes on the RTL, the synthesized and the routed netlists of both levels.
- Constraints for both levels in `func` and `shift`.
- The lane: routed to GDS and signed off (SIGNOFF PASS, 27 checks), with its memories on leaf
  buffers of their own, shift-mode hold repaired with the gated registers timed, and a shift-mode
  hold ECO on the extracted wires of the routed lane.
- The top's clk_core trunk and a tree whose branches are balanced by script to the lanes' flops,
  with clk_cfg balanced in shift mode as well (doc/trunk.rst), hold and setup repaired one corner a
  session, routing without violation, fill and GDS with the eight lanes merged.
- The top's shift-mode hold at the hand-over registers, its clock-pin slew at the lock-up latches,
  setup into the leakage memory 1, the scan_out bound and static IR (0.88%), which its sign-off
  run before the ECO passes or no longer reports.
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `lane_wells`.
- `make signoff`, which rebuilds both levels to GDS and runs the command and those checks.

## Open

Every row of signoff/pending, and:

- The top after its ECO. The ECO stage after routing (`flow/lib/eco_hold.tcl`) repairs slew, load
  and setup at SS and then hold at FF with the routed wires (123 buffers and 77 resized cells, then
  3,179 hold buffers), and routes the top again. Its first route finished clean but lost the
  database on a placement check (7 cells that the slow-corner step had resized in place); the
  second routed clean, but the 123 nets of the slow-corner step stayed unrouted, since the hold
  step's incremental global route gave them no guides. Sign-off reports them as opens (routing,
  LVS) and without parasitics, and times setup at -95.4 ps and hold at -49.4 ps with them. The
  script now routes globally in full, which has not yet been run. DRC was not run on this top.
- The top's timing: setup into the window-access registers from `u_clocking/cfg_reset_q` after the
  ECO (-310 ps in the drain's chain before it), and hold from the window into the banks' stage
  registers (-124 ps at FF from the banks into the drain before it).
- Clock-pin slew on one leaf of the drain region (322.8 ps on 7 pins), whose registers stand
  105 um apart; the top flow has no step that buffers far sinks, as the lane flow has.
- Insertion, block skew and now the lane-pin spread against the specification (figures above):
  the top's gated branches end at about 740 ps at SS with two gates in series, and the lanes are
  delayed to match them.
- Slew on long nets of the top (200 pins at SS after the ECO, 706 before it, worst on bank 4's scan
  enable).
- Utilization of the routed lane, 57.3% against 54%, and cell counts far above the
  specification's estimates at both levels.
- The rtl check's registers at the top: in each bank `read_kind1` differs and two flops without a
  source attribute have no partner, and the drain's tag arrays carry their bits under other
  indices in the netlist. Gate-level simulation of both netlists passes.
- Flat timing (`scripts/flat_timing`) of the top after its ECO: func setup -95.4 ps at SS, func
  hold -49.4 ps at FF, shift hold -74.0 ps at FF on 638 endpoints, where sign-off, with the lanes'
  views, reads -49.4 ps on 11.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and the own checks |
| `make check-clock-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone with an empty HOME; at commit c906348: 16 passed, and the bench step stopped on a pending row with a two-word reason, mended in 03d0e96, where that step passes again) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core trunk, its gate positions and the latency split.
- runs/: the run table and a record of each run that decided something.
