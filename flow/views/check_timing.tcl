set corner $::env(CHECK_CORNER)
set failures {}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design rfft_top

# lanes and memories by their Liberty views
set boxes 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    incr boxes
  }
}
if {$boxes > 0} {
  lappend failures "$boxes cells without a timing view"
}
set lanes [get_cells -filter "ref_name == rfft_lane" *]

# parasitics
# a driver whose net has no load has no wire and is left out of the SPEF
read_spef $::env(CHECK_SPEF)
set annotation $::env(CHECK_REPORTS)/timing_$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set unannotated 0
set unloaded 0
set partial 0
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads {}
    if {$net ni {"" NULL}} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
}
close $channel
if {$section eq ""} {
  lappend failures "no annotation report"
} elseif {$unannotated > 0 || $partial > 0} {
  lappend failures "$unannotated loaded drivers without parasitics and $partial partly, in $annotation"
}

# sign-off constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
check_setup -verbose -no_clock > $::env(CHECK_REPORTS)/timing_$corner.unclocked
set unclocked 0
set channel [open $::env(CHECK_REPORTS)/timing_$corner.unclocked]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+\S+/\S+\s*$} $line]} {
    incr unclocked
  }
}
close $channel
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins without a clock"
}
puts "  $corner: [llength [get_cells *]] cells, [llength $lanes] lanes by their Liberty view, $unloaded unloaded drivers without\
  parasitics, $unclocked unclocked register pins"

# the top's registers and the lanes' data pins; the scan ports carry nothing in functional mode
set registers {}
foreach register [all_registers] {
  if {[get_property $register ref_name] ne "rfft_lane"} {
    lappend registers $register
  }
}
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins -of_objects $lanes] {
  if {[regexp {/(clk_core|clk_if|scan_in\[\d\]|scan_out\[\d\])$} [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend lane_inputs $pin
  } else {
    lappend lane_outputs $pin
  }
}

# worst setup and hold, by group and overall
set endpoints [sta::endpoints]
foreach {side check} {max setup min hold} {
  set tns 0.0
  set failing 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set groups {}
  foreach group [sta::path_group_names] {
    set path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {[llength $path]} {
      lappend groups [format "%s %.1f" $group [get_property $path slack]]
    }
  }
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  puts [format "  %s %s: wns %.1f ps, tns %.1f ps, %d of %d endpoints failing, %s -> %s" $corner $check \
    [get_property $path slack] $tns $failing [llength $endpoints] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "  $corner $check by group: [join $groups {, }]"

  # register to register across the lanes' boundary, where their Liberty views decide
  set boundary {}
  foreach {title selection} [list "top to lane" [list -from $registers -to $lane_inputs] \
      "lane to top" [list -through $lane_outputs -to $registers]] {
    set path [lindex [find_timing_paths {*}$selection -path_delay $side -sort_by_slack -group_path_count 1] 0]
    lappend boundary [format "%s %.1f (%s -> %s)" $title [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "  $corner $check at the lanes: [join $boundary {, }]"
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $::env(CHECK_REPORTS)/timing_${corner}_$check.paths
}

# output ports against the kit's 320 ps transition limit, at the constraints' load
set over {}
foreach port [get_ports -filter "direction == output" *] {
  set slew [get_property $port slew_max]
  if {$slew > 320.0} {
    lappend over [list $slew [get_full_name $port]]
  }
}
set over [lsort -real -decreasing -index 0 $over]
set worst [lindex [lsort -real -decreasing [lmap port [get_ports -filter "direction == output" *] \
  {get_property $port slew_max}]] 0]
puts [format "  %s outputs: worst slew %.1f ps, %d over 320 ps" $corner $worst [llength $over]]
if {[llength $over]} {
  lappend failures [format "%d outputs over the 320 ps slew limit, worst %s at %.1f ps" [llength $over] \
    [lindex $over 0 1] [lindex $over 0 0]]
}

foreach failure $failures {
  puts "FAIL timing $corner: $failure"
}
if {![llength $failures]} {
  puts "PASS timing $corner: the top's netlist timed from the lanes' Liberty and its own SPEF"
}

# register-interface slacks, for the read-back of the top's own Liberty view
source [file join [file dirname [info script]] register_slack.tcl]
write_register_slacks $::env(CHECK_REPORTS)/register_$corner.netlist
