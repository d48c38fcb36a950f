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

The design is not signed off. Both levels are routed to GDS without a routing violation and have
had a full sign-off run: the lane passes 23 checks and misses four, the top misses timing, clocks,
electrical limits and a few listed items (all in signoff/pending). RTL is frozen at commit aaf55e3
(doc/specification.rst, "RTL freeze").

## Targets and results

Lane figures come from the full sign-off run of the lane built at commit 400cd90 (runs/lane_signoff.rst,
runs/signoff.csv); top figures from the top built at commit e2a230c on that lane, its sign-off run
(in three parts with `--only`, runs/top_signoff.rst) and the own checks on it. Figures through the memories rest
on the kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +144.3 ps, sign-off, both modes | runs/lane_signoff.rst |
| hold at FF, lane | no violation | met in func; shift -195.7 ps at chain 3's ports | same |
| clk_core setup at SS, top | 1.0 GHz | -549.7 ps, 1,175 of 30,362 endpoints (missed) | top sign-off, runs/top_routing.rst |
| hold at FF, top | no violation | func -110.7 ps (lane results into the banks), shift -325.2 ps (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | about 27,000 | 42,691 synthesized at W = 12 | signoff size check |
| cells at the top | about 15,000 | 42,529 synthesized | runs/top_size.rst |
| utilization in lanes | 54% | 52.7% of the rows placed, 56.7% routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| outline | 2:1 with a 30 x 30 um keep-out | 648.0 x 324.0 um, keep-out clear | scripts/check_layout |
| routing layers | lanes M1 to M6, top M7 | nothing above M6 in the lane, M7 at the top; keep-out clear | scripts/check_layout |
| SLVT share | at most 35% | lane 21.5%, top 12.0%, block 20.1% of cells | scripts/check_layout |
| insertion, lane | within 595 ps (plan: 260 ps) | clk_core 281.3 ps SS, 166.7 ps FF; clk_if 206.9 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps (plan: 65 ps) | clk_core 38.1 ps SS, 24.1 ps FF | scripts/clock_check |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 1,015 ps, clk_cfg 900 ps at SS (missed); clk_if 458 ps | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 736 ps at SS (missed) | scripts/clock_check, top |
| lane-pin spread | at most 25 ps | 26.5 ps at SS (missed), 22.1 ps at FF; trunk 509 to 535 ps at SS | scripts/clock_check, top |
| gated clk_core flops | at least 90% | 98.9% (54,836 of 55,460), each lane behind its gate | scripts/clock_check, top |
| clock-pin slew | ASAP7 60 ps at TT | lane 63.8 ps on 4 pins, top 471 ps on 56 pins (missed) | sign-off |
| static IR | 1% lane, 1% top | lane passes; top 1.44% on VDD, 1.46% on VSS (missed) | sign-off, top fed at the chip's 357 feed points a rail |
| power | from the workload | 42.2 mW a lane | lane sign-off |
| coverage | 90% of lines and branches | 100% and 100% (top configuration) | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 90% (18 of 20) | runs/mutants.rst |

## Closed

- Reference model and its vectors (`model/`, `tests/cases/`), bit-exact for W from 12 to 16.
- RTL of every unit at full size, rail width W = 12, frozen at commit aaf55e3.
- The self-checking bench: twelve runs, 100% line and branch coverage, 28 of 30 and 18 of 20
  mutants caught; it passes on the RTL, the synthesized and the routed lane netlists.
- Constraints for both levels in `func` and `shift`.
- Floorplan, power grid, placement, clock tree, routing, fill and GDS of the lane; its full
  sign-off run, in which bench, coverage, mutants, gate-level simulation, equivalence, RTL
  match, structure, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
  SDC, constraints and exceptions pass.
- The top's clk_core trunk (doc/trunk.rst), clock tree, hold repair at the fast corner, routing
  without violation, fill and GDS with the eight lanes merged.
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`.
- `make signoff`, which rebuilds both levels to GDS and runs the command and those checks.

## Open

- Every row of signoff/pending.
- The routed lane's scan enable is unbuffered (193 ns of slew), and five scan ports have no
  buffer. The lane flow now leaves the scan enable free so that placement buffers it; that flow
  has been run to placement only.
- Shift-mode hold at the lane's chain 3 ports (-196 ps), which the flow does not repair.
- The top's DRC: the deck (429 windows) did not finish within the session, so the top has no DRC
  result yet.
- Insertion delay of 1,015 ps (clk_core) and 900 ps (clk_cfg) at SS against 595 and 420 ps, and
  736 ps of block skew: the top's own tree balances its gated branches poorly, and the lanes are
  delayed to match it (doc/trunk.rst).
- Utilization of the routed lane, 56.7% against 54%.
- Cell counts far above the specification's estimates at both levels.
- The top's timing: setup -549.7 ps at SS and hold misses in both modes, with a clock tree whose
  gated branches stand 736 ps apart at SS (runs/top_signoff.rst).
- Electrical limits at the top (long nets that the repair after global routing, now off, would
  have buffered), tap cells in the north strip, IR drop of 1.44% against 1%, two drivers on
  scan_out[8], and 465 registers that the rtl check finds different from the RTL, while gate-level
  simulation of both netlists passes.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
and Python 3 with NumPy.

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
| `make top-final` | top through its trunk, clock tree, hold step, routing and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and the own checks |
| `make check-clock-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone at commit 2ec53ed with an empty HOME: 17 passed, 0 failed) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core trunk, its gate positions and the latency split.
- runs/: the run table and a record of each run that decided something.
