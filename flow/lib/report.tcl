source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
estimate_parasitics -placement

proc group_slack {group scene side} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_summary.txt w]
puts $report "stage $::env(REPORT_STAGE)"

# timing by path group and corner
puts $report [format "%-20s %-6s %-5s %10s %12s %8s" group corner check wns_ps tns_ps failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach scene [get_scenes *] {
    foreach side {max min} {
      lassign [group_slack $group $scene $side] worst total count
      if {$worst eq ""} {
        continue
      }
      puts $report [format "%-20s %-6s %-5s %10.1f %12.1f %8d" $group $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
}

# area
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($units * $units)}]
}
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization_rows_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "utilization_core_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
