# slack per clock and corner of one stage's database in one mode, from placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

regexp {_([a-z]+)\.sdc$} $::env(TIMING_SDC) -> mode
set name $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_timing_$mode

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

set report [open $name.txt w]
puts $report "stage $::env(TIMING_STAGE) mode $mode"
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
close $report

set worst [open $name.worst w]
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 60 -endpoint_path_count 1] {
  puts $worst [format "%8.1f %-60s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $worst
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $name.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.drv
check_setup -verbose > $name.check
