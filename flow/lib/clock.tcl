# the net at the source of a clock tree: up through tree buffers and inverters to the first other driver
proc tree_source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# the clock pins of memories leave their nets before the tree is built
proc hold_macro_clock_pins {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^[rw]?clk$} $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend held [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $held
}

# each held pin joins the nearest leaf buffer of its own net's tree, or the net itself where it got no tree
proc attach_macro_clock_pins {held} {
  set block [ord::get_db_block]
  foreach entry $held {
    lassign $entry inst_name pin source_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set source [$block findNet $source_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_net $source
    set best_distance 1e12
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set flops 0
      foreach sink [$net getITerms] {
        if {[is_flop [$sink getInst]]} {
          incr flops
        }
      }
      if {$flops == 0 || [tree_source_net $net] ne $source} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
    $iterm connect $best_net
    puts "clock: $inst_name/$pin on [$best_net getName]"
  }
}
