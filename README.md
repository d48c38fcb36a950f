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
had a whole sign-off run: the lane passes 24 checks and misses one shift-mode hold endpoint and the
clock-pin slew on three pins; the top's misses are listed below and in signoff/pending. RTL is
frozen at commit aaf55e3 (doc/specification.rst, "RTL freeze").

## Targets and results

Lane figures come from the whole sign-off run of the lane built with the flow of commit 98c520c
(runs/lane_signoff.rst, runs/signoff.csv). Top figures come from the top built on that lane with
the flow of commit c0d0a7c, whose steps read the link ports without budgets (runs/top_balance.rst,
runs/top_routing.rst), and judged with the constraints of e041fbf in its whole sign-off run
(runs/top_signoff.rst) and by the own checks.
Figures through the memories rest on the kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +91.1 ps, sign-off, both modes | runs/lane_signoff.rst |
| hold at FF, lane | no violation | met in func; shift -167.6 ps at chain 3's first flop (1 endpoint) | same |
| clk_core setup at SS, top | 1.0 GHz | -313.2 ps, 115 of 30,362 endpoints (missed); scan_out ports -316.1 ps | runs/top_signoff.rst |
| hold at FF, top | no violation | func -83.3 ps (link inputs, 1,032 endpoints); shift -229.7 ps at FF, -343.9 ps at SS (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | about 27,000 | 42,691 synthesized at W = 12 | signoff size check |
| cells at the top | about 15,000 | 42,529 synthesized | runs/top_size.rst |
| utilization in lanes | 54% | 56.9% of the rows routed (missed) | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| outline | 2:1 with a 30 x 30 um keep-out | 648.0 x 324.0 um, keep-out clear | scripts/check_layout |
| routing layers | lanes M1 to M6, top M7 | nothing above M6 in the lane, M7 at the top; keep-out clear | scripts/check_layout |
| SLVT share | at most 35% | lane 21.3%, top 12.5%, block 20.1% of cells | scripts/check_layout |
| insertion, lane | within 595 ps (plan: 260 ps) | clk_core 280.5 ps SS, 168.4 ps FF; clk_if 224.0 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps (plan: 65 ps) | clk_core 36.8 ps SS, 25.5 ps FF | scripts/clock_check |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 917.5 ps, clk_cfg 862.7 ps at SS (missed); clk_if 467.5 ps | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 255.7 ps at SS, 141.1 ps at FF; clk_if 105.4 ps at SS (missed); clk_cfg 72.5 ps | scripts/clock_check, top (the clk_cfg divider, on the trunk's first tap, counted as a source) |
| lane-pin spread | at most 25 ps | 21.9 ps at SS, 18.0 ps at FF; trunk 511 to 533 ps at SS, 300 to 318 ps at FF | scripts/clock_check, top |
| gated clk_core flops | at least 90% | 98.9% (54,836 of 55,460), each lane behind its gate | scripts/clock_check, top |
| clock-pin slew | ASAP7 60 ps at TT | lane 68.3 ps on 3 pins, top 347.7 ps on 37 pins (missed) | sign-off |
| static IR | 1% lane, 1% top | lane passes; top 1.33% on VDD, 1.34% on VSS (missed) | sign-off, top fed at the chip's feed points |
| DRC and LVS | clean | both levels pass | sign-off |
| power | from the workload | 42.2 mW a lane, 425.8 mW the block | sign-off |
| coverage | 90% of lines and branches | 100% and 100% (top configuration) | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 90% (18 of 20) | runs/mutants.rst |

## Closed

- Reference model and its vectors (`model/`, `tests/cases/`), bit-exact for W from 12 to 16.
- RTL of every unit at full size, rail width W = 12, frozen at commit aaf55e3.
- The self-checking bench: twelve runs, 100% line and branch coverage, 28 of 30 and 18 of 20
  mutants caught; it passes on the RTL, the synthesized and the routed netlists of both levels.
- Constraints for both levels in `func` and `shift`.
- The lane to GDS with its scan enable buffered and its scan ports buffered, and its whole
  sign-off run, in which 24 checks pass: bench, coverage, mutants, gate-level simulation,
  equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, IR, DRC,
  LVS, corners, parasitics, SDC, constraints and exceptions among them.
- The top's clk_core trunk and a tree whose branches are balanced by script to the lanes' flops
  (doc/trunk.rst, runs/top_balance.rst), hold and setup repaired one corner a session, routing
  without violation, fill and GDS with the eight lanes merged.
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `lane_wells`.
- `make signoff`, which rebuilds both levels to GDS and runs the command and those checks.

## Open

Every row of signoff/pending, and:

- The top's timing: setup -313 ps at SS into the leakage memory 1, whose gated branch is the latest
  of the tree and cannot be made earlier; hold at the link inputs (the hold ECO that repairs them did
  not finish its route); shift-mode hold of the hand-over registers (-344 ps at SS, not yet
  diagnosed); the clock-pin slew of the lanes' lock-up latches; slew and load limits on long nets.
- Insertion and block skew against the specification (figures above): the top's gated branches
  end at about 740 ps at SS with two gates in series, and the lanes are delayed to match them.
- IR drop at the top of 1.33% against 1%, which halving the M7 pitch moved only from 1.44%.
- The lane: one shift-mode hold endpoint at chain 3's first flop (-168 ps at FF), whose path in the
  routed lane holds no hold buffer although the step after the tree repaired it, and 68.3 ps of
  clock-pin slew at TT on three pins against 60 ps.
- Utilization of the routed lane, 56.9% against 54%, and cell counts far above the
  specification's estimates at both levels.
- The hold ECO on the routed top (`flow/lib/eco_hold.tcl`) repaired the link inputs (842 buffers)
  but its routing first stopped on DRT-1231 and then did not finish within the session; the top
  here is the routed database before the ECO, with its tap cells changed to the lanes' kind.
- The rtl check's registers at the top: each bank holds two unnamed flops whose inputs repeat
  those of named registers, for which the check finds no partner; gate-level simulation of both
  netlists passes. Not yet diagnosed further.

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
| `make top-final` | top through its trunk, clock tree, balance, hold and setup steps, routing, hold ECO and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and the own checks |
| `make check-clock-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone with an empty HOME; at commit 76cfca2: 17 passed, 0 failed) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core trunk, its gate positions and the latency split.
- runs/: the run table and a record of each run that decided something.
