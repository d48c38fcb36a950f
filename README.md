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

Release 1.10 holds the current RTL and constraints and ends SIGNOFF PASS at both levels: the lane
from an empty build folder at commit f3f009b, and the top built in the same folder from synthesis
to GDS, its routing rule and everything after it run again at commit bbadeff (documents only since
f3f009b) after the first run had stopped in the top's first ECO round (runs/release.rst). rfft_lane
ends SIGNOFF PASS with 28 checks and rfft_top with 29 (the record check is not applicable in a
recording run, and frozen, antenna, rebuilt and faults have nothing to judge), and every figure
that the sign-off command records equals release 1.9's (runs/signoff.csv unchanged). The top's
setup slack is +10.8 ps at SS and its hold slack +16.3 ps at FF, clk_cfg reaches its registers
within 410.2 ps at SS with a block skew of 83.2 ps. check_layout and clock_check pass at both
levels, and scan_shift and reset_four_state (all three release orders) at the lane; the top's
flat_timing, lane_wells, scan_shift, reset_four_state and power_up did not end in that run, so
their figures are release 1.9's.

Release 1.9 (commit 4016d12) also ends SIGNOFF PASS at both levels, with every own script of that
commit passing: one `make signoff SIGNOFF_FLAGS=--record` in a clean clone whose build folder held
release 1.8's databases. Its worst slew is 0.3195 ns at SS against 0.32 ns. The hand-off views
were built from release 1.9's databases and read back with 0 of 18 checks failing
(runs/handoff.rst).

The four-state reset check was extended after that run (commit 3cfb504) to release the resets
together and with `rst_core_n` last. The lane passes all three orders; the top passes its
staggered order and misses the other two, with seven control outputs unknown for up to four clk_core
cycles after the release. That miss stands in signoff/pending, so against the current checks the
block is not signed off (see Open).

Release 1.8 (commit 4947635) built both levels from the fixed RTL and failed at the top on one
drain net's slew at SS and clk_cfg's insertion and block skew; release 1.7 (commit 7465cb3) signed
off the RTL before the four fixes. Releases 1.0 (commit f1c63de) to 1.8 are recorded in
runs/release.rst, each one `make signoff` from a clean checkout.

## Targets and results

