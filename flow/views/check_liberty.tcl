set file $::env(CHECK_LIBERTY)
set name [file tail $file]
if {[catch {read_liberty $file} message]} {
  puts "FAIL liberty $name: $message"
  exit 1
}

set cells [get_lib_cells -quiet */*]
if {[llength $cells] != 1} {
  puts "FAIL liberty $name: [llength $cells] cells, not one"
  exit 1
}
set cell [get_full_name $cells]
set pins [get_lib_pins -quiet $cell/*]
set inputs 0
set outputs 0
foreach pin $pins {
  if {[$pin is_bus]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    incr inputs
  } else {
    incr outputs
  }
}

# operating point as the file states it
set channel [open $file]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
puts "PASS liberty $name: cell $cell, $inputs inputs, $outputs outputs, [regexp -all {timing\s*\(} $text] timing groups,\
  ${voltage} V, ${temperature} C"
