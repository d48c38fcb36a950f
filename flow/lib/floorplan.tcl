proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value pitch {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

proc find_macros_of {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# bus bits sort by index, so a[2] comes before a[10]
proc bterm_sort_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [format "%s %06d" $base $index]
  }
  return "$name 000000"
}

proc find_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list [bterm_sort_key $name] $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc layer_track {layer_name} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
  return [list [microns [lindex $origins 0]] [microns $pitch]]
}

# spread pins evenly along one edge between two coordinates, on the layer's tracks
proc place_pin_row {names edge from to layer {depth 0.192}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  lassign [layer_track $layer] track_origin track_pitch
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $track_pitch} {
    utl::error FLW 901 "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [snap_down $position $track_pitch $track_origin]
    switch $edge {
      north { set location [list $track [microns [$die yMax]]] }
      south { set location [list $track [microns [$die yMin]]] }
      east  { set location [list [microns [$die xMax]] $track] }
      west  { set location [list [microns [$die xMin]] $track] }
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
