source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

# the root of a register's tree: the first driver behind its clock pin that is no buffer, inverter or clock gate,
# which at the top is one of the clock muxes of top_clocking
proc tree_root {iterm} {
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
      return [$inst getName]
    }
  }
  return ""
}

set block [ord::get_db_block]
set by_root {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [tree_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 940 "scan: no clock root found behind [$inst getName]"
  }
  dict lappend by_root $root $inst
  if {[string match */stage1* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# chain 8: one tree after another, west up and east down inside each
set band [dbu 1.08]
set chain {}
set roots {}
foreach root [lsort [dict keys $by_root]] {
  foreach inst [scan_order [dict get $by_root $root] $band] {
    lappend chain $inst
    lappend roots $root
  }
}
set chain [keep_off_ends $chain $first_stages]

# a lock-up latch on the launching clock where the chain moves to another tree, since shift mode reaches the
# trees through different muxes
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set previous [buffer_scan_input [$block findBTerm {scan_in[8]}]]
set previous_inst ""
set previous_root ""
set latches 0
foreach inst $chain {
  set root [tree_root [$inst findITerm CLK]]
  if {$previous_inst ne "" && $root ne $previous_root} {
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
    [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    $latch setLocation {*}[$previous_inst getLocation]
    $latch setPlacementStatus PLACED
    set previous [output_net [$latch findITerm Q]]
    incr latches
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $previous
  set previous [output_net [$inst findITerm QN]]
  set previous_inst $inst
  set previous_root $root
}
connect_scan_output [$block findBTerm {scan_out[8]}] $previous

utl::info FLW 941 "scan: chain 8 over [dict size $by_root] trees, [llength $chain] flops, $latches lock-up latches"
write_scan_report $::env(REPORTS_DIR)/scan_chains.txt [list 8 [join [lsort [dict keys $by_root]] +] $chain]