Every figure comes from release 1.9: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
commit 4016d12 (runs/release.rst), with the sign-off command's runs (runs/signoff.csv) and the own
scripts, unless the row names another source. The lane of release 1.9 is release 1.8's. Release
1.10 (commit f3f009b's design files, runs/release.rst) repeats every sign-off figure, the top's
slacks in each mode and corner, and the check_layout and clock_check figures of both levels,
except clk_if's block skew at SS, 13.1 ps there. Figures
through the memories rest on the kit's single typical SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, lane | 1.0 GHz | +45.2 ps, sign-off, both modes | runs/release.rst |
| hold at FF, lane | no violation | +1.7 ps over both modes (met) | same |
| clk_core setup at SS, top | 1.0 GHz | +10.8 ps (func; shift +741.1 ps) | runs/release.rst |
| hold, top | no violation | +16.3 ps at FF (shift; +18.9 ps func), +19.2 ps at TT, +20.6 ps at SS (met) | same |
| throughput | at least 990 per mille | 1000 per mille | bench, `+test=workload` |
| cells per lane | 42,691 synthesized, 44,009 placed (doc/specification.rst) | 42,506 synthesized | signoff size check |
| cells at the top | 43,748 synthesized, 57,483 placed | 43,474 synthesized | signoff size check |
| die area | lane at most 13,860 um2, top at most 209,952 um2 | lane 13,606 um2 (67.824 x 200.61 um); top 648.0 x 324.0 um | signoff goals |
| utilization in lanes | 54% | 52.6% of the rows routed | scripts/check_layout |
| channels between lanes | at most 12 um | 11.664 um | scripts/check_layout |
| SLVT share | at most 35% | lane 23.2%, top 17.1%, block 22.3% | scripts/check_layout |
| insertion, lane | within 595 ps (budget 220 ps) | clk_core 204.8 ps SS, 145.7 ps FF; clk_if 170.7 ps SS | scripts/clock_check |
| skew inside a lane | at most 80 ps | clk_core 33.4 ps SS, 38.3 ps FF; clk_if 10.1 ps SS | scripts/clock_check |
| lane-pin spread | at most 25 ps at SS and FF | 7.6 ps SS, 6.5 ps FF | scripts/clock_check, top |
| insertion, block | 595 ps clk_core and clk_if, 420 ps clk_cfg | clk_core 461.0 ps SS, 320.9 ps FF; clk_if 345.6 ps SS; clk_cfg 410.2 ps SS, 302.2 ps FF | scripts/clock_check, top |
| skew across the block | at most 100 ps | clk_core 71.0 ps SS, 71.0 ps FF; clk_if 13.2 ps SS; clk_cfg 83.2 ps SS, 90.1 ps FF | same |
| gate enables | from registers, at most four gates | 36 regional gates, each from registers within three gates (repair buffers counted), slack met at SS and FF (worst setup 391.3 ps, hold 92.3 ps); the 275 gates below them from registers with slack met | same |
| gated clk_core flops | at least 90% | 98.9% (54,817 of 55,450) | same |
| clock-pin slew | ASAP7 60 ps at TT | lane 54.5 ps; top 44.3 ps (met) | sign-off |
| slew and load | the sign-off limits (0.32 ns, 23.04 fF) | met at both levels, every corner; top worst 0.3195 ns at SS | sign-off |
| static IR | 1% lane, 1% top | lane 0.83%; top 0.87% on VDD, 0.86% on VSS | sign-off |
| DRC and LVS | clean | both pass at both levels, and the top's routing check finds no violation | sign-off |
| flat timing | both modes at SS and FF | met: func setup +35.0 ps at SS, func and shift hold +1.7 ps at FF | scripts/flat_timing |
| four-state reset | no control output unknown after reset | lane met in three release orders; top met only with `rst_core_n` released before the seventh clk_core edge after the assertion of `rst_cfg_n` (the staggered order), missed otherwise | scripts/reset_four_state at commit 3cfb504 |
| coverage | 90% of lines and branches | 100% and 100% (top configuration); 99.2% and 98.0% in the lane's own run | signoff coverage |
| mutants | 85% of 30, 70% of 20 | top 93% (28 of 30), 95% (19 of 20), survivors 19, 24 and 90; lane 90% (27 of 30), 100% (20 of 20), survivors 18, 24 and 27 (runs/mutants.rst) | signoff mutants |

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
- The lane: clock tree driven from its pin (204.8 ps at SS in release 1.9), hold repaired with
  delay cells, routed at 52.6% of its rows, and signed off (SIGNOFF PASS, 28 checks in releases
  1.4 to 1.9, 29 in release 1.3 where the record check was compared).
- The top's clock structure and its latency budget (doc/trunk.rst), reviewed before its build
  against the requirements (doc/design_review.rst, C1 to C12), and its sixth form (tree buffers at
  their loads' median, far registers on sibling buffers, the clk_if trunk), reviewed during the
  build of release 1.2 (D1 to D12). In release 1.9 clk_core reaches its latest register at 461.0
  ps at SS, clk_cfg at 410.2 ps, the lane pins agree within 7.6 ps, and every regional gate's
  enable comes from a register within three gates. Its seventh form (commits d46ee12 and 6f3297d)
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
  rewired to a port. On release 1.9's routed top all 275 pass (runs/top_gate_enables.rst for the
  check itself).
- Hand-off views: `make views` writes the lane's and the top's database, GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF of each corner and SDC into build/views, and `make views-check` reads
  each back (runs/handoff.rst). Since commit 324e6ea the top's Liberty carries arcs for the
  AXI4-Lite ports, `irq` and `clk_cfg_out` from the `clk_core` pin, and the read-back times the
  register interface through the model against the netlist at each corner and reads every output
  port's slew. On release 1.9's databases 0 of the 18 checks fail, and every output port's slew
  is at most 87.3 ps at SS (runs/handoff.rst).
  Integration notes in doc/integration.rst.
- Releases 1.0 (commit f1c63de), 1.1 (commit defc921), 1.2 (commit 4dc8a70), 1.3 (commit
  e253e7b), 1.4 (commit e7dfff9), 1.5 (commit aae349a), 1.6 (commit ee1611e), 1.7 (commit 7465cb3) and 1.8
  (commit 4947635), each one `make signoff` from a clean checkout, and 1.9 (commit 4016d12), one
  `make signoff` in a clean clone restarted from release 1.8's databases, and 1.10 (design files of
  commit f3f009b), two `make signoff` runs on one build folder begun empty (runs/release.rst).
