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
set lane_skew_plan 65
set block_skew_limit 100
set lane_pin_spread_limit 25
set gated_share_limit 90.0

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
    } else {
      lappend arrivals($clock) $time
      dict lappend by_port($clock) $port $time
    }
  }
  if {$silent > 0} {
    fail "clock $clock" "$silent register clock pins get no rising edge"
  }
  if {[llength $arrivals($clock)] + [llength $lane_arrivals($clock)] == 0} {
    fail "clock $clock" "no register sinks"
    continue
  }
  dict for {port times} $by_port($clock) {
    lassign [spread $times] earliest latest
    set with_macros $latest
    if {[dict exists $macro_by_port($clock) $port]} {
      set with_macros [expr {max($latest, [lindex [spread [dict get $macro_by_port($clock) $port]] 1])}]
    }
    puts [format "ARRIVAL %s %s %s %s %.2f %.2f %d %.2f" $corner $mode $clock $port $earliest $latest \
      [llength $times] $with_macros]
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
        dict set lane_ranges [lindex $fields 4] [lrange $fields 5 8]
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
  if {$clock eq "clk_cfg"} {
    set source [get_property [get_clocks clk_cfg] sources]
    set source_time [clock_arrival $source clk_cfg]
    if {$source_time eq ""} {
      fail "insertion clk_cfg" "no arrival at its source [get_full_name $source]"
    } else {
      info_line "insertion clk_cfg from [get_full_name $source]" [expr {$insertion - $source_time}]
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
    note [format "lane skew %s %.1f ps against the plan's %d ps: %s" $clock $skew $lane_skew_plan \
      [expr {$skew <= $lane_skew_plan ? "within" : "over"}]]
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
