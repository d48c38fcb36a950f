# the flow sources hooks inside a procedure, so this one runs at global level where its procedures share the outline
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock.tcl

# clock wires are routed on M5 and estimated there, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# buffers that placement repair put on clock nets would stand at the top of the new trees
set clock_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(wire|rebuffer|split|max_cap|max_length)} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach sink [[$output getNet] getITerms] {
    if {[[$sink getMTerm] getSigType] eq "CLOCK" || [regexp {^(CLK|clk|clk_core|clk_if)$} [[$sink getMTerm] getName]]} {
      lappend clock_buffers [$inst getName]
      break
    }
  }
}
if {[llength $clock_buffers] > 0} {
  puts "clock: removing [llength $clock_buffers] repair buffers from clock nets"
  remove_buffers {*}$clock_buffers
}

# regional gates
# each lane's gate, with its enable register and reset decode, stands under the lane's clk_core pin, and the bank
# gate of the same column beside it, so that the tree's leaves end at the gates and the gated nets stay short
set row_height 0.27
set gate_y [expr {[snap_down [expr {$lane_y - 2.16}] $row_height] - 3 * $row_height}]
proc place_group {prefix x y} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}
foreach lane [find_macros_of rfft_lane] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index
  lassign [[$lane findITerm clk_core] getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set lane_cells [place_group [format {u_clocking/g_lane_gate\[%d\].u_gate/} $index] [expr {$pin_x - 1.0}] $gate_y]
  set bank_cells [place_group [format {u_clocking/g_bank_gate\[%d\].u_gate/} $index] [expr {$pin_x + 1.0}] $gate_y]
  if {$lane_cells == 0 || $bank_cells == 0} {
    utl::error FLW 960 "no regional gates found for lane $index"
  }
  puts "clock: lane $index gates at x [format %.2f $pin_x], y [format %.2f $gate_y]"
}
detailed_placement

# the lane gates leave the tree builder, which would balance the whole block to the lanes' internal latency;
# the trunk reaches them after the tree
set ::lane_gate_pins {}
foreach lane [find_macros_of rfft_lane] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index
  lassign [net_driver [[$lane findITerm clk_core] getNet]] kind gate_output
  set gate [$gate_output getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 961 "lane $index clk_core is not driven by a clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  dict set ::lane_gate_pins $index [list [$gate getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect

  # the gate drives the lane's 17 fF clock pin and its status registers, which an ICGx2 passes with a slow edge
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
}

# the clk_cfg divider leaves the tree builder as well: it is clocked from an early tap of the trunk, so that
# clk_cfg, which passes its register and the clock mux, reaches its registers with clk_core
set divider [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_clocking/divider_q*}] 0]
if {$divider eq ""} {
  utl::error FLW 963 "no clk_cfg divider register"
}
set divider_clock [[$block findInst $divider] findITerm CLK]
set ::divider_clock_pin [list $divider [[$divider_clock getNet] getName]]
$divider_clock disconnect

# the divider's nets are dont-touch against rebuffering in placement, but the tree builder must reach through them
set ::divider_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend ::divider_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# memory clock pins
# the tree builder gives memories a tree of their own whose arrival drifts from the registers', so their clock
# pins leave the nets here and join a register leaf of the same gated net once the tree exists
set ::held_clock_pins [hold_macro_clock_pins {fakeram_256x128}]
puts "clock: [llength $::held_clock_pins] memory clock pins held back from the tree"
