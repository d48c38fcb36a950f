source $::env(LANE_FLOW)/setup.tcl

set block [ord::get_db_block]
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 930 "scan: no clock port found behind [$inst getName]"
    }
    lappend flops $inst
    dict set roots [$inst getName] $root
    dict lappend by_root $root $inst
  }
}
set first_stages [synchronizer_first_stages $flops $roots]
utl::info FLW 931 "scan: [llength $first_stages] synchronizer first stages kept off chain ends"

# chains by root, each root split from west to east
set band [dbu 1.08]
set report {}
dict for {root members} $by_root {
  set indices {}
  foreach {index chain_root} $::lane_scan_chains {
    if {$chain_root eq $root} {
      lappend indices $index
    }
  }
  if {$indices eq {}} {
    utl::error FLW 932 "scan: no chain is planned for flops on $root"
  }
  foreach index $indices group [split_by_x $members [llength $indices]] {
    set chain [keep_off_ends [scan_order $group $band] $first_stages]
    scan_stitch $chain scan_in\[$index\] scan_out\[$index\]
    utl::info FLW 933 "scan: chain $index on $root, [llength $chain] flops"
    lappend report $index $root $chain
  }
}
write_scan_report $::env(REPORTS_DIR)/scan_chains.txt $report

# supplies of the cells that placement added
global_connect
