set balance_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_step 22.0
set balance_tolerance 8.0
# names continue after the delay cells already in the block, so that a balance of the routed block adds to them
set ::balance_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^balance_delay_(\d+)$} [$inst getName] -> index] && $index >= $::balance_cells} {
    set ::balance_cells [expr {$index + 1}]
  }
}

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
proc balance_round {clock target share {rounding 0.0}} {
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
      set count [expr {int($share * $room / $balance_step + $rounding)}]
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
    set count [expr {int($share * $room / $balance_step + $rounding)}]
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
