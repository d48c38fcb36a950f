set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set root $::env(PROJECT_ROOT)

set failures 0
proc verdict {ok figure value limit} {
  global corner mode failures
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s %s %s %.1f ps, limit %s ps" $word $corner $mode $figure $value $limit]
}
proc fail {figure text} {
  global corner mode failures
  incr failures
  puts "FAIL $corner $mode $figure: $text"
}
proc info_line {figure value} {
  global corner mode
  puts [format "INFO %s %s %s %.1f ps, no limit" $corner $mode $figure $value]
}
proc note {text} {
  global corner mode
  puts "NOTE $corner $mode $text"
}

# limits in ps
set insertion_limit {clk_core 595 clk_if 595 clk_cfg 420}
set lane_skew_limit 80
set block_skew_limit 100
set lane_pin_spread_limit 25
set gated_share_limit 90.0
set decode_depth_limit 4

# libraries of the corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $kit/asap7sc7p5t_$name
  }
}
# the memories have a typical view only, read at both corners
foreach memory {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $kit/$memory.lib
}
if {$level eq "rfft_top"} {
  read_liberty $::env(CLOCK_LANE_VIEWS)/rfft_lane_$corner.lib
}

# design
if {$::env(CLOCK_ODB) ne ""} {
  read_db $::env(CLOCK_ODB)
} else {
  read_verilog $::env(CLOCK_NETLIST)
  link_design $level
}
if {$::env(CLOCK_AFTER) ne ""} {
  source $::env(CLOCK_AFTER)
  note "design edited by [file tail $::env(CLOCK_AFTER)] after loading"
}

# constraints with the tree propagated
if {$::env(CLOCK_IDEAL) eq "1"} {
  fail clocks "ideal, read as a dry run, so no figure below is a measurement"
} else {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/${level}_$mode.sdc
if {$::env(CLOCK_IDEAL) ne "1"} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      fail "clock [get_name $clock]" "ideal after reading the constraints"
    }
  }
}

# parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  note "parasitics: [file tail $::env(CLOCK_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # clock nets are routed on M5, as in the flow's own estimate
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "parasitics: estimated from placement, no SPEF"
}

# held clock gates
# a clock gate whose enable or test pin is held at 1 passes no rising edge in the timer, so such a pin is
# taken as low again while the other pin stays free, which times the gate as open
catch {suppress_message STA 1521}
set held 0
set blocked 0
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  set values {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    dict set values [get_property $pin lib_pin_name] [list $pin [sta::pin_sim_logic_value $pin]]
  }
  lassign [dict get $values ENA] enable_pin enable
  lassign [dict get $values SE] test_pin test
  if {$enable eq "1" && $test eq "X"} {
    set_case_analysis 0 $enable_pin
    incr held
  } elseif {$test eq "1" && $enable eq "X"} {
    set_case_analysis 0 $test_pin
    incr held
  } elseif {$enable eq "1" || $test eq "1"} {
    incr blocked
  }
}
if {$held > 0} {
  note "clock gates held open by a constant: $held, timed as open"
}
if {$blocked > 0} {
  fail gates "$blocked clock gates have both pins constant and pass no edge in the timer"
}
sta::worst_slack_cmd max

# latest rising arrival of one clock at a pin, less the clock's edge time
proc clock_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $name] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# clock ports and gates behind a pin, as {port {gate ...}}, nearest gate first
proc trace_origin {pin} {
  global origins
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set key [get_full_name $net]
  if {[info exists origins($key)]} {
    return $origins($key)
  }
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend found [list [get_full_name $port] {}]
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set gate [string match ICG* [get_property $cell ref_name]]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] == 0} {
        continue
      }
      if {$gate && [get_property $input lib_pin_name] ne "CLK"} {
        continue
      }
      foreach origin [trace_origin $input] {
        lassign $origin port gates
        if {$gate} {
          set gates [linsert $gates 0 [get_full_name $cell]]
        }
        lappend found [list $port $gates]
      }
    }
  }
  set origins($key) $found
  return $found
}

