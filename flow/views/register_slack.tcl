# worst setup and hold slack at each register-interface port, without derates or uncertainty, written one port a line
proc write_register_slacks {file} {
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set channel [open $file w]
  foreach port [lsort -dictionary [lmap object [get_ports {axil_* irq}] {get_full_name $object}]] {
    set direction [get_property [get_ports $port] direction]
    set selection [expr {$direction eq "input" ? "-from" : "-to"}]
    set line [list $port]
    foreach side {max min} {
      set ends [find_timing_paths $selection [get_ports $port] -path_delay $side]
      lappend line [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    }
    puts $channel [join $line " "]
  }
  close $channel
}
