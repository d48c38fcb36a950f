set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set note $::env(FLAT_NOTE)
set prefix $::env(FLAT_REPORTS)/${mode}_$corner
set summary [open $prefix.txt w]
set failures 0

proc say {line} {
  global summary
  puts $summary $line
  flush $summary
}

proc fail {what reason} {
  global mode corner failures
  say "FAIL $mode $corner $what: $reason"
  incr failures
}

proc stop {what reason} {
  fail $what $reason
  exit 1
}

# liberty of the corner
# the sequential views are the run-time copies in which a held-open clock gate still passes the rising edge
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz] {
    if {[catch {read_liberty $kit/asap7sc7p5t_$name} message]} {
      stop liberty $message
    }
  }
  if {[catch {read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib} message]} {
    stop liberty $message
  }
}
# the memories have one typical view, read at both corners and derated by the constraints
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram_256x128} {
  if {[catch {read_liberty $kit/$macro.lib} message]} {
    stop liberty $message
  }
}

# netlists
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop netlist $message
  }
}
if {[catch {link_design rfft_top} message] || ![llength [get_cells -quiet *]]} {
  stop link "rfft_top does not link: $message"
}

# lanes as gates
set lanes [get_cells -quiet -filter "ref_name == rfft_lane" *]
set lane_cells {}
foreach lane $lanes {
  set name [get_full_name $lane]
  set children [llength [get_cells -quiet [string map {[ \\[ ] \\]} $name]/*]]
  if {![get_property $lane is_hierarchical] || $children == 0} {
    fail link "$name is a black box, not the lane's netlist"
  }
  lappend lane_cells $children
  foreach pin [get_pins -of_objects $lane] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      fail link "[get_full_name $pin] is not connected"
    }
  }
}
if {[llength $lanes] != 8} {
  fail link "[llength $lanes] instances of rfft_lane, not 8"
}

# black boxes
# only the physical cells without a timing view may stay unresolved
set boxes {}
set leaves 0
foreach cell [get_cells -hier *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LRS]} $master]} {
    dict incr boxes $master
  }
}
dict for {master instances} $boxes {
  fail link "$instances instances of $master have no timing view"
}
say "  netlist: $leaves leaf cells, [llength $lanes] lanes of [lsort -unique -integer $lane_cells] cells"

# parasitics
# a driver without a load has no net in the SPEF and is left out
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

if {$::env(FLAT_TOP_SPEF) eq ""} {
  say "  parasitics: none read, no parasitics"
} else {
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    stop parasitics "top: $message"
  }
  foreach lane $lanes {
    if {[catch {read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)} message]} {
      stop parasitics "[get_full_name $lane]: $message"
    }
  }
  report_parasitic_annotation -report_unannotated > $prefix.annotation
  set annotation [open $prefix.annotation]
  set section ""
  set unannotated 0
  set unloaded 0
  set partial 0
  while {[gets $annotation line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      if {[loaded $name]} {
        incr unannotated
      } else {
        incr unloaded
      }
    }
  }
  close $annotation
  if {$section eq ""} {
    stop parasitics "no annotation report in $prefix.annotation"
  }
  if {$unannotated > 0 || $partial > 0} {
    fail parasitics "$unannotated loaded drivers unannotated and $partial partially, listed in $prefix.annotation"
  } else {
    say "  parasitics: every loaded driver annotated, top and 8 lanes ($unloaded drivers without a load)"
  }
}

# constraints
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
foreach sdc [concat [list $::env(FLAT_SDC)] $::env(FLAT_SDC_EXTRA)] {
  if {[catch {read_sdc $sdc} message]} {
    stop constraints "$sdc: $message"
  }
}
if {![llength [all_clocks]]} {
  stop constraints "no clock defined"
}

# port references
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  say "  port reference of $clock: $pin"
}

# unclocked registers
# a register without a clock drops out of every check and would pass unseen
proc count_pins {file} {
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+\S+/\S+\s*$} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
check_setup -verbose -no_clock > $prefix.unclocked
set unclocked [count_pins $prefix.unclocked]
if {$unclocked > 0} {
  fail clocks "$unclocked register clock pins without a clock, listed in $prefix.unclocked"
}
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained
say "  unconstrained endpoints: [count_pins $prefix.unconstrained], listed in $prefix.unconstrained"

# slack by path group
set started [clock seconds]
set groups {}
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    lappend groups $group
    set group_worst($group) [get_property [lindex $paths 0] slack]
    set group_total($group) 0.0
    set group_failing($group) 0
  }
}
set endpoints [sta::endpoints]
set failing {}
set tns 0.0
foreach pin $endpoints {
  set slack [get_property $pin slack_$side]
  if {$slack < 0} {
    lappend failing $pin
    set tns [expr {$tns + $slack}]
  }
}
foreach pin $failing {
  foreach group $groups {
    set slack [sta::endpoint_slack $pin $group $side]
    if {$slack < 0} {
      set group_total($group) [expr {$group_total($group) + $slack}]
      incr group_failing($group)
    }
  }
}
say [format "  %-22s %10s %12s %8s" group wns_ps tns_ps failing]
set wns ""
foreach group $groups {
  say [format "  %-22s %10.1f %12.1f %8d" $group $group_worst($group) $group_total($group) $group_failing($group)]
  if {$wns eq "" || $group_worst($group) < $wns} {
    set wns $group_worst($group)
  }
}

# worst paths, as found
set report $prefix.paths
set file [open $report w]
puts $file "$mode mode, $corner corner, $check$note"
close $file
set options {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
sta::parse_report_path_options flat_timing options full 0

proc report_paths {title paths} {
  global report
  set file [open $report a]
  puts $file "\n$title"
  close $file
  sta::redirect_file_append_begin $report
  sta::report_path_ends $paths
  sta::redirect_file_end
}

report_paths "worst 3 paths" [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 3 \
  -endpoint_path_count 1] 0 2]

# lane boundary and lane interiors
set top_registers {}
set lane_registers {}
foreach register [all_registers] {
  if {[regexp {^g_lane\[\d+\]\.u_lane/} [get_full_name $register]]} {
    lappend lane_registers $register
  } else {
    lappend top_registers $register
  }
}
set lane_inputs {}
set lane_outputs {}
# the scan ports carry nothing across the boundary in functional mode
set skipped [expr {$mode eq "func" ? {/(clk_core|clk_if|scan_in\[\d\]|scan_out\[\d\])$} : {/(clk_core|clk_if)$}}]
foreach pin [get_pins -of_objects $lanes] {
  if {[regexp $skipped [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend lane_inputs $pin
  } else {
    lappend lane_outputs $pin
  }
}
set categories [list \
  "top to lane" [list -from $top_registers -through $lane_inputs -to $lane_registers] \
  "lane to top" [list -from $lane_registers -through $lane_outputs -to $top_registers] \
  "inside lanes" [list -from $lane_registers -to $lane_registers]]
say [format "  %-14s %10s  %s" paths slack_ps "start -> end"]
foreach {category selection} $categories {
  if {[catch {find_timing_paths {*}$selection -path_delay $side -sort_by_slack -group_path_count 3 \
      -endpoint_path_count 1} paths]} {
    fail paths "$category: $paths"
    continue
  }
  set paths [lrange $paths 0 2]
  if {![llength $paths]} {
    fail paths "no $category path is timed"
    continue
  }
  foreach path $paths {
    say [format "  %-14s %10.1f  %s -> %s" $category [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_paths "worst $category paths" $paths
}

# verdict
# a check on a netlist that did not link, annotate or constrain cleanly is no pass
if {$wns eq ""} {
  fail $check "no path is timed"
} else {
  set figures [format "wns %.1f ps, tns %.1f ps, %d of %d endpoints failing, paths in %s" \
    $wns $tns [llength $failing] [llength $endpoints] $report]
  if {$failures > 0} {
    append figures ", after $failures failures above"
  }
  if {$wns < 0 || $failures > 0} {
    incr failures
    say "FAIL $mode $corner $check: $figures$note"
  } else {
    say "PASS $mode $corner $check: $figures$note"
  }
}
say [format "  timed in %d s" [expr {[clock seconds] - $started}]]
close $summary
exit [expr {$failures > 0}]
