proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# replace each plain flop by the scan flop of the same drive and threshold, scan enable connected
proc scan_swap_flops {scan_enable_port {keep_patterns {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
  }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      if {[is_flop $inst]} {
        dict incr kept $master_name
      }
      continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      dict incr kept $master_name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 910 "no scan flop for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 911 "scan: $swapped flops replaced by scan flops"
  dict for {master count} $kept {
    utl::info FLW 912 "scan: $count $master left out of the chains"
  }
  return $swapped
}

# the register behind a data pin, through buffers and inverters only
proc data_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# registers whose data comes straight from a register on another clock root
proc synchronizer_first_stages {flops roots} {
  set first {}
  foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source eq ""} {
      continue
    }
    set source_root [clock_root [$source findITerm CLK]]
    if {$source_root ne "" && $source_root ne [dict get $roots [$inst getName]]} {
      lappend first [$inst getName]
    }
  }
  return $first
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by bands of rows, turning at each band's end
proc serpentine {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {!$upward} {
    set keyed [lreverse $keyed]
  }
  set ordered {}
  set current {}
  set row_index 0
  set last_row ""
  foreach entry $keyed {
    set row [lindex $entry 0]
    if {$row ne $last_row && $current ne {}} {
      if {$row_index % 2} { set current [lreverse $current] }
      lappend ordered {*}$current
      set current {}
      incr row_index
    }
    lappend current [lindex $entry 2]
    set last_row $row
  }
  if {$row_index % 2} { set current [lreverse $current] }
  lappend ordered {*}$current
  return $ordered
}

# a chain that runs up the west half of its flops and back down the east half, so both ends lie south
proc scan_order {insts band} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [inst_centre $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $by_x 0 [expr {$half - 1}]] { lappend west [lindex $entry 1] }
  foreach entry [lrange $by_x $half end] { lappend east [lindex $entry 1] }
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# split into groups of equal size by position from west to east
proc split_by_x {insts count} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [inst_centre $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set from [expr {$k * $total / $count}]
    set to [expr {($k + 1) * $total / $count - 1}]
    set group {}
    foreach entry [lrange $by_x $from $to] { lappend group [lindex $entry 1] }
    lappend groups $group
  }
  return $groups
}

# move a forbidden flop away from either end of the chain
proc keep_off_ends {chain forbidden} {
  set length [llength $chain]
  foreach end {0 1} {
    set index [expr {$end ? $length - 1 : 0}]
    set step [expr {$end ? -1 : 1}]
    set other $index
    while {[lsearch -exact $forbidden [[lindex $chain $other] getName]] >= 0} {
      incr other $step
      if {$other < 0 || $other >= $length} {
        utl::error FLW 913 "scan: every flop of a chain is a synchronizer first stage"
      }
    }
    if {$other != $index} {
      set moved [lindex $chain $index]
      set chain [lreplace $chain $index $index [lindex $chain $other]]
      set chain [lreplace $chain $other $other $moved]
    }
  }
  return $chain
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# a scan output that the netlist ties low leaves its tie net, and the tie goes if it drives nothing else
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# the buffer between a port and its net, or "" where the port meets logic directly
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    return ""
  }
  return [$iterm getInst]
}

proc new_port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [lindex [$bterm getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  set die [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$die yMin]), [$die yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# the chain's first flop takes the scan input through a buffer at the port, as the flow buffers every other port
proc buffer_scan_input {bterm} {
  set net [port_net $bterm]
  set buffer [port_buffer $bterm]
  if {$buffer ne ""} {
    return [output_net [$buffer findITerm Y]]
  }
  set block [ord::get_db_block]
  set loads [$net getITerms]
  set inst [new_port_buffer $bterm]
  set buffered [odb::dbNet_create $block [$inst getName]_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  return $buffered
}

# the chain's last flop drives the scan output through the port's buffer: the flow's own buffer, which drove the
# port from a tie cell, moves to the chain, and the tie goes if it drives nothing else
proc connect_scan_output {bterm net} {
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    free_output_port $bterm
    set buffer [new_port_buffer $bterm]
    set port [odb::dbNet_create [ord::get_db_block] [$buffer getName]_out]
    $bterm connect $port
    [$buffer findITerm Y] connect $port
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

proc scan_stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [buffer_scan_input [$block findBTerm $scan_in]]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  connect_scan_output [$block findBTerm $scan_out] $previous
}

proc write_scan_report {file chains} {
  set channel [open $file w]
  puts $channel "chain root length first last"
  foreach {index root chain} $chains {
    puts $channel [format "%d %s %d %s %s" $index $root [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $channel
}
