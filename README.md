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

The design is not signed off. Release 1.3 is one `make signoff` from a clean checkout of commit
e253e7b (runs/release.rst). In it the lane signs off, SIGNOFF PASS with 29 checks, bit for bit the
lane of releases 1.0 to 1.2 and of runs/lane_signoff.rst (clock tree 207.9 ps at SS, 53.0% of its
rows routed). The top, built from synthesis to GDS in the same run, ends SIGNOFF FAIL with 23
checks passed. Against release 1.2 its layout is now clean (no routing violation, no DRC marker,
LVS passes), the drop on VDD is met (0.99%), setup is met by 29.1 ps and clock-pin slew at TT is
met; hold misses by 24.6 ps at FF on ten memory inputs and by 6.0 ps at TT on three scan hops, slew
on 117 pins, load on one pin, and clk_core's block skew (133.3 ps). The routing, DRC, LVS and IR
checks fail only on the pending rows of release 1.2, under which nothing failed any more, and the
record check on the cell area, which moved by 3.5% in a run made without `--record`. The own
scripts pass on the lane, and on the top check_layout, lane_wells, scan_shift and reset_four_state
pass while clock_check and flat_timing fail. The misses are in signoff/pending and under Open
below.

Release 1.3: commit e253e7b, one `make signoff` from a clean checkout. rfft_lane SIGNOFF PASS,
rfft_top SIGNOFF FAIL; own scripts pass on the lane, and on the top check_layout, lane_wells,
scan_shift and reset_four_state pass while clock_check and flat_timing fail (runs/release.rst).
Releases 1.0 (commit f1c63de), 1.1 (commit defc921) and 1.2 (commit 4dc8a70) are recorded in the
same file. Two flow changes have landed since and are in no release yet: the lane's shift
constraints hold the read pointer's first synchronizer stage with the top's pin offset (commit
0bb7905), and a lane gate is copied for its status registers outside the lane's column pair
(commit 0cd29a2).

## Targets and results

