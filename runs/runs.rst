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
=====================  ===========  ========  ========  =========  ========  ===  ========  ===========================

Area is the standard-cell area as placed (macros aside). No run has reached global routing, so
overflow and DRC counts do not exist yet.