- Flat timing: the lane's constraints hold the read pointer synchronizer's first stage with the
  top's pin offset (commit 0bb7905), and in release 1.9 flat timing is met in both modes at SS and
  FF, inside the lanes and at the top.
- The lane's shift-mode constraints give the read pointer synchronizer's first stage the clock's
  300 ps setup uncertainty on its clock pins beside its 88 ps hold uncertainty (commit f3f009b),
  since an uncertainty set on a pin takes the place of the clock's for both checks there. Release
  1.10 signs off both levels with it (SIGNOFF PASS, 28 and 29 checks) with every recorded figure
  unchanged from release 1.9, which was timed with no setup uncertainty at those six pins
  (runs/release.rst, "Release 1.10").
- Hold at the top: met at SS, TT and FF in both modes in release 1.9 (+16.3 ps at FF), after the last
  routes kept the clock nets' guides and the last round timed detoured nets without their wires
  (commits fd71c22 and 905297e, runs/top_eco_routes.rst).
- The project's own checks, each seen to fail on its bad input (tests/cases/*_bad):
  `scripts/check_layout`, `clock_check`, `flat_timing`, `scan_shift`, `reset_four_state`,
  `power_up`, `lane_wells`. `reset_four_state` judges every control output from the last release
  on, with no settle window, and since commit 3cfb504 in three release orders at both levels (the
  top's listed miss is below, under Open; runs/power_up.rst).
- Four RTL faults mended at both levels (commits 2f7f8d6, 691401b and 4947635): clk_cfg now runs
  through `rst_core_n`, so the clk_cfg registers clear from any power-up state (`scripts/power_up`,
  400 power-ups: 14 failed before, none after, runs/power_up.rst); `out_valid` no longer waits for
  `out_ready`; a marker that a lane discards in the clear of a wake is flagged as dropped; and a
  chirp of M = 2 starts once its four words are in (bench runs `stall`, `pause` and `lengths`,
  runs/stream_faults.rst).
- The top's misses of release 1.8, mended by a last ECO stage on the routed top (commit 4016d12,
  flow/rfft_top/eco_clock.tcl, runs/top_eco_clock.rst): drivers of edges over 272 ps at SS go to
  SLVT, taken from the pins, since the swap step skipped the bus-indexed register that drove the
  0.3607 ns net; and five leaves of the clk_cfg register tree that the tree builder hung on its west
  branch move to the east branch, which is driven one stage earlier (clk_cfg insertion 432.7 to
  410.2 ps at SS, block skew 106.2 to 83.2 ps at SS and 100.0 to 90.1 ps at FF). Release 1.9 ends
  SIGNOFF PASS at the top with it.
- The seventh clock structure in release 1.9: clk_core block skew 71.0 ps at SS and FF, insertion
  461.0 ps, lane-pin spread 7.6 and 6.5 ps, clock-pin slew 44.3 ps at TT, load met
  (runs/release.rst).

## Open

signoff/pending holds one row, `reset_four_state`. What remains open:

- The four-state check of commit 3cfb504 releases the resets in three orders. With every reset
  released together, or with `rst_core_n` last, the top's `clk_cfg_out`, `irq`, `axil_awready`,
  `axil_wready`, `axil_bvalid`, `axil_arready` and `axil_rvalid` are unknown at the checks after
  clk_core edges 1 to 4 after the release (the last 3.75 ns after it). The clk_cfg divider must
  toggle while every reset is applied, so that the clk_cfg registers clear on its edges, and has no
  reset; while every reset input is held constant no register can take a value other than a
  constant, so a four-state run leaves the divider unknown until it is held low after the release
  of `rst_core_n`. The miss is listed in signoff/pending, CI pins its lines
  (`make check-reset-listed-miss`), and `scripts/power_up` covers the release together from known
  and random two-state starts. The lane passes all three orders.
