source $::env(SCRIPTS_DIR)/load.tcl

# hold and setup after the tree, each step in a session of one corner
# with both corners loaded the timer gives clk_cfg the slow corner's latency up to its divider at the fast corner
# too, so hold is repaired at the fast corner alone first; the slow corner then repairs slew and load with a
# margin for the routed wires, the setup that the hold buffers cost (without removing buffers) and its own hold,
# where clk_cfg stands later against clk_core than at the fast corner; shift-mode hold follows at both corners,
# a fast-corner step mends the hold that the slow corner's repairs of slew and setup undid, and a last slow-corner
# step repairs the slew and load of the delay cells that it added
set mode [expr {$::env(TIMING_STEP) eq "shift" ? "shift" : "func"}]
set step_sdc $::env(RESULTS_DIR)/4_$::env(TIMING_STEP)_$::env(CORNERS).sdc
set channel [open $step_sdc w]
puts $channel "set ::clock_tree_built 1"
# test_mode and scan_en are free in the functional steps, and test_mode in the shift steps, where a clock gate held
# open by test_mode would leave its registers untimed (the hand-over registers missed hold by 344 ps at sign-off)
puts $channel "set ::test_pins_free 1"
puts $channel "source $::env(PROJECT_ROOT)/constraints/rfft_top_$mode.sdc"
close $channel

load_design 4_cts.odb [file tail $step_sdc]

# clock wires are estimated on M6, where the clock nets above the leaves are routed, as in the tree step; at the
# platform's average the clock branches moved apart by up to 170 ps and hold repair chased misses that the routed
# top does not have
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# a step that reaches its buffer limit keeps what it inserted, and the misses left show at sign-off
proc repair_hold {percent} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $percent -verbose} message]} {
    puts "hold: $message"
  }
}

# slew, load and setup are repaired with the flow's cells only, since a session from load_design has no dont-use
# list and took HB delay cells as wire buffers; hold repair may use the delay cells
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {$::env(TIMING_STEP) eq "setup"} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_buffer_removal -verbose
  unset_dont_use $delay_cells
  repair_hold 5
} elseif {$::env(TIMING_STEP) eq "design"} {
  # slew and load at SS on the nets that the last hold step's delay cells drive: such a cell driving 33 fF of wire
  # took 335 ps into the leakage memory 1 at sign-off
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 20 -cap_margin 20
} elseif {$::env(TIMING_STEP) eq "hold"} {
  repair_hold 20
} else {
  repair_hold 5
}
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
