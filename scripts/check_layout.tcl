source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set level $::env(CHECK_LEVEL)
set pre_route $::env(CHECK_PRE_ROUTE)

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  puts "CHECK_LAYOUT failures $failures"
  exit [expr {$failures ? 1 : 0}]
}

# targets by level
# the lane's outline was sized for 53% of the rows, a point under this target kept for tree and hold buffers
set targets {
  rfft_lane {
    top_layer M6
    utilization {54.0 2.0}
    macro_halo 1.08
    slvt_pct 35.0
  }
  rfft_top {
    top_layer M7
    slvt_pct 35.0
    lane_master rfft_lane
    lane_count 8
    channel_um 12.0
    keepout {30.0 30.0 M8}
  }
}
if {![dict exists $targets $level]} {
  verdict level 0 "no targets for $level"
  finish
}
set target [dict get $targets $level]

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  verdict read 0 "$::env(CHECK_ODB): $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $level} {
  verdict read 0 "$::env(CHECK_ODB) holds [$block getName], not $level"
  finish
}

# an edited copy of the layout, for the failing cases
if {$::env(CHECK_AFTER) ne "" && [catch {source $::env(CHECK_AFTER)} message]} {
  verdict read 0 "$::env(CHECK_AFTER): $message"
  finish
}

# fill, tap and decap cells are not standard cells here
proc standard_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# a cut layer counts as the metal above it
proc layer_level {layer} {
  if {$layer eq "NULL"} {
    return 0
  }
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
    if {$layer eq "NULL"} {
      return 0
    }
  }
  return [$layer getRoutingLevel]
}

proc level_name {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  return "none"
}

set top_layer [dict get $target top_layer]
set top_level [layer_level [$tech findLayer $top_layer]]

# utilization of the lane
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal tolerance
  set halo [dbu [dict get $target macro_halo]]
  set core [$block getCoreArea]
  set cell_area 0.0
  set halo_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend halo_boxes [list \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILL|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }

  # union of the halo boxes on the grid of their edges
  set xs [lsort -integer -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set macro_area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      foreach box $halo_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
          set macro_area [expr {$macro_area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
          break
        }
      }
    }
  }

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set free_core [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set in_rows [percent $cell_area $row_area]
  set in_core [percent $cell_area $free_core]
  verdict utilization [expr {abs($in_rows - $goal) <= $tolerance}] [format \
    "%.1f%% of the rows (limit %.0f +/- %.0f), %.1f%% of the core less macros and halos; cells with taps, no fill or decap %.0f um2, rows %.0f um2, core less macros %.0f um2" \
    $in_rows $goal $tolerance $in_core $cell_area $row_area $free_core]
}

# threshold voltage mix
set slvt_limit [dict get $target slvt_pct]
lassign [standard_cells $block] cells slvt
set share [percent $slvt $cells]
verdict slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] [format \
  "%.1f%% SLVT, %d of %d %s (limit %.0f%%), fill, tap and decap not counted" \
  $share $slvt $cells [expr {$level eq "rfft_top" ? "own standard cells" : "standard cells"}] $slvt_limit]

if {[dict exists $target lane_master]} {
  set lane_odb $::env(CHECK_LANE_ODB)
  set lanes [find_macros_of [dict get $target lane_master]]
  set lane_db [odb::dbDatabase_create]
  if {![file readable $lane_odb] || [catch {odb::read_db $lane_db $lane_odb} message]} {
    verdict slvt_share_block 0 "cannot read the lane database $lane_odb"
  } else {
    set lane_block [[$lane_db getChip] getBlock]
    lassign [standard_cells $lane_block] lane_cells lane_slvt
    set count [llength $lanes]

    # the lane database must be the one whose view the top placed
    set lane_die [$lane_block getDieArea]
    set lane_master [[ord::get_db] findMaster [dict get $target lane_master]]
    set mismatch ""
    if {$lane_master ne "NULL" && ([$lane_die dx] != [$lane_master getWidth] || [$lane_die dy] != [$lane_master getHeight])} {
      set mismatch [format "; the lane database is %.3f x %.3f um, the top's lane view %.3f x %.3f um" \
        [microns [$lane_die dx]] [microns [$lane_die dy]] [microns [$lane_master getWidth]] [microns [$lane_master getHeight]]]
    }
    set block_cells [expr {$cells + $count * $lane_cells}]
    set block_slvt [expr {$slvt + $count * $lane_slvt}]
    set block_share [percent $block_slvt $block_cells]
    verdict slvt_share_block [expr {$lane_cells > 0 && $block_share <= $slvt_limit && $mismatch eq ""}] [format \
      "%.1f%% SLVT, %d of %d cells with %d lanes of %d (lane %.1f%%) (limit %.0f%%)%s" \
      $block_share $block_slvt $block_cells $count $lane_cells [percent $lane_slvt $lane_cells] $slvt_limit $mismatch]
  }
}

