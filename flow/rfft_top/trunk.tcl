# clk_core trunk
# a balanced H-tree from the clock mux over the keep-out to the eight lane gates: the root rises to the trunk
# channel under the lanes and splits three times, with a repeater on each half of the first, 159 um long split
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_y [expr {$gate_y - 6.0}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [dbu [snap_down $x 0.054]] [dbu [snap_down $y 0.27]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $output
}

# leaf positions: the lane gates' clock pins, lane 0 at the west end
set gate_x {}
for {set index 0} {$index < 8} {incr index} {
  lassign [dict get $::lane_gate_pins $index] gate_name
  lassign [[[$block findInst $gate_name] findITerm CLK] getAvgXY] found x y
  lappend gate_x [microns $x]
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set mux [$block findInst u_clocking/u_core_mux/u_mux]
set root_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set root_x [mean_of $gate_x]

set rise [trunk_buffer trunk_root [microns $mux_x] [expr {[microns $mux_y] + 1.08}] $root_net]
set split [trunk_buffer trunk_split $root_x $trunk_y $rise]
foreach half {0 1} side {west east} {
  set half_x [mean_of [lrange $gate_x [expr {4 * $half}] [expr {4 * $half + 3}]]]
  set repeater [trunk_buffer trunk_${side}_repeat [expr {($root_x + $half_x) / 2.0}] $trunk_y $split]
  set branch [trunk_buffer trunk_${side} $half_x $trunk_y $repeater]
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_x [mean_of [lrange $gate_x $first [expr {$first + 1}]]]
    set leaf [trunk_buffer trunk_leaf_$first [expr {$pair_x}] $trunk_y $branch]
    foreach index [list $first [expr {$first + 1}]] {
      lassign [dict get $::lane_gate_pins $index] gate_name
      [[$block findInst $gate_name] findITerm CLK] connect $leaf
    }
  }
}
puts "clock: trunk from [[$mux findITerm Y] getName] at x [format %.2f $root_x], y [format %.2f $trunk_y]"

# latency match
# the lanes' flops see the trunk, the gate and the lane's own tree, the top's flops the tree just built
set lane_view [lsearch -inline $::env(SLOW_LIB_FILES) *rfft_lane_slow.lib]
set channel [open $lane_view r]
set view_text [read $channel]
close $channel
foreach side {min max} {
  set pattern [format {pin\("clk_core"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $view_text -> internal($side)]} {
    utl::error FLW 962 "no clk_core clock-tree arc in $lane_view"
  }
}
set lane_internal [expr {($internal(min) + $internal(max)) / 2.0}]

source /opt/signoff/sdc.tcl

# latencies at the slow corner, from the sign-off constraints' own arrival measure (the registers' mid arrival,
# macros aside): the mean, or the value below which a given fraction of the registers lie; the timer's pin
# properties mix the corners of this session
proc register_latency {clock {fraction ""}} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {$fraction eq ""} {
    return [sta::time_sta_ui [dict get $means slow]]
  }
  set values {}
  dict for {pin corners} $pins {
    lappend values [sta::time_sta_ui [dict get $corners slow]]
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc lane_flop_latency {internal} {
  set arrivals {}
  foreach pin [get_pins g_lane*/clk_core] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [dict get $at clk_core slow]]
  }
  return [expr {[mean_of $arrivals] + $internal}]
}

# a delay buffer in front of some loads of one net
proc delay_in_front {load_pins name} {
  set input [[lindex $load_pins 0] getNet]
  lassign [[[lindex $load_pins 0] getInst] getLocation] x y
  foreach pin $load_pins {
    $pin disconnect
  }
  set output [trunk_buffer $name [microns $x] [expr {[microns $y] + 1.08}] $input]
  foreach pin $load_pins {
    $pin connect $output
  }
}

set trunk_root_pin [[$block findInst trunk_root] findITerm A]

# the divider on the trunk's first tap
lassign $::divider_clock_pin divider_name
set divider_pin [[$block findInst $divider_name] findITerm CLK]
$divider_pin connect [[[$block findInst trunk_root] findITerm Y] getNet]
set_propagated_clock [all_clocks]

# the lanes' flops must not be earlier than the top's late flops, which balance.tcl can delay but not advance
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  set top [register_latency clk_core 0.95]
  set lane [lane_flop_latency $lane_internal]
  puts "clock: slow-corner mid latency, top flops 95% [format %.1f $top], lane flops [format %.1f $lane]"
  if {$lane > $top - 15.0} {
    break
  }
  delay_in_front [list $trunk_root_pin] trunk_delay_lane_$step
}
detailed_placement
