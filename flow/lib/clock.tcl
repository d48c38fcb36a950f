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

# a leaf buffer of its own for a memory's clock pins, beside them and driven from the same net as the nearest
# register leaf buffer, so that the memory keeps that leaf's latency without its wire: hung on a register leaf, a
# memory 20 to 300 um away took the leaf's edge to 68 ps (lane) and its own to 296 ps (top) at TT and SS
proc sibling_leaf_buffer {leaf_net iterms name} {
  set block [ord::get_db_block]
  lassign [net_driver $leaf_net] kind driver
  if {$kind ne "pin" || [[$driver getInst] findITerm A] eq "NULL"} {
    foreach iterm $iterms {
      $iterm connect $leaf_net
    }
    return $leaf_net
  }
  set leaf [$driver getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $iterms {
    $iterm connect $output
  }
  return $output
}

# each held pin joins a leaf buffer of its own beside the memory, a sibling of the nearest leaf buffer of its own
# net's tree, or the net itself where it got no tree
proc attach_macro_clock_pins {held} {
  set block [ord::get_db_block]
  set groups {}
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
    dict lappend groups [list $inst_name [$best_net getName]] $iterm
  }
  set index 0
  dict for {key iterms} $groups {
    lassign $key inst_name net_name
    set net [sibling_leaf_buffer [$block findNet $net_name] $iterms macro_clock_$index]
    puts "clock: $inst_name on [$net getName], beside a sibling of $net_name"
    incr index
  }
}
