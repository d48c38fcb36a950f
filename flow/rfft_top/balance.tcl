# tree balance
# the tree builder balances the top's gated branches only coarsely: its own delay buffers put the top's flops
# 645 to 1,015 ps after the clock pin at SS, against about 800 ps for the lanes' flops. Its delay buffers are
# removed before the trunk (clock_post.tcl), and each branch that is then early gets delay cells in front of it,
# at the highest tree pin below which every register is early by at least that much.
# the delay cells are buffers of the tree's own kind, so that the branches keep their balance at the fast corner;
# delay cells (HB4xp67) lost half their delay there against two fifths for the tree
set balance_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_step 22.0
# the shift-mode chains are set once, without a second measurement: on the routed fourth top a chain cell took 21 to
# 30 ps at SS (25.6 ps mean) against 22 ps estimated at placement, and its 27-cell chain left clk_cfg 143 ps late
set chain_step 25.6
set balance_tolerance 8.0
set ::balance_cells 0

# the clock input of the tree cell that drives a pin's net, or "" at the trunk, a lane gate or the root
proc tree_input {iterm} {
  lassign [net_driver [$iterm getNet]] kind driver
  if {$kind ne "pin"} {
    return ""
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[string match *trunk_* $name] || [string match u_clocking/g_lane_gate* $name]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

# slow-corner mid latency in ps of each register clock pin of a clock, as {iterm ps ...}
proc slow_latencies {clock} {
  clock_parasitics
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] getName] eq $::divider_name} {
      continue
    }
    dict set found $iterm [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# a chain of cells in front of clock inputs of one net
proc delay_chain {iterms masters} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach master $masters {
    set name balance_delay_$::balance_cells
    incr ::balance_cells
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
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

# one round: the delay that each tree pin can take is the least earliness of the registers below it, less what
# its ancestors take; a first round plans only part of it, so that no branch ends late
proc balance_round {clock target share} {
  global balance_cell balance_step balance_tolerance
  set earliness {}
  set parent {}
  set depth {}
  set pins {}
  set latest 0.0
  set latencies [slow_latencies $clock]
  dict for {iterm latency} $latencies {
    set latest [expr {max($latest, $latency)}]
    set margin [expr {$target - $latency}]
    set path {}
    set pin [tree_input $iterm]
    while {$pin ne ""} {
      lappend path $pin
      set pin [tree_input $pin]
    }
    set count [llength $path]
    for {set index 0} {$index < $count} {incr index} {
      set pin [lindex $path $index]
      set key [[$pin getInst] getName]
      if {![dict exists $earliness $key] || $margin < [dict get $earliness $key]} {
        dict set earliness $key $margin
      }
      dict set pins $key $pin
      dict set depth $key [expr {$count - $index}]
      if {$index + 1 < $count} {
        dict set parent $key [[[lindex $path [expr {$index + 1}]] getInst] getName]
      }
    }
  }
  set taken {}
  set planned 0
  set chains 0
  set order {}
  dict for {key level} $depth {
    lappend order [list $level $key]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set key [lindex $entry 1]
    set above 0.0
    if {[dict exists $parent $key]} {
      set above [dict get $taken [dict get $parent $key]]
    }
    set room [expr {[dict get $earliness $key] - $above}]
    set masters {}
    set delay 0.0
    if {$room > $balance_tolerance} {
      set count [expr {int($share * $room / $balance_step)}]
      set masters [lrepeat $count $balance_cell]
      set delay [expr {$balance_step * $count}]
    }
    if {[llength $masters] > 0} {
      delay_chain [dict get $pins $key] $masters
      incr planned [llength $masters]
      incr chains
    }
    dict set taken $key [expr {$above + $delay}]
  }

  # registers that stay early against others below the same buffer (the lanes' status registers beside registers
  # on far buffers, 100 ps early on the fifth top's first trial) get a chain of their own, one for each net and
  # delay
  set groups {}
  dict for {iterm latency} $latencies {
    set pin [tree_input $iterm]
    set above [expr {$pin eq "" ? 0.0 : [dict get $taken [[$pin getInst] getName]]}]
    set room [expr {$target - $latency - $above}]
    if {$room <= $balance_tolerance} {
      continue
    }
    set count [expr {int($share * $room / $balance_step)}]
    if {$count > 0} {
      dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
    }
  }
  dict for {key iterms} $groups {
    set count [lindex $key 1]
    delay_chain $iterms [lrepeat $count $balance_cell]
    incr planned $count
    incr chains
  }
  puts "clock: $clock balance round, target [format %.1f $target] ps, latest [format %.1f $latest] ps, $planned cells in $chains chains"
  return $planned
}

proc latency_summary {clock} {
  set values [dict values [slow_latencies $clock]]
  puts [format "clock: %s slow-corner mid latency of %d registers, %.1f to %.1f ps, 5%% at %.1f, 95%% at %.1f" \
    $clock [llength $values] [percentile $values 0.0] [percentile $values 1.0] [percentile $values 0.05] \
    [percentile $values 0.95]]
}

clock_parasitics
set balance_target [lane_flop_latency $lane_internal]
latency_summary clk_core
balance_round clk_core $balance_target 0.9
for {set round 0} {$round < 2} {incr round} {
  if {[balance_round clk_core $balance_target 1.0] == 0} {
    break
  }
}
latency_summary clk_core

# clk_cfg keeps its own latency from the divider on the trunk's first buffer: it is not balanced to clk_core, and
# the hand-over is timed at the real skew between the two trees
latency_summary clk_cfg

# clk_cfg in shift mode: test_mode takes clk_scan straight into the clk_cfg mux, past the trunk's first buffer and
# the divider, so that clk_cfg's registers would shift some 550 ps ahead of where they stand against clk_core's in
# operation (the hand-over registers missed hold by 344 ps at SS). The mux's clk_scan input gets a chain that makes
# up the difference: the divider's output at the mux less clk_scan there, less the same difference at the clk_core
# mux's output, all late at SS; clk_scan is timed by a probe clock for the measurement only
proc slow_late_clock {iterm clock} {
  set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $found [list $clock slow rise]]} {
    utl::error FLW 964 "no slow-corner arrival of $clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [dict get $found [list $clock slow rise]]]
}
proc slow_late_data {iterm} {
  set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    utl::error FLW 966 "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc from_port {iterm port} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {[$driver getName] eq $port}]
    }
    if {$kind ne "pin"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
# lane pins in shift mode: the lanes time their clk_if and clk_core pins as one clock there, so the root mux whose
# clk_scan reaches the lane pins earlier gets a chain in front of its clk_scan input
proc probe_mean {pattern} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins $pattern] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend values [sta::time_sta_ui [dict get $at balance_probe_scan slow]]
  }
  return [mean_of $values]
}
proc scan_input_of {mux} {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port $iterm clk_scan]} {
      return $iterm
    }
  }
  utl::error FLW 967 "no clk_scan input on [$mux getName]"
}
create_clock -name balance_probe_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks balance_probe_scan]
clock_parasitics
set lane_gap [expr {[probe_mean g_lane*/clk_core] - [probe_mean g_lane*/clk_if]}]
delete_clock [get_clocks balance_probe_scan]
set early_mux [expr {$lane_gap > 0 ? "u_clocking/u_if_mux/u_mux" : "u_clocking/u_core_mux/u_mux"}]
set count [expr {int(abs($lane_gap) / $chain_step + 0.5)}]
puts "clock: lane clk_core pins [format %.1f $lane_gap] ps after clk_if pins in shift mode at SS, $count cells in\
  front of $early_mux"
