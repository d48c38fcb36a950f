# the flow sources hooks inside a procedure, so this one runs at global level beside the tree hook's variables
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

# the tree builder clones the clk_cfg mux to share out its load, which leaves clk_cfg_out and part of the clk_cfg
# tree without a path from the generated clock's source pin: a buffer on the mux's output takes the clone's place
set block [ord::get_db_block]
set cfg_mux [$block findInst u_clocking/u_cfg_mux/u_mux]
set cfg_net [[$cfg_mux findITerm Y] getNet]
set clones {}
foreach inst [$block getInsts] {
  if {[string match clone*u_cfg_mux/u_mux [$inst getName]]} {
    lappend clones $inst
  }
}
set cfg_buffer 0
foreach inst $clones {
  set clone_net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] cfg_mux_buffer_$cfg_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $cfg_net
  [$buffer findITerm Y] connect $clone_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  puts "clock: [$clone_net getName] driven from u_clocking/u_cfg_mux/u_mux through cfg_mux_buffer_$cfg_buffer"
  incr cfg_buffer
}

# memory clock pins join the nearest register leaf of their own gated net
attach_macro_clock_pins $::held_clock_pins

# the tree builder's delay buffers go, since balance.tcl sets each branch's delay once the trunk stands
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr delay_buffers
}
puts "clock: $delay_buffers delay buffers of the tree builder removed"

# each lane gate also clocks the lane's status registers in the top and the lane's lock-up latch, which get
# buffers of their own beside them, so that balance.tcl can delay them to the lane's flops without delaying the
# lane; the latch sits by the lane's scan pins away from the status registers, and on their buffer its clock
# edge took 348 ps at TT
proc local_clock_buffer {net loads master name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}
set status_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {index entry} $::lane_gate_pins {
  set gate [$block findInst [lindex $entry 0]]
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  set latches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        lappend latches $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] > 0} {
    local_clock_buffer $net $loads $status_master lane_status_clock_$index
  }
  if {[llength $latches] > 0} {
    local_clock_buffer $net $latches $status_master lane_lockup_clock_$index
  }
}

source [file join [file dirname [info script]] trunk.tcl]

# the divider's data loads move behind a buffer of their own, away from the early tap's clock path, so that
# hold repair can delay them while the nets into the clk_cfg mux stay dont-touch
set split 0
foreach name $::divider_nets {
  set net [$block findNet $name]
  set data_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $cfg_mux} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $::divider_nets} {
      continue
    }
    lappend data_loads $iterm
  }
  if {[llength $data_loads] > 0} {
    delay_in_front $data_loads divider_data_$split
    incr split
  }
  $net setDoNotTouch 1
}

source [file join [file dirname [info script]] balance.tcl]

# port budgets count from the built tree, so the constraints are read again before timing repair; hold follows
# in a fast-corner step of its own (hold.tcl)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
