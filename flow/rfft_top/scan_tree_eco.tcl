source $::env(SCRIPTS_DIR)/load.tcl

# the quarter buffers of the scan_en and test_mode trees on the port buffers' outputs
# placement once left them unconnected (the fourth top), so that scan_en and test_mode reached no pin and sign-off
# found every clock behind the clock muxes undecided
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set nets {}
set connected 0
foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    utl::error FLW 974 "$port has no port buffer"
  }
  set root_output [[$root findITerm Y] getNet]
  lappend nets $root_output
  foreach inst [$block getInsts] {
    if {![string match ${port}_quarter_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} {
      $input connect $root_output
      puts "eco: [$inst getName]/A on [$root_output getName]"
      incr connected
    }
  }
}
# with every quarter connected at placement the routed top stands as it is: routed again alone, the root nets
# stopped detailed routing on a pin without an access point (DRT-1231, fifth top)
if {$connected == 0} {
  puts "eco: every quarter buffer was connected"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# the two root nets are routed again: an incremental global route gave them no guides, since they had no wire when
# the session began, so the global router takes just these nets and the detailed router routes what has no wire
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_nets_to_route [lmap net $nets {$net getName}]
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_scan_tree_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