Every figure comes from release 1.3: `make signoff` in a clean checkout of commit e253e7b, with
the sign-off command's runs (runs/signoff.csv, renewed from the same build with `--record`) and
the own scripts (runs/release.rst), unless the row names another source. Figures through the memories rest on the
kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +49.0 ps, sign-off, both modes | runs/release.rst |
| hold at FF, lane | no violation | +1.1 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | +29.1 ps, both modes | runs/release.rst |
| hold, top | no violation | -24.6 ps at FF in both modes on ten data inputs of leakage memory 0, -6.0 ps at TT on three scan hops; met at SS (missed) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | 42,691 synthesized, 44,009 placed (doc/specification.rst) | 42,691 synthesized | signoff size check |
| cells at the top | 43,748 synthesized, 57,483 placed | 43,748 synthesized | signoff size check |
| die area | lane at most 13,860 um2, top at most 209,952 um2 | lane 13,606 um2 (67.824 x 200.61 um); top 648.0 x 324.0 um | signoff goals |
| utilization in lanes | 54% | 53.0% of the rows routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| SLVT share | at most 35% | lane 23.2%, top 16.7%, block 22.2% | scripts/check_layout |
| insertion, lane | within 595 ps (budget 220 ps) | clk_core 207.9 ps SS, 149.0 ps FF; clk_if 170.5 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps | clk_core 35.1 ps SS, 42.3 ps FF; clk_if 20.5 ps SS | scripts/clock_check |
| lane-pin spread | at most 25 ps at SS and FF | 5.4 ps SS, 4.6 ps FF | scripts/clock_check, top |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 493.2 ps SS, 359.1 ps FF; clk_if 344.7 ps SS; clk_cfg 409.9 ps SS, 284.7 ps FF | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 133.3 ps SS, 109.1 ps FF (missed); clk_if 23.5 ps SS; clk_cfg 76.2 ps SS, 65.1 ps FF | same |
| gate enables | from registers, at most four gates | 33 gates, each from registers within four gates (repair buffers counted), slack met at SS and FF (worst setup 348.2 ps, hold 73.3 ps) | same |
| gated clk_core flops | at least 90% | 98.9% (54,817 of 55,449) | same |
| clock-pin slew | ASAP7 60 ps at TT | lane met (45.7 ps); top met (53.0 ps) | sign-off |
| static IR | 1% lane, 1% top | lane 0.88%, top 0.99% on VDD, VSS met | sign-off |
| DRC and LVS | clean | both pass at both levels, and the top's routing check finds no violation | sign-off |
| flat timing | both modes at SS and FF | func setup met, func hold -24.6 ps (the ten memory inputs), shift setup met, shift hold -28.7 ps (58 endpoints: six in every lane on the FIFO's read pointer synchronizer, and the ten memory inputs) (missed) | scripts/flat_timing |
| coverage | 90% of lines and branches | 100% and 100% (top configuration); 99.2% and 98.0% in the lane's own run | signoff coverage |
| mutants | 85% of 30, 70% of 20 | top 93% (28 of 30), 95% (19 of 20), survivors 19, 24 and 90; lane 90% (27 of 30), 100% (20 of 20) with the bench and the lane bench (runs/mutants.rst) | signoff mutants |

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
  at 53.0% of its rows, and signed off (SIGNOFF PASS, 29 checks in release 1.3).
- The top's clock structure and its latency budget (doc/trunk.rst), reviewed before its build
  against the requirements (doc/design_review.rst, C1 to C12), and its sixth form (tree buffers at
  their loads' median, far registers on sibling buffers, the clk_if trunk), reviewed during the
  build of release 1.2 (D1 to D12). In release 1.3 clk_core reaches its latest register at 493.2
  ps at SS, clk_cfg at 409.9 ps, the lane pins agree within 5.4 ps, and every regional gate's
  enable comes from a register within four gates.
- The top of release 1.3 built from synthesis to GDS in one run, routed, repaired by its ECO in two
  rounds (slew, load and setup at SS; shift-mode hold at SS and FF; hold at SS; stronger last cells
  on the balance chains; hold at FF with a route of the whole top; then the scan-tree step, a
  second design step, the four hold steps, a third design step and a last hold step at FF with a
  route) and a last step of threshold-voltage swaps applied in a fresh session, and finished with
  the lanes merged; its routing, DRC, LVS, drop, setup, clock-pin slew, equivalence, rtl,
  structure, crossings, parasitics and gate-level simulation pass in substance, and hold at SS is
  met in both modes.
- The gate-enable check traces each enable through repair buffers to its register and matches
  each copy of a gate to its original (`make check-clock-copy-fail` shows it reject a copy whose
  enable leads elsewhere).
- Hand-off views: `make views` writes the lane's and the top's database, GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF and SDC into build/views, and `make views-check` reads each back
  (runs/handoff.rst; 0 of 15 checks failed on release 1.3's databases). Integration notes in
  doc/integration.rst.
- Releases 1.0 (commit f1c63de), 1.1 (commit defc921), 1.2 (commit 4dc8a70) and 1.3 (commit
  e253e7b), each one `make signoff` from a clean checkout (runs/release.rst).
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `lane_wells`.

## Open

Every row of signoff/pending, from release 1.3, and:

- Hold at FF in both modes (-24.6 ps, ten data inputs of leakage memory 0 from the register file):
  the last hold step, with a 20 ps margin, found every endpoint at 10 ps or more, spent its limit
  of 3,505 buffers lifting them (RSZ-0060) and routed the whole top, which took these inputs below
  zero. Its steps before it also leave the nets they change unrouted, so it reads those nets
  without wires. Only the nets that a step changes should be routed again, but an incremental
  route of a routed top in a fresh session made the detailed router take guides for every net
  (616,391) and reroute it all (runs/release.rst).
- Hold at TT in both modes (-6.0 ps, three scan hops from the sequencer into bank 4): the flow
  repairs hold at SS and FF only.
- Slew on 117 pins at SS (worst 0.59 ns into a data input of the drain's chain) and load on one
  pin (24.8 fF at a delay cell of the last hold step): nothing but the threshold swaps repairs
  the wires of the last route.
- Block skew of clk_core (133.3 ps at SS, 109.1 ps at FF): the lanes' status registers in the top
  stand up to 165 um from their lane gate behind far-register buffers, from 359.9 ps at SS,
  against the drain gate's registers at up to 493.2 ps. With the lane gate copies of commit
  0cd29a2 the earliest register of a trial on release 1.2's placement stood at 393.4 ps, but no
  structure tried yet also takes the drain's late end (runs/top_clock_tree.rst).
- Flat timing at FF: func hold -24.6 ps (the same memory inputs) and shift hold -28.7 ps on 58
  endpoints, 48 of them the read pointer synchronizers' first stage in every lane, where the top
  sets a lane's clk_if pin up to 66 ps after its clk_core pin in shift mode at FF. The lane's
  constraints of commit 0bb7905 hold that stage with the offset; on release 1.2's routed lane with
  a routed hold step this met flat shift hold inside the lanes (+0.4 ps, runs/shift_hold.rst), but
  no release has run with it.
- The lane's hold margin of 1.1 ps, under the 4 to 6 ps by which flat timing has read hold inside
  a block worse than alone; in release 1.3 the worst flat hold inside a lane in func mode is +2.9
  ps at FF.
- The lane's mutant draw leaves 18 and 24, which change `res_data` only while `res_valid` is low,
  and 27, which is equivalent under the interface's command spacing (runs/mutants.rst).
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
| `make top-final` | top through its trunk, clock tree, balance, hold and setup steps, routing, the ECO (slew, setup and hold on the routed wires, then threshold-voltage swaps that need no route) and GDS |
| `make signoff` | both levels from a clean checkout to GDS (lane at 6 threads, top at 14 from release 1.2 on, 10 before), the sign-off command and the own checks; the lane's checks run beside the top's build; 4 h 4 min for release 1.3 beside preview runs. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views views-check` | the hand-off views of both levels into build/views, and their read-back |
| `make check-clock-fail check-clock-enable-fail check-clock-copy-fail check-reset-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 13 minutes from a clean clone with an empty HOME; at commit 61c62a3: 17 passed, 0 failed, in 20 minutes beside two preview runs) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core and clk_if trunks, the trees below the gates and the latency split.
- runs/: the run table and a record of each run that decided something.
