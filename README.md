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
28 checks (lane flow of commit 10a22dc, runs/lane_signoff.rst), with a clock tree of 207.9 ps at SS
and 53.0% of its rows routed. The top was rebuilt as the fifth top on the RTL of commit cdda388 with
the flow of commit 91cabe7: an SLVT trunk and tree whose balance reads a global route and the
routed lane's measured flop arrivals (runs/top_clock_tree.rst, doc/trunk.rst), routed without a
violation, repaired by its ECO and judged by one whole sign-off run and the own scripts
(runs/top_signoff.rst). Its clk_core insertion (494.7 ps) and block skew at SS (99.9 ps) now meet
the specification; setup, hold, slew, load, clock-pin slew, IR drop, clk_cfg insertion and the
block skew at FF miss it. The whole run ends SIGNOFF FAIL with 25 checks passed, DRC and LVS
among them: its slack check failed on three rows of the earlier pending list that no longer fail,
which were removed, and the slack, clocks and electrical checks then end OPEN on a second run of
those three. The misses are in signoff/pending.

## Targets and results

Lane figures come from the whole sign-off run of the lane built with the flow of commit 10a22dc
(runs/lane_signoff.rst, runs/signoff.csv) and from the own scripts on that lane. Top figures come
from the fifth top (RTL of commit cdda388, flow of commit 91cabe7), judged by the whole run
``signoff run signoff/rfft_top.toml -j 10 --record`` and by the own scripts (runs/top_signoff.rst).
Figures through the memories rest on the kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +49.0 ps, sign-off, both modes | runs/lane_signoff.rst |
| hold at FF, lane | no violation | +1.1 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | -83.7 ps, 35 of 30,356 endpoints: 22 clk_cfg registers fed from clk_core, 7 in the drain, 6 in bank 3 (missed) | runs/top_signoff.rst |
| hold, top | no violation | func -12.0 ps at FF on 32 endpoints and -0.2 ps at TT on one AXI4-Lite input; shift -12.0 ps at FF on 34; met at SS in both modes (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | 42,691 synthesized, 44,009 placed (doc/specification.rst) | 42,691 synthesized | signoff size check |
| cells at the top | 43,748 synthesized, 57,483 placed | 43,748 synthesized | signoff size check |
| die area | lane at most 13,860 um2, top at most 209,952 um2 | lane 13,606 um2 (67.824 x 200.61 um); top 648.0 x 324.0 um | signoff goals |
| utilization in lanes | 54% | 53.0% of the rows routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| SLVT share | at most 35% | lane 23.2%, top 17.1%, block 22.3% | scripts/check_layout |
| insertion, lane | within 595 ps (budget 220 ps) | clk_core 207.9 ps SS, 149.0 ps FF; clk_if 170.5 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps | clk_core 35.1 ps SS, 42.3 ps FF; clk_if 20.5 ps SS | scripts/clock_check |
| lane-pin spread | at most 25 ps at SS and FF | 7.7 ps SS, 6.6 ps FF | scripts/clock_check, top |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 494.7 ps SS, 370.0 ps FF; clk_if 335.6 ps SS; clk_cfg 473.6 ps SS (missed), 334.1 ps FF | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 99.9 ps SS, 116.5 ps FF (missed); clk_if 57.4 ps SS; clk_cfg 119.6 ps SS (missed), 98.5 ps FF | same |
| gate enables | from registers, at most four gates | 34 gates, each from registers within four gates (repair buffers counted), slack met at SS and FF | same |
| gated clk_core flops | at least 90% | 98.9% (54,817 of 55,449) | same |
| clock-pin slew | ASAP7 60 ps at TT | lane met; top 96.8 ps on 20 pins, the worst on one clk_cfg leaf (missed) | sign-off |
| static IR | 1% lane, 1% top | lane passes; top 1.14% on VDD and 1.09% on VSS at one spot beside the leakage memory 0 (missed) | sign-off |
| DRC and LVS | clean | lane passes both; top DRC passes on the deck's 429 of 2,145 windows, LVS passes | sign-off |
| flat timing | both modes at SS and FF | func setup -83.7 ps, func hold -12.0 ps, shift setup met, shift hold -31.5 ps (-31.3 ps inside the lanes) | scripts/flat_timing |
| coverage | 90% of lines and branches | 100% and 100% (top configuration) | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 95% (19 of 20); survivors 19, 24 and 90 as listed in runs/mutants.rst | signoff mutants, runs/mutants.rst |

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
  against the requirements (doc/design_review.rst, C1 to C12). On the fifth routed top clk_core
  reaches its latest register at 494.7 ps at SS, the block skew at SS is 99.9 ps, the lane pins
  agree within 7.7 ps, and every regional gate's enable comes from a register within four gates.
- The fifth top routed to 0 violations in 25 minutes, repaired by its ECO (slew, load and setup at
  SS; shift-mode hold at SS and FF; hold at SS and FF; stronger last cells on the balance chains
  that drive register groups), finished to GDS with the lanes merged; its equivalence, rtl,
  structure, crossings, routing, LVS, parasitics and gate-level simulation checks pass.
- The gate-enable check traces each enable through repair buffers to its register and matches
  each copy of a gate to its original (`make check-clock-copy-fail` shows it reject a copy whose
  enable leads elsewhere).
- Hand-off views: `make views` writes the lane's and the top's database, GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and SDC into build/views, and `make views-check` reads each back
  (runs/handoff.rst; 0 of 15 checks failed on the fifth top). Integration notes in
  doc/integration.rst.
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `lane_wells`.

## Open

Every row of signoff/pending, and:

- A clean `make signoff` at both levels and release 1.0. The lane in build/ was routed with the
  flow of commit 10a22dc; the flow library that it shares with the top changed since (the ECO
  steps, the memory clock leaf), so a clean build routes it again with those.
- Setup into clk_cfg registers from clk_core registers (22 endpoints): clk_cfg leads clk_core by
  about 90 ps at those registers, which their one clk_core cycle loses. The drain's and bank 3's
  setup endpoints (13) sit on long data nets of the drain.
- Slew and load behind long-wire buffers of the repairs in the drain (540 and 52 pins at SS), which
  drive 34 to 37 fF once the ECO routes their nets again.
- clk_cfg insertion (473.6 ps against 420 ps) and skew at SS (119.6 ps) after ten trials; the
  AXI4-Lite registers at the west edge are the latest.
- Block skew at FF (116.5 ps): the balance matches the lanes at SS only.
- IR drop over 1% at the leakage memory 0's row ends, where the SLVT buffers of the drain's
  local_gate_5 tree stand together.
- Hold misses of 12 ps at FF on scan hops that the last routes moved after the hold repair, and
  shift-mode hold inside the lanes on the FIFO pointer synchronizers (-31.3 ps at FF in flat
  timing).
- The lane's hold margin of 1.1 ps, under the 4 to 6 ps by which flat timing has read hold inside
  a block worse than alone.
- The top's Liberty view has no timing for the AXI4-Lite ports (forwarded clock), and SPEF is one
  file for every corner since the kit's extraction rules hold one model. The integration notes give
  the fourth top's figures.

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
| `make views views-check` | the hand-off views of both levels into build/views, and their read-back |
| `make check-clock-fail check-clock-enable-fail check-clock-copy-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone with an empty HOME; at commit 91cabe7: 17 passed, 0 failed) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core trunk, its gate positions and the latency split.
- runs/: the run table and a record of each run that decided something.
