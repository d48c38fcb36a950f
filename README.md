# Dalaman-RFFT

Dalaman-RFFT is the eight-lane range processor of an automotive imaging radar chip, in ASAP7 at
1.0 GHz. Each lane takes one front end's four receive channels as 12-bit I/Q over a link, resamples
every chirp onto a common range-bin grid with a piecewise-parabolic Farrow interpolator, applies a
window and transforms the chirp with a radix-2^3/2^2 delay-feedback FFT of 128 or 256 points at
one complex sample per cycle. The top level subtracts the near-bin leakage, undoes the FFT's
bit-reversed order in one bank a lane and drains the bins east as a 256-bit valid/ready stream,
tagged by profile, chirp and lane. The block is hardened as eight copies of `rfft_lane` under
`rfft_top`, with 43 SRAM macros.

![placed rfft_top](runs/rfft_top_place.png)

The design is not signed off. Both levels are synthesized and placed at full size with timing met
at the slow corner with ideal clocks; clock trees, routing and the full sign-off run are the next
work.

## Targets and results

Figures come from the placement runs of commit 450f08b (runs/runs.rst) and the bench at the
commit that carries this README. Placement figures use ideal clocks and are not sign-off figures.
Figures through the memories rest on the kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | WNS +150.2 ps, placed | runs/lane_placement.rst |
| clk_core setup at SS, top | 1.0 GHz | WNS +0.6 ps, placed | runs/top_placement.rst |
| clk_if and clk_cfg setup at SS | 500 MHz | lane clk_if +276.7 ps, top clk_if +139.8 ps, clk_cfg +259.1 ps | same |
| hold at FF | no violation | lane -12.7 ps, top -10.8 ps, before hold repair | same |
| shift mode at SS | 100 MHz | clk_scan +4,400 ps; one max-delay path -602.5 ps before the tree | runs/top_placement.rst |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | about 27,000 | 42,738 synthesized at W = 12 | runs/rail_width.rst |
| cells at the top | about 15,000 | 42,529 synthesized | runs/top_size.rst |
| utilization in lanes | 54% | 52.6% of the rows, placed | runs/lane_placement.rst |
| channels between lanes | at most 12 um | 11.664 um | runs/top_placement.rst |
| outline | 2:1 with a 30 x 30 um keep-out | 648.0 x 324.0 um, keep-out clear | `make top-check-floorplan` |
| routing layers | lanes M1 to M6, top M7 | flow settings M6 and M7 | `make check-floorplan` |
| SLVT share | at most 35% | lane 28.6%, top 16.6% of cells | synthesis reports |
| insertion, skew, lane-pin spread | 595/420 ps, 80/100 ps, 25 ps | not measured: no clock tree yet | |
| gated clk_core flops | at least 90% | not measured | |
| static IR | 1% lane, 1% top | not measured | |
| mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 90% (18 of 20) | runs/mutants.rst |

## Closed

- Reference model and its vectors (`model/`, `tests/cases/`), bit-exact for W from 12 to 16.
- RTL of every unit at full size, rail width W = 12 (the width in 12..16 nearest the lane
  estimate).
- The self-checking bench: twelve runs covering the workload, each reset alone and together, marker
  loss and late markers, stalls, length changes, pauses, table loads and interrupts.
- Constraints for both levels in `func` and `shift`.
- Floorplan, macro and pin placement, power grid and placement of both levels, with scan flops and
  clock gates in the placed design.
- Early sign-off (`signoff run --early`) of both levels on their placed databases.
- Mutants: the bench catches 28 of 30 drawn mutants and 18 of 20 in control logic.

## Open

- Every row of signoff/pending.
- Cell counts far above the specification's estimates at both levels (runs/rail_width.rst,
  runs/top_size.rst).
- Clock trees, routing, GDS and the full sign-off run at both levels. Without them the insertion,
  skew, lane-pin spread, gated-flop share, clock slew, IR and DRC/LVS targets are unmeasured.
- The project's own scripts for those targets, the scan shift simulation through every chain and the
  four-state reset simulation do not exist yet.
- Hold at the fast corner (before repair), and the shift-mode path to `clk_cfg_out`.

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
| `make top-place` | top from RTL to placement with the lanes as abstracts |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 18 minutes from a clean clone at commit 0d246a1: 13 passed, 0 failed) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- runs/: the run table and a record of each run that decided something.
