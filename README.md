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

The current RTL is signed off at the lane but not at the top (release 1.8, below). The RTL before
the four fixes of this release was signed off at both levels in release 1.7, which is one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 7465cb3 (runs/release.rst): rfft_lane ends SIGNOFF PASS with 28
checks and rfft_top SIGNOFF PASS with 29 (the record check is not applicable in a recording run,
and frozen, antenna, rebuilt and faults have nothing to judge), and every own script passes at both
levels: check_layout, clock_check, flat_timing, lane_wells, scan_shift and reset_four_state. The
top's setup slack is +39.3 ps at SS and its hold slack +12.0 ps at FF, the clk_core block skew 84.9
ps at SS and 83.2 ps at FF, and insertion 475.6 ps. Against release 1.6, whose top missed slew on
six scan-in pins at SS, the swap step now moves a delay cell over its slew limit to SLVT where its
hold paths keep 20 ps at FF in both modes (commit 803d2f5). signoff/pending is empty.

The RTL has changed since release 1.7: four faults are mended at both levels (commits 2f7f8d6,
691401b and 4947635, see Closed). Release 1.8 is one `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 4947635 (runs/release.rst). Its lane ends SIGNOFF PASS with 28 checks
(setup +45.2 ps at SS, hold +1.7 ps at FF) and passes its own scripts. Its top ends SIGNOFF FAIL:
one net in the drain exceeds the 0.32 ns slew limit at SS (0.3607 ns, three pins), and
`scripts/clock_check` fails clk_cfg's insertion (432.7 ps at SS against 420) and block skew
(106.2 ps at SS, 100.0 at FF, against 100). The current RTL is therefore not signed off at the
top. The table below keeps release 1.7's figures, which belong to the RTL before the fixes; release
1.8's figures are in runs/release.rst.

Release 1.7: commit 7465cb3, one `make signoff` from a clean checkout. rfft_lane SIGNOFF PASS,
rfft_top SIGNOFF PASS, own scripts pass at both levels (runs/release.rst). Releases 1.0 (commit
f1c63de) to 1.6 (commit ee1611e) are recorded in the same file. The hand-off views were built from release 1.7's databases and read
back, 0 of 15 checks failing (runs/handoff.rst).

## Targets and results

Every figure comes from release 1.7: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit 7465cb3, with the sign-off command's runs (runs/signoff.csv) and the own scripts
(runs/release.rst), unless the row names another source. Figures through the memories rest on the
kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +50.3 ps, sign-off, both modes | runs/release.rst |
| hold at FF, lane | no violation | +0.8 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | +39.3 ps, both modes | runs/release.rst |
| hold, top | no violation | +12.0 ps at FF (shift; +12.5 ps func), +18.4 ps at TT, +21.5 ps at SS (met) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | 42,691 synthesized, 44,009 placed (doc/specification.rst) | 42,691 synthesized | signoff size check |
| cells at the top | 43,748 synthesized, 57,483 placed | 43,748 synthesized | signoff size check |
| die area | lane at most 13,860 um2, top at most 209,952 um2 | lane 13,606 um2 (67.824 x 200.61 um); top 648.0 x 324.0 um | signoff goals |
| utilization in lanes | 54% | 53.0% of the rows routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| SLVT share | at most 35% | lane 23.2%, top 17.1%, block 22.3% | scripts/check_layout |
| insertion, lane | within 595 ps (budget 220 ps) | clk_core 208.1 ps SS, 149.2 ps FF; clk_if 170.4 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps | clk_core 35.3 ps SS, 42.7 ps FF; clk_if 21.5 ps SS | scripts/clock_check |
| lane-pin spread | at most 25 ps at SS and FF | 10.5 ps SS, 8.2 ps FF | scripts/clock_check, top |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 475.6 ps SS, 333.6 ps FF; clk_if 344.5 ps SS; clk_cfg 382.9 ps SS, 259.0 ps FF | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 84.9 ps SS, 83.2 ps FF; clk_if 24.5 ps SS; clk_cfg 63.9 ps SS, 51.5 ps FF | same |
| gate enables | from registers, at most four gates | 37 regional gates, each from registers within four gates (repair buffers counted), slack met at SS and FF (worst setup 363.3 ps, hold 80.0 ps); the 274 gates below them from registers with slack met | same |
| gated clk_core flops | at least 90% | 98.9% (54,817 of 55,449) | same |
| clock-pin slew | ASAP7 60 ps at TT | lane met; top 53.3 ps (met) | sign-off |
| slew and load | the sign-off limits (0.32 ns, 23.04 fF) | met at both levels, every corner | sign-off |
| static IR | 1% lane, 1% top | lane 0.88%; top 0.91% on VDD, 0.96% on VSS | sign-off |
| DRC and LVS | clean | both pass at both levels, and the top's routing check finds no violation | sign-off |
| flat timing | both modes at SS and FF | met: func setup +61.2 ps at SS, func and shift hold +0.8 ps at FF (inside a lane) | scripts/flat_timing |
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
- The lane: clock tree driven from its pin (208.1 ps at SS), hold repaired with delay cells, routed
  at 53.0% of its rows, and signed off (SIGNOFF PASS, 28 checks in releases 1.4 and 1.5, 29 in release 1.3
  where the record check was compared).
- The top's clock structure and its latency budget (doc/trunk.rst), reviewed before its build
  against the requirements (doc/design_review.rst, C1 to C12), and its sixth form (tree buffers at
  their loads' median, far registers on sibling buffers, the clk_if trunk), reviewed during the
  build of release 1.2 (D1 to D12). In release 1.7 clk_core reaches its latest register at 475.6
  ps at SS, clk_cfg at 382.9 ps, the lane pins agree within 10.5 ps, and every regional gate's
  enable comes from a register within four gates. Its seventh form (commits d46ee12 and 6f3297d)
  was reviewed after its first preview (E1 to E12).
- The top of release 1.7 built from synthesis to GDS in one run, routed, repaired by its ECO in
  three rounds (slew, load and setup at SS; shift-mode hold at SS and FF; hold at SS; stronger last
  cells on the balance chains; hold at FF with a route of the whole top; then the scan-tree step, a
  second design step, the four hold steps, a third design step, hold at TT and a last hold step at
  FF with a route on the clock nets' guides; then a last round of design, TT hold and FF hold in
  both modes on the previous route's wires, timing detoured nets without their wires, with one more
  route) and a last step of threshold-voltage swaps applied in a fresh session, and finished with
  the lanes merged; every sign-off check passes (SIGNOFF PASS), slew and load among them, since
  the swap step also moves a delay cell over its slew limit to SLVT where its hold paths keep 20 ps
  at FF in func and shift mode (commit 803d2f5; three cells in release 1.7, runs/top_eco_routes.rst).
- The gate-enable check traces each enable through repair buffers to its register and matches
  each copy of a gate to its original (`make check-clock-copy-fail` shows it reject a copy whose
  enable leads elsewhere). Since commit 99d3e17 it also traces the 273 gates below the regional
  ones (bank, drain and register-file gates and their copies) to their registers, with their
  setup and hold at SS and FF, and skips nets that case analysis holds constant (test_mode through
  the reset synchronizers' bypass); `make check-clock-second-fail` shows it reject such a gate
  rewired to a port. On release 1.5's routed top all 273 pass (runs/top_gate_enables.rst).
- Hand-off views: `make views` writes the lane's and the top's database, GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF of each corner and SDC into build/views, and `make views-check` reads
  each back (runs/handoff.rst). Since commit 324e6ea the top's Liberty carries arcs for the
  AXI4-Lite ports, `irq` and `clk_cfg_out` from the `clk_core` pin, and the read-back times the
  register interface through the model against the netlist at each corner and reads every output
  port's slew. On release 1.7's databases 3 of its 18 checks fail, the port slew at SS, TT and FF;
  with the flow of release 1.7, 0 of 15 failed.
  Integration notes in doc/integration.rst.
- Releases 1.0 (commit f1c63de), 1.1 (commit defc921), 1.2 (commit 4dc8a70), 1.3 (commit
  e253e7b), 1.4 (commit e7dfff9), 1.5 (commit aae349a), 1.6 (commit ee1611e) and 1.7 (commit 7465cb3), each one
  `make signoff` from a clean checkout (runs/release.rst).
- Flat timing: the lane's constraints hold the read pointer synchronizer's first stage with the
  top's pin offset (commit 0bb7905), and in release 1.7 flat timing is met in both modes at SS and
  FF, inside the lanes and at the top.
- Hold at the top: met at SS, TT and FF in both modes in release 1.7 (+12.0 ps at FF), after the last
  routes kept the clock nets' guides and the last round timed detoured nets without their wires
  (commits fd71c22 and 905297e, runs/top_eco_routes.rst).
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `power_up`, `lane_wells`. Since commit 8a1c2f2 `reset_four_state` judges every control output
  from the last release on, with no settle window; on the RTL before commit 2f7f8d6 it fails the
  top (six AXI4-Lite and `irq` outputs unknown 0.75 ns after the release) and with it passes both
  levels (runs/power_up.rst).
- Four RTL faults mended at both levels (commits 2f7f8d6, 691401b and 4947635): clk_cfg now runs
  through `rst_core_n`, so the clk_cfg registers clear from any power-up state (`scripts/power_up`,
  400 power-ups: 14 failed before, none after, runs/power_up.rst); `out_valid` no longer waits for
  `out_ready`; a marker that a lane discards in the clear of a wake is flagged as dropped; and a
  chirp of M = 2 starts once its four words are in (bench runs `stall`, `pause` and `lengths`,
  runs/stream_faults.rst).
- The seventh clock structure in release 1.7: clk_core block skew 84.9 ps at SS and 83.2 ps at FF,
  insertion 475.6 ps, lane-pin spread 10.5 and 8.2 ps, clock-pin slew 53.3 ps at TT, load met
  (runs/release.rst).

## Open

signoff/pending is empty. What remains open:

- The top of release 1.8 (commit 4947635) is not signed off. The net `u_drain/_02360_`, from the
  QN pin of the scan flop `u_drain/pass_beat[3]` (SDFHx1) to a BUFx2 and a hold cell, reaches
  0.3607 ns of slew at SS, and the clk_cfg tree reaches 432.7 ps of insertion and 106.2 ps of block
  skew at SS, 49.8 ps more insertion than release 1.7. The slew wants an ECO stage on the routed
  top, and the clk_cfg figures a look at the divider's new stop logic at the tree's root; neither
  has been run. Its setup slack is +6.8 ps at SS (release 1.7: +39.3 ps).
- The hand-off views were not built from release 1.8, so the output port slew fix of commit
  0903665 has not been read back on a routed top.

- The review finding E9 on the seventh clock form (doc/design_review.rst), accepted: the first ECO
  round times the balance chains before their route.
- The lane's hold margin of 0.8 ps, under the 4 to 6 ps by which flat timing has read hold inside
  a block worse than alone; in release 1.7 flat timing finds no miss inside the lanes.
- The lane's mutant draw leaves 18 and 24, which change `res_data` only while `res_valid` is low,
  and 27, which is equivalent under the interface's command spacing (runs/mutants.rst).
- Output port slew: on release 1.7 the AXI4-Lite read-data outputs leave the top with up to 612.3 ps
  at SS (19 ports over the kit's 320 ps; 560.9 ps on 12 at FF), which sign-off does not check at
  ports. Their buffers stood 234 um from the west edge (runs/top_port_buffers.rst). The placement
  step of commit 0903665 puts them beside their ports (placed preview: no output over 320 ps);
  release 1.8 is the first build with it.
- A four-state simulation with every reset released together shows `clk_cfg_out` and the
  AXI4-Lite outputs unknown for the first cycles after the release, since the clk_cfg divider has
  no reset and runs through `rst_core_n`. The four-state check releases `rst_core_n` first, and
  `scripts/power_up` covers the release together from two-state starts.
- A two-point chirp (M = 2, 256 points) cannot leave within 2,051 cycles of its last link word: the
  frame reads 254 points beyond M + 2 on zero pops of four cycles, and the specification's bound is
  3,067 cycles, which the `lengths` run checks (3,032 measured).
- The lane's own bench (tb/lane) changes `ctl_npts` between groups, which the interface now asks
  the top to hold, since an idle lane reads it for the start of a two-point chirp. It passes, but
  does not model that.
- A drop in the length-change idle raises the dropped event twice (its own and the lane's report
  of the discarded marker), which `IRQ_STATUS[5]` holds as one.
- The bench's twelve runs take about 44 s together with the phases added for the four faults,
  over the sign-off command's 40 s aim, which slows gate simulation and mutants.
- Hold through the top's Liberty view at the register interface reads up to 14.5 ps optimistic at
  FF (28.8 ps at SS) at the outputs against the netlist, since the view's output arcs hold the
  latest paths (runs/handoff.rst, Register interface). The three SPEF files of a level are copies of one
  extraction, since the kit's rules hold one RC model.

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
| `make signoff` | both levels from a clean checkout to GDS (lane at 6 threads, top at 14 from release 1.2 on, 10 before), the sign-off command and the own checks; the lane's checks run beside the top's build; 4 h 4 min for release 1.3, 3 h 54 min for release 1.4 and 4 h 21 min for release 1.5 and 3 h 51 min for release 1.6 and 3 h 52 min for release 1.7, beside preview runs. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views views-check` | the hand-off views of both levels into build/views, and their read-back |
| `make top-gate-positions` | place, clock driver and trunk cell of every gate on the trunk of the routed top, the table of doc/trunk.rst |
| `scripts/power_up` | 200 power-ups of the top's RTL in Icarus, from the stopped `rst_cfg_n` sequence and from random states |
| `make check-clock-fail check-clock-enable-fail check-clock-copy-fail check-clock-second-fail check-reset-fail check-power-up-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 16 minutes from a clean clone with an empty HOME; at commit 24bd0e5: 19 passed, 0 failed, beside a release run) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core and clk_if trunks, the trees below the gates and the latency split.
- runs/: the run table and a record of each run that decided something.