proc is_macro {pin} {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  return [expr {$ref eq "rfft_lane" || [get_property [get_property $cell liberty_cell] is_memory]}]
}

# cells that hold a generated clock's source pin
set source_cells {}
foreach generated [all_clocks] {
  if {[get_property $generated is_generated]} {
    foreach source [get_property $generated sources] {
      if {[get_cells -quiet -of_objects $source] ne ""} {
        lappend source_cells [get_full_name [get_cells -of_objects $source]]
      }
    }
  }
}

# a register whose output reaches such a cell, through buffers and inverters
proc reaches_source_cell {net depth} {
  global source_cells
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_full_name $cell] in $source_cells} {
      return 1
    }
    if {$depth > 0 && [regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && [reaches_source_cell $next [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc is_clock_source_register {clock_pin} {
  set cell [get_cells -of_objects $clock_pin]
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net ne "" && [reaches_source_cell $net 3]} {
      return 1
    }
  }
  return 0
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks of each clock
set expected [dict get {
  rfft_lane {func {clk_core clk_if} shift {clk_scan}}
  rfft_top {func {clk_core clk_if clk_cfg} shift {clk_scan}}
} $level $mode]
foreach clock $expected {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "clock $clock" "not defined in [file tail ${level}_$mode.sdc]"
    continue
  }
  set arrivals($clock) {}
  set macro_arrivals($clock) {}
  set lane_arrivals($clock) {}
  set by_port($clock) {}
  set macro_by_port($clock) {}
  set sinks($clock) {}
  set silent 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    # a macro lists every clock pin under each of its clocks
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set time [clock_arrival $pin $clock]
    if {$time eq ""} {
      incr silent
      continue
    }
    # a register whose output feeds the cell of a generated clock's source pin (the clk_cfg divider) is a
    # source of that clock, not a sink of this one; its tap is listed
    if {![is_macro $pin] && [is_clock_source_register $pin]} {
      info_line "clock source [get_full_name $pin] on $clock" $time
      lappend clock_sources($clock) [list $pin $time]
      continue
    }
    set port [lindex [trace_origin $pin] 0 0]
    if {$port eq ""} {
      set port none
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rfft_lane"} {
      lappend lane_arrivals($clock) [list $pin $time]
    } elseif {[is_macro $pin]} {
      lappend macro_arrivals($clock) $time
      dict lappend macro_by_port($clock) $port $time
      lappend sinks($clock) [list $pin $time]
    } else {
      lappend arrivals($clock) $time
      dict lappend by_port($clock) $port $time
      lappend sinks($clock) [list $pin $time]
    }
  }
  if {$silent > 0} {
    fail "clock $clock" "$silent register clock pins get no rising edge"
  }
  if {[llength $arrivals($clock)] + [llength $lane_arrivals($clock)] == 0} {
    fail "clock $clock" "no register sinks"
    continue
  }
  # flops first, then flops and memories together
  dict for {port times} $by_port($clock) {
    lassign [spread $times] earliest latest
    set all $times
    if {[dict exists $macro_by_port($clock) $port]} {
      lappend all {*}[dict get $macro_by_port($clock) $port]
    }
    lassign [spread $all] all_earliest all_latest
    puts [format "ARRIVAL %s %s %s %s %.2f %.2f %d %.2f %d %.2f %.2f" $corner $mode $clock $port $earliest $latest \
      [llength $times] $all_latest [llength $all] $all_earliest [mean $all]]
  }
}

# lane figures for the top
if {$level eq "rfft_top"} {
  set lane_file $::env(CLOCK_LANE_RESULT)
  set lane_ranges {}
  set lane_gating {}
  if {![file readable $lane_file]} {
    fail lane "no lane result $lane_file"
  } else {
    set channel [open $lane_file r]
    while {[gets $channel line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      set kind [lindex $fields 0]
      if {$kind eq "ARRIVAL" && [lindex $fields 1] eq $corner && [lindex $fields 2] eq $mode} {
        dict set lane_ranges [lindex $fields 4] [lrange $fields 5 11]
      } elseif {$kind eq "GATING"} {
        set lane_gating [lrange $fields 1 3]
      } elseif {$kind eq "SOURCE"} {
        note "lane figures from [lindex $fields 1]"
      }
    }
    close $channel
  }
}

# insertion and skew
foreach clock $expected {
  if {![info exists arrivals($clock)] || [llength $arrivals($clock)] + [llength $lane_arrivals($clock)] == 0} {
    continue
  }
  set earliest Inf
  set latest -Inf
  if {[llength $arrivals($clock)] > 0} {
    lassign [spread $arrivals($clock)] earliest latest
  }
  set insertion $latest
  foreach time $macro_arrivals($clock) {
    set insertion [expr {max($insertion, $time)}]
  }

  # lanes join the flat figures with their own spread behind each lane pin
  foreach entry $lane_arrivals($clock) {
    lassign $entry pin time
    set port [get_property $pin lib_pin_name]
    if {![dict exists $lane_ranges $port]} {
      fail "lane $clock" "no lane figure for $corner $mode at $port"
      continue
    }
    lassign [dict get $lane_ranges $port] lane_earliest lane_latest count lane_with_macros
    set earliest [expr {min($earliest, $time + $lane_earliest)}]
    set latest [expr {max($latest, $time + $lane_latest)}]
    set insertion [expr {max($insertion, $time + $lane_with_macros)}]
  }
  set skew [expr {$latest - $earliest}]
  if {[llength $macro_arrivals($clock)] > 0} {
    info_line "macro clock pins $clock latest" [lindex [spread $macro_arrivals($clock)] 1]
  }
  puts [format "FIGURE %s %s %s insertion %.2f skew %.2f" $corner $mode $clock $insertion $skew]

  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    verdict [expr {$insertion <= $limit}] "insertion $clock" $insertion $limit
  } else {
    info_line "insertion $clock" $insertion
  }
  # the timer carries clk_core from its port through the divider's clock pin, clock-to-output and the clk_cfg
  # mux into the generated clock's source latency, so clk_cfg's register arrivals count from the clk_core port
  if {$clock eq "clk_cfg"} {
    set source [get_property [get_clocks clk_cfg] sources]
    set source_time [clock_arrival $source clk_cfg]
    set tap ""
    if {[info exists clock_sources(clk_core)]} {
      foreach entry $clock_sources(clk_core) {
        lassign $entry pin time
        if {[lindex [trace_origin $pin] 0 0] eq "clk_core" && ($tap eq "" || $time > [lindex $tap 1])} {
          set tap $entry
        }
      }
    }
    if {$source_time eq ""} {
      fail "insertion clk_cfg" "no arrival at its source [get_full_name $source]"
    } elseif {$tap eq ""} {
      fail "insertion clk_cfg" "no divider register clocked from the clk_core port"
    } elseif {$source_time <= [lindex $tap 1]} {
      fail "insertion clk_cfg" [format "%.1f ps at %s is not later than the divider's clock pin (%.1f ps), so it does\
        not count from the clk_core port" $source_time [get_full_name $source] [lindex $tap 1]]
    } else {
      lassign $tap pin time
      info_line "insertion clk_cfg: clk_core port to [get_full_name $pin]" $time
      info_line "insertion clk_cfg: divider clock pin to [get_full_name $source]" [expr {$source_time - $time}]
      info_line "insertion clk_cfg: [get_full_name $source] to the latest sink" [expr {$insertion - $source_time}]
    }
  }
  if {$clock eq "clk_scan"} {
    info_line "skew $clock" $skew
    dict for {port times} $by_port($clock) {
      lassign [spread $times] port_earliest port_latest
      info_line "skew $clock from $port" [expr {$port_latest - $port_earliest}]
    }
  } elseif {$level eq "rfft_lane"} {
    verdict [expr {$skew <= $lane_skew_limit}] "lane skew $clock" $skew $lane_skew_limit
  } else {
    verdict [expr {$skew <= $block_skew_limit}] "block skew $clock" $skew $block_skew_limit
  }
}

# trunk to the lane pins
if {$level eq "rfft_top"} {
  set trunk_clock [dict get {func clk_core shift clk_scan} $mode]
  set trunk {}
  if {[info exists lane_arrivals($trunk_clock)]} {
    foreach entry $lane_arrivals($trunk_clock) {
      lassign $entry pin time
      if {[get_property $pin lib_pin_name] eq "clk_core"} {
        lappend trunk $time
        info_line "trunk latency $trunk_clock [get_full_name $pin]" $time
      }
    }
  }
  set lane_count [llength $trunk]
  if {$lane_count != 8} {
    fail "lane pins" "$trunk_clock reaches $lane_count lane clk_core pins, not 8"
  }
  if {$lane_count > 0} {
    lassign [spread $trunk] earliest latest
    if {$mode eq "func"} {
      verdict [expr {$latest - $earliest <= $lane_pin_spread_limit}] "lane pin spread $trunk_clock" \
        [expr {$latest - $earliest}] $lane_pin_spread_limit
    } else {
      info_line "lane pin spread $trunk_clock" [expr {$latest - $earliest}]
    }
  }
}

# regional clock gates
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# longest chain of logic cells in front of a net, and what starts it, as {depth {{kind name} ...} chain}
proc enable_cone {net} {
  global cones registers
  set key [get_full_name $net]
  if {[info exists cones($key)]} {
    return $cones($key)
  }
  set cones($key) [list 0 {} [list $key]]
  # a net held at a constant in this mode (test_mode through the reset synchronizers' bypass, in func mode) starts
  # nothing
  set value [net_constant $net]
  if {$value ne ""} {
    set cones($key) [list 0 [list [list constant "$key at $value"]] {}]
    return $cones($key)
  }
  set depth 0
  set sources {}
  set chain {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "output"} {
      lappend sources [list port [get_full_name $port]]
      set chain [list [get_full_name $port]]
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[info exists registers($name)]} {
      lappend sources [list register $name]
      if {$depth == 0} {
        set chain [list $name]
      }
    } elseif {[is_macro $driver] || [string match ICG* [get_property $cell ref_name]] || [llength $inputs] == 0} {
      lappend sources [list cell "$name ([get_property $cell ref_name])"]
    } else {
      foreach input $inputs {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net eq ""} {
          lappend sources [list open [get_full_name $input]]
          continue
        }
        lassign [enable_cone $input_net] input_depth input_sources input_chain
        if {$input_depth + 1 > $depth} {
          set depth [expr {$input_depth + 1}]
          set chain [concat $input_chain [list $name]]
        }
        lappend sources {*}$input_sources
      }
    }
  }
  if {[llength $sources] == 0} {
    lappend sources [list open $key]
  }
  set cones($key) [list $depth [lsort -unique $sources] $chain]
  return $cones($key)
}

