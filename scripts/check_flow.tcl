source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# constraints that match nothing, as the committed file is read on the placed design
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [sta::redirect_string_end]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-0(36[0-9]|47[01])|not found|no valid objects} $line]} {
    lappend unmatched [string trim $line]
  }
}
if {$read_error} {
  lappend unmatched $message
}
verdict constraints [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? [join $unmatched "; "] : "every object named in [file tail $::env(CHECK_SDC)] exists"}]

# the flow's own logs, where a stage read a constraint that no longer matches
set stale {}
foreach log [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[0-9]_*.log}]] {
  set channel [open $log r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {STA-0(36[0-9]|47[01])} $line]} {
      lappend stale "[file tail $log]:$number"
    }
  }
  close $channel
}
verdict flow_constraints [expr {[llength $stale] == 0}] \
  [expr {[llength $stale] ? "unmatched objects at [lrange $stale 0 9]" : "no stage reported an unmatched object"}]

# every endpoint constrained, every register clocked
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set problems {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (There (is|are) .*)$} $line -> text]} {
    lappend problems $text
  }
}
verdict endpoints [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "check_setup is clean"}]
if {[llength $problems]} {
  puts [string range $setup_log 0 4000]
}

# macros: placed, fixed in the core, legal orientation, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  set orient [$inst getOrient]
  set symmetric [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY]}]
  if {$orient ni {R0 MX MY R180} || ($orient ne "R0" && !$symmetric)} {
    lappend macro_faults "$name in $orient"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend macro_faults "$name stands on row [$row getName]"
      break
    }
  }
}
verdict macros [expr {$macro_count > 0 && [llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "$macro_count macros fixed inside the core, none overlapping"}]

# supplies: every supply pin on its net, nets with pins and a connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] unconnected, first [lrange $loose 0 4]" : "every supply pin is on its net"}]

# cells that global placement left off the rows cannot touch the rails yet, so only the grid and macros count there
set grid_mode [expr {[regexp {^(1|2|3_[1-4])_} $::env(CHECK_STAGE)] ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict grid_$net_name 0 "no net $net_name"
    continue
  }
  set pins [llength [$net getBTerms]]
  sta::redirect_string_begin
  set grid_error [catch {check_power_grid -net $net_name {*}$grid_mode} grid_message]
  set grid_log [sta::redirect_string_end]
  set ok [expr {!$grid_error && $pins > 0 && ![regexp {PSM-00(39|38|69)|[Uu]nconnected|not connected} $grid_log]}]
  verdict grid_$net_name $ok [expr {$ok ? "$pins pins, grid connected" : "$pins pins; $grid_message [string range $grid_log 0 600]"}]
}

puts "CHECK_FLOW failures $failures"
if {$failures} {
  exit 1
}
