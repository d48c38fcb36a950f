# balance on the routed wires
# the tree step balances on a global route, which put long clock wires up to 80 ps later than routed (lane 6's
# status registers on release 1.2), so after a route every register that still leads the middle of the lanes'
# flops by more than the tolerance gets a chain of its own, sized at its routed arrival
set lane_internal ""
set figures [open $::env(LANE_CLOCK_FIGURES) r]
while {[gets $figures line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lrange $fields 0 4] eq {ARRIVAL slow func clk_core clk_core}} {
    set lane_internal [expr {([lindex $fields 5] + [lindex $fields 6]) / 2.0}]
  }
}
close $figures
if {$lane_internal eq ""} {
  utl::error FLW 971 "no slow-corner clk_core arrivals in $::env(LANE_CLOCK_FIGURES)"
}

sta::worst_slack_cmd max
set pin_arrivals {}
foreach pin [get_pins g_lane*/clk_core] {
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend pin_arrivals [sta::time_sta_ui [dict get $at clk_core slow]]
}
if {[llength $pin_arrivals] != 8} {
  utl::error FLW 972 "clk_core reaches [llength $pin_arrivals] lane pins, not 8"
}
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / 8.0 + $lane_internal}]

# a routed BUFx2 of a chain took 21 to 30 ps at SS on the fourth top
set chain_step 25.6
set tolerance 8.0
set divider [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_clocking/divider_q*}] 0]
lassign [::clock_arrival::measure clk_core] name pins means
set groups {}
set earliest Inf
dict for {pin corners} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] getName] eq $divider} {
    continue
  }
  set latency [sta::time_sta_ui [dict get $corners slow]]
  set earliest [expr {min($earliest, $latency)}]
  set count [expr {int(($target - $latency + $tolerance) / $chain_step)}]
  if {$target - $latency > $tolerance && $count > 0} {
    dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
  }
}

# the chain's last cell is sized by its loads, as the drive step does
set chain_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set cells 0
dict for {key iterms} $groups {
  lassign $key net_name count
  set net [$block findNet $net_name]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set master $chain_cell
    if {$index == $count - 1 && [llength $iterms] >= 16} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    } elseif {$index == $count - 1 && [llength $iterms] >= 5} {
      set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    }
    set cell_name routed_balance_$cells
    incr cells
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${cell_name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    set net $output
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
puts [format "eco: routed balance to %.1f ps at SS, earliest register %.1f ps, %d cells in %d chains" $target \
  $earliest $cells [dict size $groups]]
