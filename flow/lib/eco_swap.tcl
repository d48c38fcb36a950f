source $::env(SCRIPTS_DIR)/load.tcl

# threshold-voltage swaps on the routed block: the three flavours of a cell share one footprint and pin layout, so
# a swap needs no placement and no route, and the wires that sign-off extracts stay as they are. Each full route of
# the ECO moved setup, slew and hold away from the repairs made before it (hold by up to 17 ps on release 1.1).
# The swaps are chosen in one session and applied in a fresh one: extraction reorders every wire of the block
# and drops the router's patches, and release 1.2's block written from the extracting session read 37,130
# minimum-area and corner-spacing violations at sign-off.
set swap_list $::env(RESULTS_DIR)/5_eco_swap.list
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "apply"} {
  load_design 5_route.odb 5_route.sdc
  set block [ord::get_db_block]
  set channel [open $swap_list r]
  set swaps 0
  while {[gets $channel line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 983 "the swap list names $name on $master_name, which the block does not hold"
    }
    if {[regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name ""]} {
      utl::error FLW 982 "the swap list changes $name from [[$inst getMaster] getName] to $master_name"
    }
    $inst swapMaster $master
    incr swaps
  }
  close $channel
  puts "eco: $swaps cells swapped to another threshold voltage"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# hold at the fast corner for the delay cells that the slow session put on SLVT: a swap stays only where every
# hold path through the cell keeps the margin in this session's mode, and the others go back to their flavour
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "hold"} {
  load_design 5_route.odb 5_eco_base.sdc
  read_spef $::env(RESULTS_DIR)/5_eco_swap.spef
  set mode_sdc $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM).sdc
  set channel [open $mode_sdc w]
  puts $channel "set ::clock_tree_built 1"
  puts $channel "set ::test_pins_free 1"
  puts $channel "source $::env(PROJECT_ROOT)/$::env(ECO_CONSTRAINTS)"
  close $channel
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  set channel [open $swap_list r]
  set swaps {}
  set delay_cells {}
  while {[gets $channel line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 984 "the swap list names $name, which the block does not hold"
    }
    if {[string match HB* $master_name]} {
      dict set delay_cells $name [[$inst getMaster] getName]
    }
    dict set swaps $name $master_name
    replace_cell $name [get_full_name [lindex [get_lib_cells */$master_name] 0]]
  }
  close $channel

  set margin $::env(HOLD_SLACK_MARGIN)
  dict for {name master_name} $delay_cells {
    set slack ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
    }
    if {$slack eq ""} {
      puts "eco: $name keeps SLVT, no hold path through it in this mode"
    } elseif {$slack < $margin} {
      replace_cell $name [get_full_name [lindex [get_lib_cells */$master_name] 0]]
      dict unset swaps $name
      puts "eco: $name back to $master_name, hold slack [format %.1f $slack] ps on SLVT"
    } else {
      puts "eco: $name keeps SLVT, hold slack [format %.1f $slack] ps"
    }
  }

  set channel [open $swap_list w]
  dict for {name master_name} $swaps {
    puts $channel [list $name $master_name]
  }
  close $channel
  puts "eco: [dict size $swaps] swaps kept, [dict size $delay_cells] of them on delay cells before this check"
  exit
}

set base_sdc $::env(RESULTS_DIR)/5_eco_base.sdc
set channel [open $base_sdc w]
puts $channel "set ::clock_tree_built 1"
close $channel
load_design 5_route.odb [file tail $base_sdc]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_swap.spef
read_spef $::env(RESULTS_DIR)/5_eco_swap.spef

set eco_sdc $::env(RESULTS_DIR)/5_eco_swap.sdc
set channel [open $eco_sdc w]
puts $channel "set ::clock_tree_built 1"
puts $channel "source $::env(PROJECT_ROOT)/$::env(ECO_CONSTRAINTS)"
close $channel
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# setup: each cell on the worst path of a failing endpoint takes the SLVT flavour, a round at a time; the resizer's
# own swap move stopped in the global router's callback on this routed block (signal 11)
proc faster {inst {delay_cells 0}} {
  set master [[$inst getMaster] getName]
  if {(!$delay_cells && [string match HB* $master]) || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return 0
  }
  set cell [get_lib_cells -quiet */${stem}SL]
  if {$cell eq ""} {
    return 0
  }
  replace_cell [$inst getName] [get_full_name [lindex $cell 0]]
  return 1
}
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    # the path's pins run from the endpoint back through the launching register into its clock tree, which
    # keeps its cells
    foreach pin [[$path path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock] && [faster $inst]} {
        incr count
      }
      if {[get_property $pin is_register_clock]} {
        break
      }
    }
  }
  incr setup_swaps $count
  puts "eco: setup round $round, $count cells on SLVT, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if {$count == 0} {
    break
  }
}

# edges over their limit: the driver takes the SLVT flavour. A delay cell does too, and the fast-corner sessions
# after this one undo that where its hold paths lose their margin (release 1.6 left three HB4 cells at the source
# end of 76 um scan-in wires at 0.377 ns, with 106 ps of hold slack at FF)
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set fast_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set count 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [faster $inst 1]} {
      incr count
    }
  }
  incr fast_swaps $count
  if {$count == 0} {
    break
  }
}
puts "eco: $fast_swaps drivers of edges over their limit on SLVT, [llength [slew_pins]] pins still over"

# a swap that moved a cell or changed its footprint would need a route, so it stops the stage
set channel [open $swap_list w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 980 "the swap stage added $name"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    utl::error FLW 981 "the swap stage moved $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
      utl::error FLW 982 "the swap stage changed $name from $master to [[$inst getMaster] getName]"
    }
    puts $channel [list $name [[$inst getMaster] getName]]
    incr swaps
  }
}
close $channel
puts "eco: $swaps swaps chosen, written to $swap_list"