# channels between the lanes, from their placed boxes
if {[dict exists $target channel_um]} {
  set limit [dict get $target channel_um]
  set die [$block getDieArea]
  set row {}
  set lane_faults {}
  foreach inst $lanes {
    if {![$inst isPlaced]} {
      lappend lane_faults "[$inst getName] is not placed"
    }
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != [dict get $target lane_count]} {
    lappend lane_faults "[llength $row] lanes, the floorplan has [dict get $target lane_count]"
  }
  set widest ""
  set narrowest ""
  set widths {}
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set west [[lindex $row $i 1] getBBox]
    set east [[lindex $row [expr {$i + 1}] 1] getBBox]
    if {[$west yMax] <= [$east yMin] || [$east yMax] <= [$west yMin]} {
      lappend lane_faults "[[lindex $row $i 1] getName] and its east neighbour are not in one row"
    }
    set width [microns [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.3f $width]
    if {$widest eq "" || $width > $widest} {
      set widest $width
    }
    if {$narrowest eq "" || $width < $narrowest} {
      set narrowest $width
    }
  }
  if {$widest eq ""} {
    lappend lane_faults "no pair of lanes"
    set widest 0.0
    set narrowest 0.0
    set west_margin 0.0
    set east_margin 0.0
  } else {
    set west_margin [microns [expr {[[[lindex $row 0 1] getBBox] xMin] - [$die xMin]}]]
    set east_margin [microns [expr {[$die xMax] - [[[lindex $row end 1] getBBox] xMax]}]]
  }
  if {$narrowest < 0} {
    lappend lane_faults "lanes overlap"
  }
  set detail [format "widest %.3f um (limit %.1f um), narrowest %.3f um, west to east {%s}; die edge %.3f um west of lane 0 and %.3f um east of the last lane" \
    $widest $limit $narrowest $widths $west_margin $east_margin]
  if {[llength $lane_faults]} {
    append detail "; [join $lane_faults {; }]"
  }
  verdict channels [expr {$widest <= $limit && [llength $lane_faults] == 0}] $detail
}

# keep-out centred on the south edge, in database units
set keepout ""
if {[dict exists $target keepout]} {
  lassign [dict get $target keepout] keepout_width keepout_depth keepout_layer
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set keepout [list [expr {$centre - [dbu $keepout_width] / 2}] [$die yMin] \
    [expr {$centre + [dbu $keepout_width] / 2}] [expr {[$die yMin] + [dbu $keepout_depth]}]]
  set keepout_level [layer_level [$tech findLayer $keepout_layer]]
}
set keepout_hits {}
proc in_keepout {x1 y1 x2 y2} {
  lassign $::keepout kx1 ky1 kx2 ky2
  return [expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}]
}

# routed signal wires, one pass over every shape
set routed 0
set signal_level 0
set above {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set net_top 0
  set net_bottom 99
  set net_in_keepout 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set high [layer_level [$via getTopLayer]]
        set low [layer_level [$via getBottomLayer]]
      } else {
        set high [layer_level [$shape getTechLayer]]
        set low $high
      }
      set net_top [expr {max($net_top, $high)}]
      if {$keepout ne "" && $low < $keepout_level && [in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set net_in_keepout 1
        set net_bottom [expr {min($net_bottom, $low)}]
      }
    }
  }
  set signal_level [expr {max($signal_level, $net_top)}]
  if {$net_top > $top_level} {
    lappend above "[$net getName] on [level_name $net_top]"
  }
  if {$net_in_keepout} {
    lappend keepout_hits "[$net getName] on [level_name $net_bottom]"
  }
}

