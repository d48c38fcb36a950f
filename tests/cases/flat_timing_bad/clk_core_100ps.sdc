# clk_core redefined at 100 ps after the functional constraints, so its paths must fail setup
create_clock -name clk_core -period 100 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}
