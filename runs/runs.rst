Runs
====

One row a run that decided something. Slack is the worst at the slow corner (setup) and the fast
corner (hold), in func mode, with 5% OCV and the specification's uncertainty. Placement rows use
ideal clocks, so their hold figures are before any hold repair. Commit is the repository state
that the run built.

=====================  ===========  ========  ========  =========  ========  ===  ========  ===========================
run                    stage        WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area um2  record
=====================  ===========  ========  ========  =========  ========  ===  ========  ===========================
lane, W = 14, speed    placement    -90.6     n/a       n/a        n/a       n/a  n/a       rail_width.rst
lane, W = 14, area     placement    +90.9     0         n/a        n/a       n/a  n/a       rail_width.rst
lane, W = 12 (450f08b) placement    +150.2    0         -12.7      n/a       n/a  5,875     lane_placement.rst
top, placed lane view  placement    -1,832    n/a       n/a        n/a       n/a  n/a       top_placement.rst
top (450f08b)          placement    +0.6      0         -10.8      n/a       n/a  8,566     top_placement.rst
lane (450f08b)         routed       n/a       n/a       n/a        0         0    6,331     lane_routing.rst
top trials (450f08b)   clock tree   n/a       n/a       n/a        n/a       n/a  n/a       top_clock_tree.rst
lane (400cd90)         sign-off     +144.3    0         -195.7     0         0    6,264     lane_signoff.rst
top (e2a230c)          sign-off     -549.7    -186,500  -446.4     0         n/a  n/a       top_routing.rst, top_signoff.rst
top trials (c6b2fab)   clock tree   -15.6     n/a       -39.5      n/a       n/a  n/a       top_balance.rst
lane (98c520c)         sign-off     +91.1     0         -167.6     0         0    6,289     lane_signoff.rst
top (c0d0a7c)          sign-off     -316.1    -12,968   -343.9     0         0    9,847     top_routing.rst, top_signoff.rst
lane (faf3b78)         sign-off     +45.1     0         +5.5       0         0    6,331     lane_signoff.rst, shift_hold.rst
top (faf3b78), no ECO  sign-off     -309.6    -15,780   -124.4     0         0    9,955     top_signoff.rst, shift_hold.rst
top (f00eda6), ECO     sign-off     -95.4     -8,153    -49.4      0         n/a  10,288    top_signoff.rst
lane (10a22dc)         sign-off     +49.0     0         +1.1       0         0    6,079     lane_signoff.rst, lane_closure.rst
top trials (bdfd83f)   clock tree   n/a       n/a       n/a        0         n/a  n/a       top_clock_tree.rst
top (786627b), ECO     sign-off     -159.6    -884      -143.4     0         n/a  9,839     top_signoff.rst
top trials (68d3017)   clock tree   n/a       n/a       n/a        0         n/a  n/a       top_clock_tree.rst
top (91cabe7), ECO     sign-off     -83.7     -1,022    -12.0      0         0    9,934     top_signoff.rst
lane (f1c63de), 1.0    sign-off     +49.0     0         +1.1       0         0    6,079     release.rst
top (f1c63de), 1.0     sign-off     -147.4    -2,063    -79.2      0         0    10,047    release.rst
lane (defc921), 1.1    sign-off     +49.0     0         +1.1       0         0    6,079     release.rst
top (defc921), 1.1     sign-off     -37.8     -40       -6.9       0         0    10,215    release.rst
top trials (6c01728)   clock tree   n/a       n/a       n/a        n/a       n/a  n/a       top_clock_tree.rst
lane (4dc8a70), 1.2    sign-off     +49.0     0         +1.1       0         0    6,079     release.rst
top (4dc8a70), 1.2     sign-off     +14.8     0         -6.5       0         45k  10,048    release.rst
lane (lanex, 0bb7905)  sign-off     +47.5     0         +0.4       0         n/a  n/a       shift_hold.rst
top trial 15 (ctsx)    sign-off     -195.7    n/a       -53.5      0         n/a  n/a       top_clock_tree.rst
lane (e253e7b), 1.3    sign-off     +49.0     0         +1.1       0         0    6,079     release.rst
top (e253e7b), 1.3     sign-off     +29.1     0         -24.6      0         0    10,400    release.rst
lane (e7dfff9), 1.4    sign-off     +50.3     0         +0.8       0         0    6,081     release.rst
top (e7dfff9), 1.4     sign-off     +16.7     0         -11.2      0         0    10,415    release.rst
top ECO trials         sign-off     n/a       n/a       -4.8       0         n/a  n/a       top_eco_routes.rst
lane (aae349a), 1.5    sign-off     +50.3     0         +0.8       0         0    6,081     release.rst
top (aae349a), 1.5     sign-off     +12.0     0         +7.6       0         0    10,441    release.rst
top preview skw        sign-off     +39.5     0         +18.0      0         n/a  n/a       top_block_skew.rst
top preview skw2       sign-off     +52.5     0         +11.0      0         n/a  n/a       top_block_skew.rst
lane (ee1611e), 1.6    sign-off     +50.3     0         +0.8       0         0    6,081     release.rst
top (ee1611e), 1.6     sign-off     +39.3     0         +12.0      0         0    10,370    release.rst
top preview swp        sign-off     +39.3     0         +12.0      0         n/a  n/a       top_eco_routes.rst
lane (7465cb3), 1.7    sign-off     +50.3     0         +0.8       0         0    6,081     release.rst
top (7465cb3), 1.7     sign-off     +39.3     0         +12.0      0         0    10,370    release.rst
top preview prt        placement    +7.2      0         n/a        n/a       n/a  n/a       top_port_buffers.rst
lane (4947635), 1.8    sign-off     +45.2     0         +1.7       0         0    6,033     release.rst
top (4947635), 1.8     sign-off     +6.8      0         +13.1      0         0    10,369    release.rst
lane (4016d12), 1.9    sign-off     +45.2     0         +1.7       0         0    6,033     release.rst
top (4016d12), 1.9     sign-off     +10.8     0         +16.3      0         0    10,375    release.rst, top_eco_clock.rst
=====================  ===========  ========  ========  =========  ========  ===  ========  ===========================