# supply grid
set grid_level 0
set grid_above {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set net_top 0
  set net_in_keepout 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set high [layer_level [$via getTopLayer]]
        set low [layer_level [$via getBottomLayer]]
      } else {
        set high [layer_level [$box getTechLayer]]
        set low $high
      }
      set net_top [expr {max($net_top, $high)}]
      if {$keepout ne "" && $low < $keepout_level && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set net_in_keepout 1
      }
    }
  }
  if {$supply} {
    set grid_level [expr {max($grid_level, $net_top)}]
    if {$net_top > $top_level} {
      lappend grid_above "[$net getName] on [level_name $net_top]"
    }
  } else {
    set signal_level [expr {max($signal_level, $net_top)}]
    if {$net_top > $top_level} {
      lappend above "[$net getName] special wire on [level_name $net_top]"
    }
  }
  if {$net_in_keepout} {
    lappend keepout_hits "[$net getName] special wire"
  }
}

# block pins
set pin_level 0
set supply_pin_level 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level_here [layer_level [$box getTechLayer]]
      if {$supply} {
        incr supply_pins
        set supply_pin_level [expr {max($supply_pin_level, $level_here)}]
      } else {
        set pin_level [expr {max($pin_level, $level_here)}]
      }
      if {$level_here > $top_level} {
        lappend above "pin [$bterm getName] on [level_name $level_here]"
      }
      if {$keepout ne "" && $level_here < $keepout_level && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend keepout_hits "pin [$bterm getName]"
      }
    }
  }
}

if {$routed == 0 && !$pre_route} {
  verdict signal_layers 0 "no routed wires (limit $top_layer)"
} else {
  set highest [expr {max($signal_level, $pin_level)}]
  set stage [expr {$routed ? "$routed routed nets and the pins" : "the pins of a pre-route stage"}]
  verdict signal_layers [expr {$highest <= $top_level}] \
    "highest [level_name $highest] over $stage (limit $top_layer)[expr {[llength $above] ? ", [llength $above] above: [join [lrange $above 0 4] {; }]" : ""}]"
}
verdict supply_layers [expr {$grid_level > 0 && $grid_level <= $top_level && $supply_pins > 0 && $supply_pin_level <= $top_level}] \
  "grid to [level_name $grid_level], $supply_pins supply pin shapes up to [level_name $supply_pin_level] (limit $top_layer)[expr {[llength $grid_above] ? ", [join $grid_above {; }]" : ""}]"

# every other shape of the layout: obstructions, fill and the views of the cells and macros
set other_above {}
foreach obstruction [$block getObstructions] {
  set level_here [layer_level [[$obstruction getBBox] getTechLayer]]
  if {$level_here > $top_level} {
    lappend other_above "obstruction on [level_name $level_here]"
  }
}
foreach fill [$block getFills] {
  set level_here [layer_level [$fill getTechLayer]]
  if {$level_here > $top_level} {
    lappend other_above "fill on [level_name $level_here]"
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set master_top 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set master_top [expr {max($master_top, [layer_level [$box getTechLayer]])}]
      }
    }
  }
  foreach box [$master getObstructions] {
    set master_top [expr {max($master_top, [layer_level [$box getTechLayer]])}]
  }
  if {$master_top > $top_level} {
    lappend other_above "$name view on [level_name $master_top]"
  }
}
set all_above [expr {[llength $above] + [llength $grid_above] + [llength $other_above]}]
verdict all_layers [expr {$all_above == 0}] \
  "$all_above objects above $top_layer in wires, grid, pins, obstructions, fill and [dict size $masters] cell views (limit $top_layer)[expr {[llength $other_above] ? ": [join [lrange $other_above 0 4] {; }]" : ""}]"

# keep-out contents
if {$keepout ne ""} {
  lassign $keepout kx1 ky1 kx2 ky2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend keepout_hits [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend keepout_hits "row [$row getName]"
    }
  }
  set wires [expr {$routed ? "$routed routed nets" : "no routed wires"}]
  verdict keepout [expr {[llength $keepout_hits] == 0}] [format \
    "%d objects in x %.3f to %.3f, y %.3f to %.3f um below %s (limit 0), %s%s" \
    [llength $keepout_hits] [microns $kx1] [microns $kx2] [microns $ky1] [microns $ky2] $keepout_layer $wires \
    [expr {[llength $keepout_hits] ? ": [join [lrange $keepout_hits 0 4] {; }]" : ""}]]
}

finish
