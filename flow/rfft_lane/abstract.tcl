source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# the view's constraints: the sign-off ones with the built tree and no driver on the clock ports
set view_sdc $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE)_view.sdc
set channel [open $view_sdc w]
puts $channel "set ::clock_tree_built 1"
puts $channel "set ::timing_view 1"
puts $channel "source $::env(LANE_SDC)"
close $channel

# one corner a session, so that each view keeps its own corner's delays
load_design $::env(ABSTRACT_SOURCE).odb [file tail $view_sdc]
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
