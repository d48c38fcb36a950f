set corner $::env(CHECK_CORNER)
set tolerance 10.0
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(CHECK_MODEL)

# a chip-side wrapper around the model with the register interface and its clocks
set buses [dict create]
foreach pin [get_lib_pins rfft_top/rfft_top/*] {
  set name [get_name $pin]
  if {![regexp {^(axil_\w+|irq|clk_core|clk_cfg_out)(\[(\d+)\])?$} $name -> base -> bit]} {
    continue
  }
  set width [expr {$bit eq "" ? 0 : $bit + 1}]
  if {![dict exists $buses $base] || [dict get $buses $base width] < $width} {
    dict set buses $base [dict create width $width direction [get_property $pin direction]]
  }
}
set declarations {}
set connections {}
dict for {base port} $buses {
  set width [dict get $port width]
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $port direction] $range$base;"
  lappend connections ".$base\($base\)"
}
set wrapper $::env(CHECK_REPORTS)/register_wrapper.v
set channel [open $wrapper w]
puts $channel "module register_check ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  rfft_top u_top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design register_check

# the register interface as the chip times it at the forwarded clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_generated_clock -name clk_cfg_out -source [get_ports clk_core] -divide_by 2 [get_pins u_top/clk_cfg_out]
set_propagated_clock [all_clocks]
set inputs [get_ports -filter "direction == input" axil_*]
set outputs [get_ports -filter "direction == output" {axil_* irq}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 [all_outputs]
set_input_delay -clock clk_cfg_out -max 800 $inputs
set_input_delay -clock clk_cfg_out -min 0 $inputs
set_output_delay -clock clk_cfg_out -max 800 $outputs
set_output_delay -clock clk_cfg_out -min 0 $outputs
# the block's register-interface flops run on the clk_core edges that start a clk_cfg_out period, and the model
# relates them to every clk_core edge
set_multicycle_path -setup -end 2 -from [get_clocks clk_cfg_out] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks clk_cfg_out] -to [get_clocks clk_core]
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_cfg_out]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_cfg_out]

source [file join [file dirname [info script]] register_slack.tcl]
set model_file $::env(CHECK_REPORTS)/register_$corner.model
write_register_slacks $model_file

# against the netlist's slacks of the same corner
proc read_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $slacks
}
set netlist [read_slacks $::env(CHECK_REPORTS)/register_$corner.netlist]
set model [read_slacks $model_file]

# setup through the model may be pessimistic, since the chip can't take the reconvergence credit of the shared
# clock path inside the block, but not optimistic beyond the tolerance. Hold is reported only: the model's output
# arcs are the latest paths and the forwarded clock keeps its late latency, so hold through it reads optimistic.
set failures {}
set compared 0
set spread [dict create setup {} hold {}]
dict for {port slacks} $netlist {
  if {![dict exists $model $port]} {
    lappend failures "$port missing from the model"
    continue
  }
  foreach side {setup hold} reference $slacks value [dict get $model $port] {
    if {$reference eq "none" || $value eq "none"} {
      if {$reference ne $value} {
        lappend failures "$port $side: netlist $reference, model $value"
      }
      continue
    }
    incr compared
    set difference [expr {$value - $reference}]
    dict lappend spread $side [list $difference $port]
    if {$side eq "setup" && $difference > $tolerance} {
      lappend failures [format "%s setup: netlist %.1f ps, model %.1f ps" $port $reference $value]
    }
  }
}
foreach side {setup hold} {
  set differences [lsort -real -index 0 [dict get $spread $side]]
  if {[llength $differences]} {
    puts [format "  %s %s: model minus netlist from %.1f ps (%s) to %.1f ps (%s), %d ports" $corner $side \
      {*}[lindex $differences 0] {*}[lindex $differences end] [llength $differences]]
  }
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL register $corner: $failure"
}
if {![llength $failures] && $compared > 0} {
  puts "PASS register $corner: $compared slacks at the register interface timed through the model, setup no more\
    than $tolerance ps above the netlist's"
}
