source $::env(LANE_FLOW)/setup.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set die [[ord::get_db_block] getDieArea]
set die_x2 [microns [$die xMax]]
set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]

# macro column along the east edge, pins facing west to the logic
set top $core_y2
set column_x $core_x2
foreach entry $::lane_macros {
  lassign $entry master pattern
  set found [find_macros_of $master $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 920 "expected one $master matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [snap_down [expr {$core_x2 - $width}] $site_width $core_x1]
  # a y on the 48 nm grid puts the macro's M4 pins on the M4 tracks
  set y [snap_down [expr {$top - $height}] 0.048]
  if {$y < $core_y1} {
    utl::error FLW 921 "macro column does not fit: [$inst getName] would start at $y um"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$y - 2 * $::env(MACRO_ROWS_HALO_Y)}]
  set column_x [expr {min($column_x, $x)}]
}

# north edge: link inputs over the logic, clk_if in the middle of them
set halo $::env(MACRO_ROWS_HALO_X)
set data [find_ports link_data*]
set half [expr {[llength $data] / 2}]
set north [concat [lrange $data 0 [expr {$half - 1}]] [find_ports $::lane_north_centre] [lrange $data $half end]]
set north [linsert $north $half link_valid]
set north [linsert $north [expr {$half + 2}] link_marker]
place_pin_row $north north [expr {$core_x1 + 1.0}] [expr {$column_x - $halo}] $::lane_pin_layer

# south edge: clk_core at the centre, inputs west, outputs east
set south_mid [expr {$die_x2 / 2.0}]
set gap 1.0
place_pin_row [find_ports $::lane_south_centre] south [expr {$south_mid - 0.3}] [expr {$south_mid + 0.3}] $::lane_pin_layer
place_pin_row [find_ports $::lane_south_west] south [expr {$core_x1 + 1.0}] [expr {$south_mid - $gap}] $::lane_pin_layer
place_pin_row [find_ports $::lane_south_east] south [expr {$south_mid + $gap}] [expr {$core_x2 - 1.0}] $::lane_pin_layer

# every signal pin on an edge
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  utl::error FLW 922 "pins without a side: $unplaced"
}
