# the flow sources hooks inside a procedure, so this one runs at global level
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

# output port buffers
# placement by wire length leaves a port's buffer anywhere on the line to its driver, and the AXI4-Lite read
# data and scan-out buffers sat 100 to 230 um from their ports, with up to 0.61 ns of slew at the port at SS. A
# buffer more than 50 um from its port goes beside it, and the resizer then buffers the wire ahead of it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getName] in $clock_ports || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $port_x) + abs($y - $port_y) <= [dbu 50]} {
    continue
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 973 "$moved output port buffers placed at their ports"
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement

# global placement is by wire length (config.mk), so setup is repaired here, on legal cells, and the repaired
# cells are legalized again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# scan enable and test mode
# the resizer's buffering of these nets of 14,000 and 1,000 loads left single buffers driving SE pins 100 um
# apart (0.84 ns of slew at bank 4 after routing), so each becomes a tree by region: leaves over 15 um squares,
# then 80 by 56 um regions, then quarters of the strip, from the port's own buffer
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}
proc fanout_level {loads bin_x bin_y master prefix} {
  set block [ord::get_db_block]
  set bins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [list [expr {int($x / [dbu $bin_x])}] [expr {int($y / [dbu $bin_y])}]] $iterm
  }
  set inputs {}
  dict for {bin members} $bins {
    set name ${prefix}_$::fanout_count
    incr ::fanout_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [centre_of $members] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}
proc region_tree {port_name} {
  set block [ord::get_db_block]
  set root [port_buffer [$block findBTerm $port_name]]
  if {$root eq ""} {
    utl::error FLW 971 "$port_name has no port buffer"
  }
  set root_net [[$root findITerm Y] getNet]

  # the resizer's buffers below the port buffer go first
  set buffers {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [tree_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set loads [tree_loads [[$root findITerm Y] getNet]]
  set count [llength $loads]

  set ::fanout_count 0
  set leaves [fanout_level $loads 15.0 15.0 BUFx4_ASAP7_75t_L ${port_name}_leaf]
  set regions [fanout_level $leaves 80.0 56.0 BUFx12_ASAP7_75t_L ${port_name}_region]
  set quarters [fanout_level $regions 162.0 324.0 BUFx16f_ASAP7_75t_L ${port_name}_quarter]
  set root_output [[$root findITerm Y] getNet]
  foreach input $quarters {
    $input connect $root_output
  }
  $root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  utl::info FLW 972 "$port_name: [llength $buffers] repair buffers replaced by a tree of [llength $quarters] quarter,\
    [llength $regions] region and [llength $leaves] leaf buffers over $count loads"
}
region_tree scan_en
region_tree test_mode
detailed_placement

optimize_mirroring
utl::info FLW 970 "placement violations after repair [check_placement -verbose]"
estimate_parasitics -placement
