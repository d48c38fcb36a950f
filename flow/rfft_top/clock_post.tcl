# the flow sources hooks inside a procedure, so this one runs at global level beside the tree hook's variables
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

# the tree builder clones the clk_cfg mux to share out its load, which leaves clk_cfg_out without a path from
# the generated clock's source pin: the clone's loads go back to the mux
set block [ord::get_db_block]
set cfg_mux [$block findInst u_clocking/u_cfg_mux/u_mux]
set cfg_net [[$cfg_mux findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {![string match clone*u_cfg_mux/u_mux [$inst getName]]} {
    continue
  }
  set clone_net [[$inst findITerm Y] getNet]
  foreach load [$clone_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $cfg_net
    }
  }
  foreach bterm [$clone_net getBTerms] {
    $bterm disconnect
    $bterm connect $cfg_net
  }
  puts "clock: [$inst getName] merged into u_clocking/u_cfg_mux/u_mux"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
}

# memory clock pins join the nearest register leaf of their own gated net
attach_macro_clock_pins $::held_clock_pins

source [file join [file dirname [info script]] trunk.tcl]

# the divider's nets are protected from timing repair again
foreach name $::divider_nets {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}

# port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
