source $::env(SCRIPTS_DIR)/load.tcl

# shift-mode hold
# chain 3's scan ports carry the offset between the lane's two clock roots in shift mode, which the flow's
# functional constraints don't see, so hold is repaired once more under the shift constraints, with test_mode free
# so that the registers behind clock gates are timed
set hold_sdc $::env(RESULTS_DIR)/4_hold_shift.sdc
set channel [open $hold_sdc w]
puts $channel "set ::clock_tree_built 1"
puts $channel "set ::test_pins_free 1"
puts $channel "source $::env(PROJECT_ROOT)/constraints/rfft_lane_shift.sdc"
close $channel

load_design 4_cts.odb [file tail $hold_sdc]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
