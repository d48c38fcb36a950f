source $::env(FLOW_LIB)/scan.tcl

# macro clock pins join the nearest leaf buffer that drives registers of the same clock
set block [ord::get_db_block]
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
  $iterm connect $best_net
  puts "clock: $inst_name/$pin on [$best_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
