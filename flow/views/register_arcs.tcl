# register interface arcs
# write_timing_model leaves out every port that is timed against a generated clock, so the AXI4-Lite ports, irq
# and clk_cfg_out get their arcs here. Each counts from the clk_core pin through the divider and the clk_cfg tree,
# without derates or uncertainty, as the model's own arcs do. Timing them against clk_core keeps the reconvergence
# credit out, since the launch then has no clock path.
set register_inputs [get_ports -filter "direction == input" axil_*]
set register_outputs [get_ports -filter "direction == output" {axil_* irq}]
set forwarded [get_ports clk_cfg_out]
set core_period [get_property [get_clocks clk_core] period]

delete_generated_clock [get_clocks clk_cfg_out]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk_core $register_inputs
set_output_delay 0 -clock clk_core [concat $register_outputs $forwarded]

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

proc table_values {values} {
  join [lmap value $values {format %.5f $value}] ","
}

# setup and hold at an input, against the capturing clk_core edge at the pin; with the input delay on clk_core,
# a setup check spans exactly one clk_core period and a hold check none
proc input_constraint {port transition side} {
  global core_period
  set ends [find_timing_paths -${transition}_from $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set clock [get_name [$end target_clk]]
  if {$clock ni {clk_cfg clk_core} || [[$end target_clk_edge] transition] ne "^"} {
    error "[get_full_name $port] ($transition): captured on $clock [[$end target_clk_edge] transition]"
  }
  set slack [picoseconds [$end slack]]
  if {$side eq "max"} {
    return [expr {$core_period - $slack}]
  }
  return [expr {-$slack}]
}

# clock to output after the launching clk_core edge; every clk_cfg edge falls on a clk_core rising edge, so the
# setup check's capture lies exactly one clk_core period after the launch
proc output_delay {port transition} {
  global core_period
  set ends [find_timing_paths -${transition}_to $port -path_delay max]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set clock [get_name [get_property $end startpoint_clock]]
  set launch [expr {[picoseconds [$end data_required_time]] - $core_period}]
  set delay [expr {[picoseconds [$end data_arrival_time]] - $launch}]
  if {$clock ni {clk_cfg clk_core} || $delay <= 0 || $delay >= 2 * $core_period} {
    error "[get_full_name $port] ($transition): $delay ps from a $clock edge"
  }
  return $delay
}

set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set arcs [dict create]
set unread {}

foreach port $register_inputs {
  set groups ""
  foreach {type side} {setup_rising max hold_rising min} {
    set rise [input_constraint $port rise $side]
    set fall [input_constraint $port fall $side]
    if {$rise eq "" && $fall eq ""} {
      continue
    }
    if {$rise eq "" || $fall eq ""} {
      error "[get_full_name $port]: $type constrained on one transition only"
    }
    append groups "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : $type;\n"
    append groups "        rise_constraint(scalar) {\n          values(\"[table_values $rise]\");\n        }\n"
    append groups "        fall_constraint(scalar) {\n          values(\"[table_values $fall]\");\n        }\n      }\n"
  }
  if {$groups eq ""} {
    lappend unread [get_full_name $port]
  } else {
    dict set arcs [get_full_name $port] $groups
  }
}

# outputs, one load at a time for all of them, from the latest paths as in the model's own output arcs
# the reduced parasitics keep the port load that they were first built with, so each load reads the SPEF again
set outputs [concat $register_outputs $forwarded]
set tables [dict create]
foreach load $loads {
  set_load $load $outputs
  read_spef $::env(VIEW_SPEF)
  foreach port $outputs {
    foreach transition {rise fall} {
      dict lappend tables "[get_full_name $port] cell_$transition" [output_delay $port $transition]
      dict lappend tables "[get_full_name $port] ${transition}_transition" [get_property $port slew_max_$transition]
    }
  }
}

# outputs that no register drives, such as tied response bits, get no arc, as in the model's own ports
set untimed {}
foreach name [lmap port $outputs {get_full_name $port}] {
  set delays [concat [dict get $tables "$name cell_rise"] [dict get $tables "$name cell_fall"]]
  if {[lsearch -exact $delays ""] >= 0} {
    if {[llength [lsearch -all -exact $delays ""]] < [llength $delays]} {
      error "$name: timed at some loads or transitions only"
    }
    lappend untimed $name
    continue
  }
  set groups "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n"
  foreach kind {cell_rise rise_transition cell_fall fall_transition} {
    append groups "        $kind\(register_load\) {\n          index_1(\"[table_values $loads]\");\n"
    append groups "          values(\"[table_values [dict get $tables "$name $kind"]]\");\n        }\n"
  }
  append groups "      }\n"
  dict set arcs $name $groups
}

# into the model
set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel

set cell_start [string first "\n  cell (" $text]
if {$cell_start < 0} {
  error "no cell in $::env(VIEW_LIB)"
}
set template "\n  lu_table_template(register_load) {\n    variable_1 : total_output_net_capacitance;\n"
append template "    index_1(\"[table_values $loads]\");\n  }"
set text [string replace $text $cell_start $cell_start "$template\n"]

dict for {name groups} $arcs {
  set start [string first "\n    pin(\"$name\") \{\n" $text]
  if {$start < 0} {
    error "no pin $name in $::env(VIEW_LIB)"
  }
  set end [string first "\n    \}\n" $text $start]
  set body [string range $text $start $end]
  # clk_cfg_out's own arcs relate it to itself
  set timing [string first "\n      timing() \{" $body]
  if {$timing >= 0} {
    set body [string range $body 0 $timing]
  }
  # an output's own capacitance would count its wire to the port a second time
  if {[string first "direction : output;" $body] >= 0} {
    regsub {capacitance : [0-9.]+;} $body {capacitance : 0.0000;} body
  }
  set text [string replace $text $start $end "$body$groups"]
}

set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel $text
close $channel
puts "register interface: [dict size $arcs] pins with arcs; inputs without a path: [join $unread {, }]; outputs without a path: [join $untimed {, }]"
