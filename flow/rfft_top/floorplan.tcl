# the flow sources hooks inside a procedure, so this one runs at global level where its procedures share the outline
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set macro_halo 2.16

# rows are removed under the lane row and its channels, and split around the keep-out
proc cut_rows_around {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} continue
    if {[$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2]} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x1] - $row_x1) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$row_x1 + (([dbu $x2] - $row_x1 + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_x2 - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# pll keep-out: no cells and no block metal on M1 to M7
odb::dbBlockage_create $block [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
}
cut_rows_around [expr {$keepout_llx - $macro_halo}] $keepout_lly \
  [expr {$keepout_urx + $macro_halo}] [expr {$keepout_ury + $macro_halo}]

# lanes in one row along the north edge, lane 0 at the west end
set lanes [find_macros_of rfft_lane]
if {[llength $lanes] != $lane_count} {
  utl::error FLW 950 "expected $lane_count rfft_lane instances, found [llength $lanes]"
}
foreach inst $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 951 "no lane index in [$inst getName]"
  }
  place_fixed $inst [lane_llx $index] $lane_y R0
}
cut_rows_around 0 [expr {$lane_y - $macro_halo}] $die_width [expr {$lane_y + $lane_height + $macro_halo}]

# memories by unit
set bank_memory {}
set leakage_memory {}
set window_memory {}
foreach inst [find_macros_of fakeram_256x128] {
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set bank_memory $index $inst
  } elseif {[string match u_leakage/* $name]} {
    lappend leakage_memory $inst
  } elseif {[string match u_window/* $name]} {
    lappend window_memory $inst
  } else {
    utl::error FLW 952 "memory $name belongs to no known unit"
  }
}
if {[dict size $bank_memory] != $lane_count || [llength $leakage_memory] != 2 || [llength $window_memory] != 1} {
  utl::error FLW 953 "expected $lane_count bank, 2 leakage and 1 window memories"
}

# the memories stand on the core's south edge, on the M4 grid of their pins; their read data leaves at the
# south end, toward the drain chain, and their control pins sit at the north end, toward the trunk channel
set memory_y [snap_up $core_lly 0.048]

# window memory east of the keep-out, pins west toward the sequencer and the clock root over the keep-out; the
# pins below the keep-out's north edge leave through the channel between the two, which at one halo (2.16 um)
# left an M4 spacing violation against the keep-out's obstruction
set window_channel 5.4
set window_x [snap_up [expr {$keepout_urx + $window_channel}] $site_width]
place_fixed [lindex $window_memory 0] $window_x $memory_y R0
# the channel holds no rows: a sliver of 20 sites there took tap cells and a buffer whose nets crossed the keep-out,
# and the wire buffers that repair then put inside the keep-out could not be legalized (DPL-0036)
cut_rows_around $keepout_urx $keepout_lly $window_x [expr {$keepout_ury + $macro_halo}]

# banks 0 to 3 at the east end of their lane's column (pins west), banks 4 to 7 at the west end (pins east),
# so that the registers have the west end of the strip and the output fifo the east end
for {set index 0} {$index < $lane_count} {incr index} {
  set inst [dict get $bank_memory $index]
  if {$index < $lane_count / 2} {
    set x [expr {[lane_llx $index] + $lane_width - $memory_width}]
    set x [expr {min($x, $keepout_llx - $macro_halo - $memory_width)}]
    place_fixed $inst [snap_down $x $site_width] $memory_y R0
  } else {
    set x [lane_llx $index]
    if {$index == $lane_count / 2} {
      set x [expr {max($x, $window_x + $memory_width + $macro_halo)}]
    }
    place_fixed $inst [snap_up $x $site_width] $memory_y MY
  }
}

# leakage memory 0 between banks 1 and 2, memory 1 between banks 5 and 6, pins toward banks 2 and 5
place_fixed [lindex $leakage_memory 0] [snap_up [lane_llx 2] $site_width] $memory_y MY
place_fixed [lindex $leakage_memory 1] \
  [snap_down [expr {[lane_llx 5] + $lane_width - $memory_width}] $site_width] $memory_y R0

# clk_core at the keep-out's north edge on M5, inside the outline, where the pll output meets it from the south;
# clk_if at the north edge centre
lassign [layer_track M5] m5_origin m5_pitch
set centre_x [expr {$m5_origin + round(($die_width / 2.0 - $m5_origin) / $m5_pitch) * $m5_pitch}]
set m5_width [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name clk_core -layer M5 -location [list $centre_x [expr {$keepout_ury + 0.25}]] \
  -pin_size [list $m5_width 0.5]
place_pin -pin_name clk_if -layer M5 -location [list $centre_x $die_height] -pin_size [list $m5_width 0.5] \
  -force_to_die_boundary

# link pins straight above the lane pins that they feed, on the same M5 tracks
foreach inst $lanes {
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
  lassign [$inst getLocation] lane_x
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {[regexp {^link_data\[(\d+)\]$} $name -> bit]} {
      set port "link_data\[[expr {48 * $index + $bit}]\]"
    } elseif {$name in {link_valid link_marker}} {
      set port "$name\[$index\]"
    } else {
      continue
    }
    set box [$mterm getBBox]
    set x [microns [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -pin_size [list $m5_width 0.192] \
      -force_to_die_boundary
  }
}

# output stream east, register interface west, both at the height of the strip
set strip_y1 [expr {$core_lly + 2.0}]
set strip_y2 [expr {$strip_top - 2.0}]
set_io_pin_constraint -pin_names [find_ports out_*] -region right:$strip_y1-$strip_y2
set_io_pin_constraint -pin_names [find_ports {axil_* irq clk_cfg_out}] -region left:$strip_y1-$strip_y2

# test and reset pins west of the keep-out, scan chains east of it
set_io_pin_constraint -pin_names [find_ports {clk_scan test_mode scan_en rst_*}] \
  -region bottom:[expr {$keepout_llx - 30.0}]-[expr {$keepout_llx - 2.0}]
set_io_pin_constraint -pin_names [find_ports {scan_in* scan_out*}] \
  -region bottom:[expr {$keepout_urx + 2.0}]-[expr {$keepout_urx + 40.0}]

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude bottom:[expr {$keepout_llx - 1.0}]-[expr {$keepout_urx + 1.0}]

# the divider's output is data as well as the source of clk_cfg, and the resizer's rebuffering fails on such a
# net (an assertion in its required times), so the nets from the divider register to the clk_cfg mux stay as built
proc upstream {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}
set cfg_mux [[upstream [[$block findBTerm clk_cfg_out] getNet]] getInst]
set net [[$cfg_mux findITerm A1] getNet]
while {$net ne "NULL"} {
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