if {$count > 0} {
  delay_chain [scan_input_of [$block findInst $early_mux]] [lrepeat $count $balance_cell]
}

set cfg_mux [$block findInst u_clocking/u_cfg_mux/u_mux]
set core_mux [$block findInst u_clocking/u_core_mux/u_mux]
set scan_input ""
set divider_input ""
foreach iterm [$cfg_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[from_port $iterm clk_scan]} {
    set scan_input $iterm
  } elseif {[[$iterm getNet] getName] in $::divider_nets} {
    set divider_input $iterm
  }
}
if {$scan_input eq "" || $divider_input eq ""} {
  utl::error FLW 965 "the clk_cfg mux's clk_scan or divider input was not found"
}
# the divider's output is read before the probe clock exists: with test_mode free the probe also clocks the
# divider through the clk_core mux, and its later arrival there put 8 cells too many into the release's chain
clock_parasitics
sta::worst_slack_cmd max
set core_output [$core_mux findITerm Y]
set divider_arrival [slow_late_data $divider_input]
set core_arrival [slow_late_clock $core_output clk_core]
create_clock -name balance_probe_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks balance_probe_scan]
clock_parasitics
sta::worst_slack_cmd max
set cfg_gap [expr {$divider_arrival - [slow_late_clock $scan_input balance_probe_scan] - $core_arrival + \
  [slow_late_clock $core_output balance_probe_scan]}]
delete_clock [get_clocks balance_probe_scan]
# in operation clk_cfg leads clk_core at the registers; in shift mode the chain takes that lead away as well, since
# scan hops from clk_cfg to clk_core registers have no multicycle there
set cfg_lead [expr {[register_latency clk_core] - [register_latency clk_cfg]}]
set count [expr {int(($cfg_gap + $cfg_lead) / $chain_step + 0.5)}]
puts "clock: clk_cfg mux's clk_scan input [format %.1f $cfg_gap] ps early in shift mode at SS, clk_cfg lead\
  [format %.1f $cfg_lead] ps, $count cells in front of [[$scan_input getMTerm] getName]"
if {$count > 0} {
  delay_chain $scan_input [lrepeat $count $balance_cell]
}

detailed_placement
