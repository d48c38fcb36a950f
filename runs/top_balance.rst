Top clock balance and hold
==========================

The first routed top (runs/top_signoff.rst) missed setup by 550 ps at SS and hold by 111 ps at FF.
Its worst setup path, in the sequencer, carried nine hold buffers (about 1 ns) that the
fast-corner hold step had put on a path shared with a hold miss elsewhere, and ``scripts/clock_check``
found the top's flops 645 to 1,015 ps after the clock pin at SS against about 800 ps for the lanes'
flops. These trials on the placed top (commit c6b2fab, lane views of the routed lane of 400cd90)
fixed the tree and the hold step. Latencies are mid latencies at SS from the sign-off constraints'
own arrival measure, with placement parasitics and clock wires estimated on M5.

The tree builder's own delay buffers
------------------------------------

The tree builder balances the gated branches against each other with delay buffers (139 on
clk_core, 25 on clk_cfg, 17 of them in series at the root of the register tree). They are now
removed after the tree, and ``flow/rfft_top/balance.tcl`` delays each branch that is early against
the lanes' flops, at the highest tree pin below which every register is early by that much.

The tree step's log (mid latency of the 12,700 clk_core registers at SS)::

    clock: clk_core slow-corner mid latency of 12700 registers, 263.0 to 828.5 ps, 5% at 365.7, 95% at 742.2
    clock: clk_core balance round, target 733.2 ps, latest 828.5 ps, 486 cells in 296 chains
    clock: clk_core balance round, target 733.2 ps, latest 826.2 ps, 201 cells in 185 chains
    clock: clk_core balance round, target 733.2 ps, latest 826.2 ps, 187 cells in 187 chains
    clock: clk_core slow-corner mid latency of 12700 registers, 260.2 to 826.2 ps, 5% at 710.9, 95% at 733.7

The earliest register is the clk_cfg divider, on the trunk's first tap by design. The 874 BUFx2
cells went in over three rounds.

A first trial used HB4xp67 delay cells. At the fast corner they kept less than half of their slow
corner delay against about two fifths for the tree's buffers, and a bank register's path into the
drain's scan input missed hold by 59 ps there with both branches balanced at SS. The delay cells
are now BUFx2 of the tree's threshold.

The lanes' flops set the target: the latest top branches (a bank's two gates in series and the
leakage gate, whose memories stand 300 um apart) sit at about 740 ps, so the trunk takes seven
delay buffers to bring the lanes there. The insertion stays above the specification's 595 ps.

Hold step
---------

Three faults of the hold step showed one after another.

- With both corners loaded, hold repair found 6,894 endpoints and stopped at its buffer limit
  (RSZ-0060, 12,392 buffers), with the worst misses at the link inputs.
- The link budgets counted from the ideal edge, because the arrival measure leaves the lanes out
  and the top has no clk_if register of its own, so every link input needed the top's and the
  lane's clk_if latency in hold buffers. Each lane's link ports now count from its clk_if pin, with
  the lane's own tree added to the late budget.
- The hold step's session estimated clock wires at the platform's average, not on M5 as the tree
  step had. A drain scan input then read -227 ps at FF where the tree step's estimate gave -59 ps.

The step now runs at the fast corner alone with the M5 estimate, then the slow corner repairs
slew, load, setup (without removing buffers) and its own hold, shift-mode hold follows at both
corners, and a last fast-corner step mends what the slow corner's repairs undid.

================================  ===========  ================
Step (top, commit c0d0a7c)        endpoints    buffers
================================  ===========  ================
hold, fast corner                 6,581        7,406
slew and load, slow corner        562 pins     972
setup, slow corner                51           0 (23 resized)
hold, slow corner                 218          213
shift hold, slow and fast         2 and 2      4 and 4
hold, fast corner again           51           58
================================  ===========  ================

The first routed top had 12,077 hold buffers. The setup step's one miss left is the enable of the
output gate (-15.6 ps). Before the crossing bound, the lock-up latches' paths from clk_core into
each lane's clk_if chain read -246 ps of setup there; they carry nothing while scan_en is low and
now have the same bound as the lane's own crossing.

Slack after the steps, placement parasitics, sign-off constraints, one corner a session:

==============================  ==================  ==================
Check                           hold and setup      all steps but the
                                steps only          last (c0d0a7c)
==============================  ==================  ==================
func setup, SS                  -15.6 ps, 1         -15.6 ps, 1
func hold, FF                   -39.5 ps, 13        -39.5 ps, 10 (1)
func hold, SS                   -52.6 ps, 93        met
shift hold, SS                  -216.1 ps, 2        met
==============================  ==================  ==================

(1) before the last fast-corner step, which found 51 endpoints and repaired them.

These sessions, and the hold steps themselves, read the link ports without any input delay: the
constraints named them as ``link_valid\[k\]``, which OpenSTA matched to no port, and only a warning
showed in the flow. Sign-off's early run found it (400 inputs without set_input_delay). With the
names mended, the database after all steps has the 400 link inputs up to 87.2 ps short of hold at
FF. The routed top therefore gets a hold ECO before its final stage
(``flow/lib/eco_hold.tcl``), which a rebuild keeps as a stage of its own.

The run continued from this database through routing (runs/top_routing.rst).