# the constant that case analysis sets on a net in this mode, or nothing
proc net_constant {net} {
  set pins [get_pins -quiet -of_objects $net]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins [sta::get_port_pin $port]
  }
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq "0" || $value eq "1"} {
      return $value
    }
  }
  return ""
}

proc pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# net at the head of the buffers and inverters in front of a pin, as {net buffers inverters}
proc enable_head {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set buffers 0
  set inverters 0
  while {$net ne "" && [llength [get_ports -quiet -of_objects $net]] == 0} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name] -> kind] || [llength $inputs] != 1} {
      break
    }
    set next [get_nets -quiet -of_objects $inputs]
    if {$next eq ""} {
      break
    }
    if {[string match *INV $kind]} {
      incr inverters
    } else {
      incr buffers
    }
    set net $next
  }
  return [list $net $buffers $inverters]
}

if {$level eq "rfft_lane" && $mode eq "func"} {
  note "gate enables and latency split: the regional gates stand in the top"
}
if {$level eq "rfft_top" && $mode eq "func"} {
  # enable registers, so that an enable head can be named by its register
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ne "rfft_lane" && ![get_property [get_property $cell liberty_cell] is_memory]} {
      set registers([get_full_name $cell]) 1
    }
  }
  set enable_failures 0

  # the gates in u_clocking, keyed by the head of their enable
  set regional {}
  set originals {}
  set copies {}
  set gate_cells [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  foreach gate $gate_cells {
    set name [get_full_name $gate]
    if {[regexp {^u_clocking/([^/]+)} $name -> label]} {
      regsub {\.u_gate$} $label {} label
      dict set regional $name [list $gate $label]
      lassign [enable_head [cell_pin $gate ENA]] head buffers inverters
      if {$head ne ""} {
        set key [list [get_full_name $head] [expr {$inverters % 2}]]
        if {![dict exists $originals $key]} {
          dict set originals $key [list $gate $name $label]
        }
      }
    }
  }
  # a gate on the clock root outside u_clocking (the register file's data gates) counts as regional once the flow
  # has copied it by column pair, and its copies then stand beside it
  foreach gate $gate_cells {
    set name [get_full_name $gate]
    if {![dict exists $regional $name] && ![regexp {^(regional|local)_gate_} $name]} {
      lassign [enable_head [cell_pin $gate ENA]] head buffers inverters
      if {$head ne ""} {
        set key [list [get_full_name $head] [expr {$inverters % 2}]]
        if {![dict exists $originals $key]} {
          dict set originals $key [list $gate $name $name]
        }
      }
    }
  }

  # timing repair buffers the enable nets after the flow copies a gate, so a copy and its original are matched on
  # the head of their enables, with the same parity of inverters in front of each
  foreach gate $gate_cells {
    set name [get_full_name $gate]
    if {[string match regional_gate_* $name]} {
      lassign [enable_head [cell_pin $gate ENA]] head buffers inverters
      set path [format "%d buffer%s and %d inverter%s" $buffers [expr {$buffers == 1 ? "" : "s"}] $inverters \
        [expr {$inverters == 1 ? "" : "s"}]]
      set key [expr {$head eq "" ? "" : [list [get_full_name $head] [expr {$inverters % 2}]]}]
      if {[dict exists $originals $key]} {
        lassign [dict get $originals $key] original original_name original_label
        dict set regional $original_name [list $original $original_label]
        dict set regional $name [list $gate $name]
        dict set copies $name $original_label
        note "$name is a copy of $original_label, both enables traced to [get_full_name $head], this one through $path"
        continue
      }
      if {$head eq ""} {
        set reached "an unconnected pin"
      } elseif {[llength [get_ports -quiet -of_objects $head]] > 0} {
        set reached "port [get_full_name [get_ports -of_objects $head]]"
      } else {
        set drivers [get_pins -quiet -of_objects $head -filter "direction == output"]
        set cells [lmap driver $drivers {get_full_name [get_cells -of_objects $driver]}]
        if {[llength $cells] == 1 && [info exists registers([lindex $cells 0])]} {
          set reached "register [lindex $cells 0]"
        } elseif {[llength $cells] == 0} {
          set reached "the undriven net [get_full_name $head]"
        } else {
          set reached "net [get_full_name $head] from [join $cells {, }]"
        }
      }
      fail "gate enable $name" "named as a copy of a regional gate, but its enable, traced through $path to\
        $reached, reaches no other gate's enable"
      incr enable_failures
    } elseif {![dict exists $regional $name] && [string match *u_clocking/* $name]} {
      fail "gate enable $name" "named after a regional gate, but neither in u_clocking nor named regional_gate_*,\
        so its enable is not checked"
      incr enable_failures
    }
  }
  if {[dict size $regional] == 0} {
    fail "gate enables" "no regional clock gate found in u_clocking"
  }

  # enable sources and decode depth
  set deepest 0
  set worst_setup Inf
  set worst_hold Inf
  dict for {name entry} $regional {
    lassign $entry gate label
    set enable_pin [cell_pin $gate ENA]
    set enable_net [get_nets -quiet -of_objects $enable_pin]
    if {$enable_net eq ""} {
      set cone [list 0 [list [list open [get_full_name $enable_pin]]] {}]
    } else {
      set cone [enable_cone $enable_net]
    }
    lassign $cone depth sources chain
    set from {}
    set others {}
    foreach source $sources {
      lassign $source kind source_name
      if {$kind eq "register"} {
        lappend from $source_name
      } elseif {$kind ne "constant"} {
        lappend others "$kind $source_name"
      }
    }
    if {[llength $from] == 0 && [llength $others] == 0} {
      lappend others "constants only ([join [lmap source $sources {lindex $source 1}] {, }])"
    }
    set setup [pin_slack $enable_pin max]
    set hold [pin_slack $enable_pin min]
    puts [format "ENABLE %s %s %s %s %d %s %s %s" $corner $mode $label \
      [expr {[llength $from] > 0 ? [join $from ,] : "-"}] $depth \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
      [expr {[dict exists $copies $name] ? [dict get $copies $name] : "-"}]]

    set problems {}
    if {[llength $others] > 0} {
      lappend problems "enable comes from [join $others {, }]"
    }
    if {$depth > $decode_depth_limit} {
      lappend problems "decode $depth gates deep, limit $decode_depth_limit ([join $chain { > }])"
    }
    foreach kind {setup hold} {
      set value [set $kind]
      if {$value eq ""} {
        lappend problems "no $kind check at [get_full_name $enable_pin]"
      } elseif {$value < 0} {
        lappend problems [format "%s slack %.1f ps" $kind $value]
      }
    }
    foreach problem $problems {
      fail "gate enable $label" $problem
      incr enable_failures
    }
    set deepest [expr {max($deepest, $depth)}]
    if {$setup ne ""} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {$hold ne ""} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  if {[dict size $regional] > 0 && $enable_failures == 0} {
    puts [format "PASS %s %s gate enables: %d gates from registers, decode at most %d gates (limit %d), worst setup\
      %.1f ps, worst hold %.1f ps" $corner $mode [dict size $regional] $deepest $decode_depth_limit $worst_setup $worst_hold]
  }

  # the gates below the regional ones (a bank's slot and stage gates, the drain's stall and buffer gates, the
  # register file's field gates, and the flow's copies of them): each enable from registers, with setup and hold
  # met; their decode depth is listed, the specification's limit of four gates binds the regional gates only
  set second_failures 0
  set second_count 0
  foreach gate $gate_cells {
    set name [get_full_name $gate]
    if {[dict exists $regional $name]} {
      continue
    }
    incr second_count
    set enable_pin [cell_pin $gate ENA]
    set enable_net [get_nets -quiet -of_objects $enable_pin]
    if {$enable_net eq ""} {
      set cone [list 0 [list [list open [get_full_name $enable_pin]]] {}]
    } else {
      set cone [enable_cone $enable_net]
    }
    lassign $cone depth sources chain
    set from {}
    set others {}
    foreach source $sources {
      lassign $source kind source_name
      if {$kind eq "register"} {
        lappend from $source_name
      } elseif {$kind ne "constant"} {
        lappend others "$kind $source_name"
      }
    }
    if {[llength $from] == 0 && [llength $others] == 0} {
      lappend others "constants only ([join [lmap source $sources {lindex $source 1}] {, }])"
    }
    set setup [pin_slack $enable_pin max]
    set hold [pin_slack $enable_pin min]
    set group [regsub -all {\[[0-9]+\]} [regsub {/u_icg$} $name {}] {[*]}]
    set group [regsub {^local_gate_[0-9]+$} $group {local_gate_*}]
    puts [format "SECOND %s %s %s %s %d %s %s %d" $corner $mode $group $name $depth \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
      [llength $from]]
    set problems {}
    if {[llength $others] > 0} {
      lappend problems "enable comes from [join $others {, }]"
    }
    foreach kind {setup hold} {
      set value [set $kind]
      if {$value eq ""} {
        lappend problems "no $kind check at [get_full_name $enable_pin]"
      } elseif {$value < 0} {
        lappend problems [format "%s slack %.1f ps" $kind $value]
      }
    }
    foreach problem $problems {
      fail "second gate enable $name" $problem
      incr second_failures
    }
  }
  if {$second_count > 0 && $second_failures == 0} {
    puts [format "PASS %s %s second gate enables: %d gates below the regional ones, each from registers with setup\
      and hold met" $corner $mode $second_count]
  }

  # latency split of clk_core: port, clock mux, each gate's tap and output, and the sinks below it
  set port_pin [sta::get_port_pin [get_ports clk_core]]
  set port_time [clock_arrival $port_pin clk_core]
  if {$port_time eq ""} {
    fail "latency split" "no clk_core arrival at its port"
  } else {
    puts [format "SEGMENT %s %s port clk_core - %.1f - - - - -" $corner $mode $port_time]
  }
  set frontier [list $port_pin]
  set first_cells {}
  while {[llength $frontier] > 0} {
    set driver [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set edges [[lindex [$driver vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set load [[[$edges next] to] pin]
      set cell [get_cells -of_objects $load]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]] && [llength $output] == 1} {
        lappend frontier $output
      } else {
        dict set first_cells [get_full_name $cell] [list $load $output]
      }
    }
    $edges finish
  }
  if {[dict size $first_cells] != 1} {
    fail "latency split" "the clk_core port reaches [dict size $first_cells] cells other than buffers, not one clock mux"
  } else {
    dict for {mux pins} $first_cells {
      lassign $pins mux_input mux_output
      set times [lmap pin [list $mux_input $mux_output] {clock_arrival $pin clk_core}]
      if {"" in $times} {
        fail "latency split" "no clk_core arrival at the clock mux $mux"
      } else {
        puts [format "SEGMENT %s %s mux %s %.1f %.1f - - - - -" $corner $mode $mux {*}$times]
      }
    }
  }

  # sinks under each gate, with each lane's own tree added behind its pin
  set below {}
  foreach entry $sinks(clk_core) {
    lassign $entry pin time
    foreach origin [trace_origin $pin] {
      lassign $origin port gates
      if {$port ne "clk_core"} {
        continue
      }
      foreach gate $gates {
        if {[dict exists $regional $gate]} {
          dict lappend below $gate [list 1 $time $time $time]
        }
      }
      break
    }
  }
  set lane_pins {}
  if {[info exists lane_arrivals(clk_core)]} {
    if {![dict exists $lane_ranges clk_core] || [llength [dict get $lane_ranges clk_core]] < 7} {
      fail "latency split" "the lane result gives no mean arrival behind the lane's clk_core pin"
    } else {
      lassign [dict get $lane_ranges clk_core] lane_earliest lane_latest lane_flops lane_with_macros lane_count \
        lane_all_earliest lane_mean
      puts [format "SEGMENT %s %s lane rfft_lane - - - %d %.1f %.1f %.1f" $corner $mode $lane_count \
        $lane_all_earliest $lane_mean $lane_with_macros]
      foreach entry $lane_arrivals(clk_core) {
        lassign $entry pin time
        if {[get_property $pin lib_pin_name] ne "clk_core"} {
          continue
        }
        foreach origin [trace_origin $pin] {
          lassign $origin port gates
          if {$port ne "clk_core"} {
            continue
          }
          foreach gate $gates {
            if {[dict exists $regional $gate]} {
              dict lappend below $gate [list $lane_count [expr {$time + $lane_all_earliest}] \
                [expr {$time + $lane_mean}] [expr {$time + $lane_with_macros}]]
              dict lappend lane_pins $gate [format %.1f $time]
            }
          }
          break
        }
      }
    }
  }
  dict for {name entry} $regional {
    lassign $entry gate label
    set tap [clock_arrival [cell_pin $gate CLK] clk_core]
    set output [clock_arrival [cell_pin $gate GCLK] clk_core]
    if {$tap eq "" || $output eq ""} {
      fail "latency split $label" "no clk_core arrival at the gate's clock pin or output"
      continue
    }
    if {![dict exists $below $name]} {
      fail "latency split $label" "no registers or memories below the gate"
      continue
    }
    set count 0
    set sum 0.0
    set earliest Inf
    set latest -Inf
    foreach group [dict get $below $name] {
      lassign $group group_count group_earliest group_mean group_latest
      incr count $group_count
      set sum [expr {$sum + $group_count * $group_mean}]
      set earliest [expr {min($earliest, $group_earliest)}]
      set latest [expr {max($latest, $group_latest)}]
    }
    set pins [expr {[dict exists $lane_pins $name] ? [join [dict get $lane_pins $name] ,] : "-"}]
    puts [format "SEGMENT %s %s gate %s %.1f %.1f %s %d %.1f %.1f %.1f" $corner $mode $label \
      $tap $output $pins $count $earliest [expr {$sum / $count}] $latest]
  }
}

# gated flops
if {$::env(CLOCK_GATING) eq "1" && [info exists arrivals(clk_core)]} {
  set gated 0
  set ungated 0
  set lane_gates {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set gates {}
    foreach origin [trace_origin $pin] {
      if {[lindex $origin 0] eq "clk_core"} {
        set gates [lindex $origin 1]
        break
      }
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rfft_lane"} {
      if {[get_property $pin lib_pin_name] eq "clk_core"} {
        lappend lane_gates [list [get_full_name [get_cells -of_objects $pin]] [lindex $gates 0]]
      }
    } elseif {![is_macro $pin]} {
      if {[llength $gates] > 0} {
        incr gated
      } else {
        incr ungated
      }
    }
  }
  puts "GATING clk_core $gated $ungated"

  # every flop of a lane behind a regional gate at the top counts as gated
  set own_gated $gated
  set own_ungated $ungated
  if {$level eq "rfft_top"} {
    if {[llength $lane_gating] != 3} {
      fail "gated share" "no lane gating count in the lane result"
      set lane_gating {clk_core 0 0}
    }
    lassign $lane_gating lane_clock lane_gated lane_ungated
    foreach entry [lsort -dictionary -index 0 $lane_gates] {
      lassign $entry lane gate
      incr own_gated $lane_gated
      incr own_ungated $lane_ungated
      if {$gate eq ""} {
        fail "lane gate $lane" "clk_core reaches the lane without a clock gate"
        incr gated $lane_gated
        incr ungated $lane_ungated
      } else {
        puts "PASS $corner $mode lane gate $lane: $gate"
        incr gated [expr {$lane_gated + $lane_ungated}]
      }
    }
    note "each lane holds $lane_gated flops behind its own gates and $lane_ungated without"
  }

  set total [expr {$gated + $ungated}]
  if {$total == 0} {
    fail "gated share" "no clk_core flops"
  } elseif {$level eq "rfft_lane"} {
    # the top's regional gate stands in front of the lane's clk_core pin, so the limit binds on the block
    puts [format "INFO %s %s gated share clk_core inside the lane %.1f%% (%d of %d flops), limit at the top" \
      $corner $mode [expr {100.0 * $gated / $total}] $gated $total]
  } else {
    set share [expr {100.0 * $gated / $total}]
    set word [expr {$share >= $gated_share_limit ? "PASS" : "FAIL"}]
    if {$word eq "FAIL"} {
      incr failures
    }
    puts [format "%s %s %s gated share clk_core %.1f%% (%d of %d flops), limit %.0f%%" \
      $word $corner $mode $share $gated $total $gated_share_limit]
    puts [format "INFO %s %s gated share clk_core by the lanes' own gates only %.1f%% (%d of %d flops)" \
      $corner $mode [expr {100.0 * $own_gated / ($own_gated + $own_ungated)}] $own_gated [expr {$own_gated + $own_ungated}]]
  }
}

puts "END $failures"
exit [expr {$failures > 0}]
