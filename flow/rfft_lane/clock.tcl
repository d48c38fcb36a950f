source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock.tcl

# macro clock pins get a leaf buffer of their own, a sibling of the nearest leaf buffer that drives registers of
# the same clock (sibling_leaf_buffer)
set block [ord::get_db_block]
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_root [$inst findITerm A]] ne $root} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_flops 0
    foreach sink [$net getITerms] {
      if {[is_flop [$sink getInst]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq ""} {
    error "no register leaf of $root for $inst_name/$pin"
  }
  dict lappend groups [list $inst_name [$best_net getName]] $iterm
}
set index 0
dict for {key iterms} $groups {
  lassign $key inst_name net_name
  set net [sibling_leaf_buffer [$block findNet $net_name] $iterms macro_clock_$index]
  puts "clock: $inst_name on [$net getName], beside a sibling of $net_name"
  incr index
}

# registers far from their tree buffer
# the tree builder left a few registers, the clk_if reset synchronizer among them, on an upper-level net some 80 um
# from its driver, where the edge reached 64 ps at TT; such registers get a buffer of their own beside them
set far_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || ![is_flop [$sink getInst]]} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $sink
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_far_$far_buffers]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_far_${far_buffers}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach sink $far {
    $sink disconnect
    $sink connect $output
  }
  puts "clock: [llength $far] registers of [$net getName] on clock_far_$far_buffers"
  incr far_buffers
}
detailed_placement

# port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
