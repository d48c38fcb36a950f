source $::env(SCRIPTS_DIR)/load.tcl

# hold at the fast corner alone, where clk_cfg keeps its own latency up to the divider: with both corners
# loaded the timer gives it the slow corner's there, and the flow's constraints leave hold into clk_cfg out
set hold_sdc $::env(RESULTS_DIR)/4_hold.sdc
set channel [open $hold_sdc w]
puts $channel "set ::clock_tree_built 1"
puts $channel "set ::test_pins_free 1"
puts $channel "source $::env(PROJECT_ROOT)/constraints/rfft_top_func.sdc"
close $channel

load_design 4_cts.odb [file tail $hold_sdc]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
