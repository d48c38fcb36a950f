source $::env(SCRIPTS_DIR)/load.tcl

# last edits on the routed top, made on the previous route's extracted wires and routed by the step after this
# one, which routes every net again
set base_sdc $::env(RESULTS_DIR)/5_eco_base.sdc
set channel [open $base_sdc w]
puts $channel "set ::clock_tree_built 1"
close $channel
load_design 5_route.odb [file tail $base_sdc]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_clock.spef
read_spef $::env(RESULTS_DIR)/5_eco_clock.spef

set eco_sdc $::env(RESULTS_DIR)/5_eco_clock.sdc
set channel [open $eco_sdc w]
puts $channel "set ::clock_tree_built 1"
puts $channel "source $::env(PROJECT_ROOT)/$::env(ECO_CONSTRAINTS)"
close $channel
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# slew with a margin
# Drivers of edges above 85% of the 320 ps limit take SLVT. The swap step looks its drivers up by name and so
# skips bus-indexed registers: u_drain/pass_beat[3] (SDFHx1) kept 0.361 ns at SS on 20.8 fF of detoured wire in
# release 1.8. Cells are taken from the pins here.
set_max_transition [expr {0.85 * 320}] [current_design]
set swapped 0
for {set round 0} {$round < 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 990 "slew violator $name not found"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    puts "eco: $name $master to ${stem}SL"
    incr count
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped drivers on SLVT for edges over [expr {0.85 * 320}] ps at SS"

# clk_cfg register tree
# Each line moves a clock buffer's input to another net of the tree, and names the driver it leaves, so that a tree
# other than the one the list was made on stops the step.
set touched {}
set channel [open $::env(PROJECT_ROOT)/flow/rfft_top/eco_clock.list r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line load_pin old_pin new_pin
  set iterms {}
  foreach pin_name [list $load_pin $old_pin $new_pin] {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      utl::error FLW 991 "eco_clock.list names [file dirname $pin_name], which the block does not hold"
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 992 "eco_clock.list names $pin_name, which is not connected"
    }
    lappend iterms $iterm
  }
  lassign $iterms load old new
  if {[$load getNet] ne [$old getNet]} {
    utl::error FLW 993 "$load_pin is not driven by $old_pin"
  }
  dict set touched [[$load getNet] getName] [$load getNet]
  dict set touched [[$new getNet] getName] [$new getNet]
  set net [$new getNet]
  $load disconnect
  $load connect $net
  puts "eco: $load_pin from $old_pin to $new_pin"
}
close $channel

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] clock nets left for the next route"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