- The top's worst slew, 0.3195 ns at SS at the input of `wire8689`, is 0.5 ps under the limit.
  Its driver is already on SLVT, so the last stage's swaps cannot strengthen it (runs/top_eco_clock.rst).
- The last ECO stage's clk_cfg tree edits name the buffers of this placement's tree. A top built
  again from a changed netlist or floorplan stops at that stage until `flow/rfft_top/eco_clock.list`
  is made again or dropped. Release 1.9 ran the stage on release 1.8's databases, and release
  1.10 on a top placed in an empty folder from the same netlist and floorplan.
- The review finding E9 on the seventh clock form (doc/design_review.rst), accepted: the first ECO
  round times the balance chains before their route.
- The top's flat_timing (beyond func setup at SS, met at +35.0 ps), lane_wells, scan_shift,
  reset_four_state and power_up have not been run on release 1.10's top; their figures are
  release 1.9's, on a top whose sign-off figures release 1.10 repeats.
- The lane's hold margin of 1.7 ps, under the 4 to 6 ps by which flat timing has read hold inside
  a block worse than alone; in release 1.9 flat timing finds no miss inside the lanes (+1.7 ps).
- The lane's mutant draw leaves 18 and 24, which change `res_data` only while `res_valid` is low,
  and 27, which is equivalent under the interface's command spacing (runs/mutants.rst).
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
- Hold through the top's Liberty view at the register interface reads up to 12.9 ps optimistic at
  FF (23.8 ps at SS) at the outputs against the netlist in release 1.9's views, since the view's
  output arcs hold the latest paths (runs/handoff.rst). The three SPEF files of a level are copies of one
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
| `make top-final` | top through its trunk, clock tree, balance, hold and setup steps, routing, the ECO (slew, setup and hold on the routed wires, then threshold-voltage swaps that need no route), a last stage from the swap step's database (slew drivers to SLVT, the clk_cfg tree edits of flow/rfft_top/eco_clock.list, a route, hold and swaps) and GDS |
| `make signoff` | both levels from a clean checkout to GDS (lane at 6 threads, top at 14 from release 1.2 on, 10 before), the sign-off command and the own checks; the lane's checks run beside the top's build; 4 h 4 min for release 1.3, 3 h 54 min for release 1.4 and 4 h 21 min for release 1.5 and 3 h 51 min for release 1.6 and 3 h 52 min for release 1.7, beside preview runs; 1 h 59 min for release 1.9, restarted from release 1.8's databases. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views views-check` | the hand-off views of both levels into build/views, and their read-back |
| `make top-gate-positions` | place, clock driver and trunk cell of every gate on the trunk of the routed top, the table of doc/trunk.rst |
| `scripts/power_up` | 200 power-ups of the top's RTL in Icarus, from the stopped `rst_cfg_n` sequence and from random states |
| `make check-clock-fail check-clock-enable-fail check-clock-copy-fail check-clock-second-fail check-reset-fail check-power-up-fail check-scan-fail check-flat-fail check-layout-fail check-wells-fail` | each own check on its bad input, which must fail |
| `make check-reset-listed-miss` | the top's four-state check, which must fail with exactly the lines of its listed miss (tests/cases/reset_four_state_miss) |
| `make check-floorplan top-check-floorplan` | outline, utilization, pins, macros, chains, layers |
| `make lane-early top-early` | early sign-off of each level |
| `bash .ci/run` | everything CI runs (about 16 minutes from a clean clone with an empty HOME; at commit d0ac57f: 19 passed, 0 failed, beside the hand-off views) |

`build/` holds every generated file and is not committed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and derivations.
- doc/interface.rst: ports, registers and the outcome where requests meet.
- doc/integration.rst: what chip integration provides and may assume.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow by stage and the tool behaviour it works around.
- doc/trunk.rst: the clk_core and clk_if trunks, the trees below the gates and the latency split.
- runs/: the run table and a record of each run that decided something.