Area is the standard-cell area (macros aside), as placed or as routed. A sign-off row's slack is
the sign-off command's worst over both modes and every corner, and its DRC count is the kit deck's.
Up to the lane of faf3b78, which passes, every sign-off row's hold figure is a shift-mode miss;
functional hold is met in the lanes and missed by 83.3 ps at FF in the second top. The
routed lane of 450f08b was timed only by the project's own checks. The first top's DRC count is n/a
because its deck had not finished in that session, and its area is left out because the sign-off
parts report none. The trials row gives slack with placement parasitics after the steps that
follow the tree. The ECO row is the third top after its ECO, with 123 nets left unrouted and no DRC
run. The second trials row is the new clock structure on the fourth top's placement, judged by clock
arrivals on global-route parasitics, with its global route's overflow. The fourth top's row is
after its ECO and scan-tree step, judged without DRC; its hold figure is a shift-mode miss
(-47.6 ps in func mode at FF). The third trials row is the fifth structure (trials 7 to 10), and
the last row is the fifth top, judged by one whole run whose DRC deck ran on 429 of the die's 2,145
windows; its hold figure is -12.0 ps at FF in both modes. The two release rows come from one
``make signoff`` in a clean checkout of commit f1c63de; the lane is bit for bit the lane of
10a22dc, and the top's hold figure is a shift-mode miss (-48.8 ps in func mode at FF). The rows of
release 1.1 come from one ``make signoff`` in a clean checkout of commit defc921; its lane is again
bit for bit the same, its top's hold figure is the same -6.9 ps in both modes at FF, and its route
left one spacing violation to the clk_core keep-out, which the kit's deck does not see (DRC 0)
and the sign-off routing check does. The trials row of 6c01728 is the sixth
structure (trials 11 to 13) on one placement of the top, judged by clock arrivals on a global
route. The rows of release 1.2 come from one ``make signoff`` in a clean checkout of commit
4dc8a70; its lane is again bit for bit the same, and its top's DRC count (45,449 markers in the
deck's windows) and its routing check's 37,130 violations come from the swap step, which wrote the
routed database from a session that had extracted it. The lanex row is release 1.2's routed
lane after a routed shift-mode hold step with the read pointer synchronizer's margin, judged by the
sign-off slack check alone (hold over both modes), and trial 15 is the top of the copied second
gates and the routed balance from release 1.2's placement, judged by the slack, clocks,
electrical, ir and routing checks. The rows of release 1.3 come from one ``make signoff`` in a
clean checkout of commit e253e7b; its lane is again bit for bit the same, and its top's routing
check and the kit's deck find nothing. The rows of release 1.4 come from one ``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout of commit e7dfff9; its lane carries the shift constraints of 0bb7905 and is a
new build. The ECO trials are last rounds run on one finished preview top of release 1.3's
placement and judged by the slack, electrical and routing checks; the hold figure is the best
trial's, the one whose last route keeps the clock nets' guides. The rows of release 1.5 come from one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit aae349a; its lane's final DEF and netlist are release 1.4's, byte for byte. The skw and skw2 rows are the flows of
commits d46ee12 and 6f3297d from release 1.4's placement and lane, judged by the slack, electrical, routing and clocks
checks and ``scripts/clock_check``. The rows of release 1.6 come from one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ee1611e (hold: the worst of both modes at FF); its lane's final DEF and netlist are release 1.5's.
The swp row is release 1.6's routed top through the swap step of commit 803d2f5 (delay cells over their slew limit
on SLVT where hold keeps 20 ps at FF) and the final stage, judged by the slack, electrical, routing and clocks checks. The rows of release 1.7
come from one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 7465cb3, where both levels end SIGNOFF PASS;
its lane's final DEF is release 1.6's, and its top repeats release 1.6's up to the swap step. The prt row is the placement step of commit 0903665 (output
buffers beside their ports) on release 1.7's floorplan, timed at SS with placement parasitics. The rows of release 1.8 come from one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 4947635, the first build of both levels with the four RTL fixes. Its lane ends SIGNOFF PASS, and its top SIGNOFF FAIL on the
slew of one net at SS, with the clock check failing clk_cfg's insertion and skew. The rows of release 1.9 come from one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 4016d12 whose build folder held release 1.8's databases: every stage
whose inputs' content was unchanged (checked by their sha1 stamps) stood, so the lane is release 1.8's and the top repeats
release 1.8's up to the swap step, then runs the new last ECO stage. Both levels end SIGNOFF PASS (hold: the worst of both
modes at FF).
