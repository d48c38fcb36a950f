read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# masters of the layout, for the netlist and layout checks
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set channel [open $::env(CHECK_MASTERS) w]
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set kind physical
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set kind logic
    }
  }
  puts $channel [list $name $count $kind]
}
close $channel

proc shape {layer box x y} {
  global units
  format "%s %.4f %.4f %.4f %.4f" $layer [expr {double([$box xMin] - $x) / $units}] \
    [expr {double([$box yMin] - $y) / $units}] [expr {double([$box xMax] - $x) / $units}] \
    [expr {double([$box yMax] - $y) / $units}]
}

# pins of the routed block, counted from the die's corner
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [shape [[$box getTechLayer] getName] $box [$die xMin] [$die yMin]]
    }
  }
  set routed([$term getName]) [list [$term getIoType] [$term getSigType] [lsort $shapes]]
}

# pins of the abstract
read_lef -library $::env(CHECK_LEF)
set abstract ""
foreach library [[ord::get_db] getLibs] {
  set master [$library findMaster $design]
  if {$master ne "NULL"} {
    set abstract $master
  }
}
if {$abstract eq ""} {
  puts "FAIL pins $design: the abstract has no macro $design"
  exit 1
}
foreach term [$abstract getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [shape [[$box getTechLayer] getName] $box 0 0]
    }
  }
  set written([$term getName]) [list [$term getIoType] [$term getSigType] [lsort $shapes]]
}

# comparison
set failures {}
set size [format "%.4f %.4f" [expr {double([$abstract getWidth]) / $units}] [expr {double([$abstract getHeight]) / $units}]]
set outline [format "%.4f %.4f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
if {$size ne $outline} {
  lappend failures "size $size against the die's $outline"
}
set layers {}
set count 0
foreach name [lsort [array names routed]] {
  if {![info exists written($name)]} {
    lappend failures "$name missing from the abstract"
    continue
  }
  lassign $routed($name) direction type shapes
  lassign $written($name) abstract_direction abstract_type abstract_shapes
  if {$direction ne $abstract_direction} {
    lappend failures "$name is $abstract_direction in the abstract, $direction in the layout"
  }
  if {$shapes ne $abstract_shapes} {
    lappend failures "$name has [llength $abstract_shapes] shapes in the abstract and [llength $shapes] in the layout,\
      first there: [lindex $abstract_shapes 0] against [lindex $shapes 0]"
  }
  incr count [llength $shapes]
  foreach item $shapes {
    dict incr layers "$type [lindex $item 0]"
  }
}
foreach name [array names written] {
  if {![info exists routed($name)]} {
    lappend failures "$name is in the abstract only"
  }
}

puts "  $design: [array size routed] pins with $count shapes in the layout, [array size written] in the abstract,\
  size $size um"
dict for {key value} $layers {
  puts "  $design: $value shapes of [string tolower [lindex $key 0]] pins on [lindex $key 1]"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL pins $design: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL pins $design: [expr {[llength $failures] - 20}] more differences"
}
if {![llength $failures]} {
  puts "PASS pins $design: every pin of the layout is in the abstract with its direction, layers and positions"
}
