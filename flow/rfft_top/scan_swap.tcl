source $::env(FLOW_LIB)/scan.tcl

# the clk_cfg divider drives a net that the floorplan keeps as built, so it stays a plain flop off the chain
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] isDoNotTouch]} {
    lappend kept [string map {\[ \\\[ \] \\\] * \\* ? \\?} [$inst getName]]
  }
}

# scan flops in place of plain ones; the reset synchronizers have an asynchronous reset and stay plain
scan_swap_flops scan_en $kept
