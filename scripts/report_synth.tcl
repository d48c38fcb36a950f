read_db $::env(RESULTS)/1_synth.odb

set total 0
set flops 0
set area 0.0
set macros 0
set flavours {}
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}

set report [open $::env(OUTPUT) w]
puts $report "level $::env(LEVEL)"
puts $report [format "cells %d" $total]
puts $report [format "registers %d" $flops]
puts $report [format "macros %d" $macros]
puts $report [format "cell_area_um2 %.1f" $area]
dict for {flavour count} $flavours {
  puts $report [format "threshold %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
