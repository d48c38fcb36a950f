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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] cfg_mux_buffer_$cfg_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $cfg_net
  [$buffer findITerm Y] connect $clone_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  puts "clock: [$clone_net getName] driven from u_clocking/u_cfg_mux/u_mux through cfg_mux_buffer_$cfg_buffer"
  incr cfg_buffer
}

foreach net $::trunk_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts "clock: trunk net [$net getName] drives [join $loads {, }]"
  $net setDoNotTouch 1
}

# the tree builder places the clones of a net's driver by their loads, so that the net into a clone can run
# 300 um (the clk_cfg mux carried 63 fF and took 204 ps); each clone moves beside the cell that drives it
foreach inst [$block getInsts] {
  if {![string match clone* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
    continue
  }
  lassign [net_driver [[$inst findITerm A] getNet]] kind driver
  if {$kind ne "pin"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  place_at $inst [microns $x] [expr {[microns $y] + 0.54}]
  puts "clock: [$inst getName] moved beside [[$driver getInst] getName]"
}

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

# clk_core tree buffers at the middle of their loads
# the tree builder puts each buffer at the centre of the box around the sinks below it, so that a few outlying
# registers drew the upper buffers of the drain's local_gate_5 tree 40 um east of every leaf, across bank 2's
# memory: 96 ps of wire into one leaf at FF, about 750 hold buffers on the paths from bank 0 into chain stage 0
# after each route, and the block's worst drop. Leaves first, each buffer moves to the median of its loads and a
# gate below a regional gate beside the one buffer that it drives; the outlying registers get later instead, and a
# buffer with a single load stays where the tree builder put it. The
# clk_cfg and clk_if trees keep the tree builder's balance, which nothing restores after this step.
set core_net [[[$block findInst u_clocking/u_core_mux/u_mux] findITerm Y] getNet]
set ::tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    dict set ::tree_buffers [$inst getName] 0
  }
}
proc clock_source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return $net
}
proc median_of {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2 == 0} {
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
  }
  return [lindex $sorted $middle]
}
set ::recentred 0
set ::gates_moved 0
proc recentre {inst} {
  set name [$inst getName]
  if {[dict get $::tree_buffers $name]} {
    return
  }
  dict set ::tree_buffers $name 1
  set xs {}
  set ys {}
  foreach iterm [load_pins [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[dict exists $::tree_buffers [$load getName]]} {
      recentre $load
      lassign [$load getLocation] x y
    } elseif {[string match ICG* $master] && [lsearch -exact [dict values $::lane_gate_pins] [$load getName]] < 0} {
      set below [load_pins [[$load findITerm GCLK] getNet]]
      set root [expr {[llength $below] == 1 ? [[lindex $below 0] getInst] : ""}]
      if {$root ne "" && [dict exists $::tree_buffers [$root getName]]} {
        recentre $root
        lassign [$root getLocation] x y
        set x [expr {$x - [dbu 2.0]}]
        $load setLocation $x $y
        $load setPlacementStatus PLACED
        incr ::gates_moved
      } else {
        lassign [$load getLocation] x y
      }
    } else {
      lassign [$iterm getAvgXY] found x y
    }
    lappend xs $x
    lappend ys $y
  }
  # a buffer in series with one load keeps the tree builder's place: at its load's median it stood on that load,
  # and release 1.2's two stacked BUFx24 at the root of regional_gate_15's tree read the block's worst drop (1.38%)
  if {[llength $xs] < 2} {
    return
  }
  set x [median_of $xs]
  set y [median_of $ys]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [dbu 5.0]} {
    place_at $inst [microns $x] [microns $y]
    incr ::recentred
  }
}
dict for {name done} $::tree_buffers {
  set inst [$block findInst $name]
  if {[clock_source_net [[$inst findITerm A] getNet]] eq $core_net} {
    recentre $inst
  }
}
puts "clock: $::recentred clk_core tree buffers moved to the median of their loads, $::gates_moved gates beside them"

# the tree builder also moves the root buffer of the clk_cfg tree to the tree's centre, which hung 41 fF on the
# clk_cfg mux (148 ps); it goes back beside the mux and drives the wire itself
lassign [[$block findInst u_clocking/u_cfg_mux/u_mux] getLocation] x y
place_at [$block findInst cfg_root] [expr {[microns $x] + 2.0}] [microns $y]

# clk_cfg_out hangs on the root of the clk_cfg register tree, beside it, rather than on the mux: from the mux the
# port led the AXI4-Lite registers by about 100 ps at FF, so their inputs missed hold by up to 47 ps after each
# route, and the long wire from the mux to that root then moves both port and registers alike
set tap ""
foreach inst [$block getInsts] {
  if {[string match {u_axil/reg_write_data*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 12 && $tap eq ""} {incr depth} {
      lassign [net_driver $net] kind driver
      if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      if {[$above getName] eq "cfg_root_clk_regs"} {
        set tap $net
      }
      set net $above
    }
    break
  }
}
if {$tap eq ""} {
  utl::error FLW 975 "no clk_cfg register tree root above the AXI4-Lite write data registers"
}
set net [[$block findBTerm clk_cfg_out] getNet]
set port_buffer ""
for {set depth 0} {$depth < 4} {incr depth} {
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set above [[[$driver getInst] findITerm A] getNet]
  lassign [net_driver $above] above_kind above_driver
  if {$above_kind eq "pin" && [regexp {u_cfg_mux/u_mux$|^cfg_mux_buffer_} [[$above_driver getInst] getName]]} {
    set port_buffer [$driver getInst]
    break
  }
  set net $above
}
if {$port_buffer eq ""} {
  utl::error FLW 976 "the clk_cfg_out buffer on the clk_cfg mux was not found"
}
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $tap
lassign [net_driver $tap] kind tap_driver
lassign [[$tap_driver getInst] getLocation] x y
place_at $port_buffer [microns $x] [expr {[microns $y] + 0.54}]
puts "clock: clk_cfg_out buffer [$port_buffer getName] on [$tap getName] beside [[$tap_driver getInst] getName]"

# the tree builder also moves each gate to the centre of the tree below it, which left the leakage gate 42 um from
# its tree's root buffer (25 ps of wire at a 92 ps edge): each gate or ungated root on a feeder goes beside the one
# buffer that it drives
set relocated 0
foreach inst [$block getInsts] {
  if {![string match trunk_feed_* [$inst getName]]} {
    continue
  }
  set loads [load_pins [[$inst findITerm Y] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set region [[lindex $loads 0] getInst]
  set output [$region findITerm [expr {[string match ICG* [[$region getMaster] getName]] ? "GCLK" : "Y"}]]
  set below [load_pins [$output getNet]]
  if {[llength $below] == 1 && [string match BUF* [[[[lindex $below 0] getInst] getMaster] getName]]} {
    lassign [[[lindex $below 0] getInst] getLocation] x y
    place_at $region [expr {[microns $x] - 2.0}] [microns $y]
    incr relocated
  }
}
puts "clock: $relocated gates and roots beside their tree's root buffer"

# memory clock pins join the nearest register leaf of their own gated net
attach_macro_clock_pins $::held_clock_pins

# each lane gate also clocks the lane's status registers in the top and the lane's lock-up latch, which get
# buffers of their own beside the gate, so that the lane pins see equal loads and balance.tcl can delay the
# registers to the lanes' flops without delaying the lane; registers far from those buffers get buffers of their
# own in the next step
proc local_clock_buffer {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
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
set status_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
dict for {index gate_name} $::lane_gate_pins {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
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
    local_clock_buffer $net $loads $status_master lane_status_clock_$index $gate_x [expr {$gate_y - [dbu 0.54]}]
  }
  if {[llength $latches] > 0} {
    local_clock_buffer $net $latches $status_master lane_lockup_clock_$index $gate_x [expr {$gate_y - [dbu 1.08]}]
  }
}

# registers far from their tree buffer
# a leaf that reaches registers more than 40 um from its driver broke the clock slew limit (326 ps at TT on the
# drain's registers beside the banks), so such registers get a buffer of their own beside them. Below a tree
# buffer that buffer is the tree buffer's sibling, on the same input: in series behind it, such a buffer at the end
# of its wire took 83 ps at SS and made the drain's pass_beat[3] launch 105 ps after its chain stage captured.
set far_limit [dbu 25.0]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || ![is_flop [$sink getInst]] || [[$sink getInst] getName] eq $::divider_name} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $sink
    }
  }
  set bins {}
  foreach sink $far {
    lassign [load_position $sink] x y
    dict lappend bins [list [expr {int($x / 30.0)}] [expr {int($y / 30.0)}]] $sink
  }
  set source $net
  set master BUFx4_ASAP7_75t_SL
  set tree_driver [$driver getInst]
  if {[string match clkbuf_* [$tree_driver getName]] && [$tree_driver findITerm A] ne "NULL"} {
    set above [[$tree_driver findITerm A] getNet]
    if {$above ne "NULL" && ![$above isDoNotTouch]} {
      set source $above
      set master BUFx12f_ASAP7_75t_SL
    }
  }
  dict for {bin sinks} $bins {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_far_$far_buffers]
    lassign [centroid $sinks] x y
    place_at $buffer $x $y
    set output [odb::dbNet_create $block clock_far_${far_buffers}_clk]
    $output setSigType CLOCK
    # a far buffer more than 150 um from its source's driver gets a repeater half way: the clk_cfg tree's
    # copy beside the clk_cfg mux reached the 36 west registers' buffer over 345 um of M6 and M7, whose edge
    # arrived at 0.364 ns at SS (0.32 ns allowed) on a preview
    lassign [net_driver $source] source_kind source_driver
    if {$source_kind eq "pin"} {
      lassign [load_position $source_driver] source_x source_y
      if {abs($x - $source_x) + abs($y - $source_y) > 150.0} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
          clock_far_${far_buffers}_repeater]
        place_at $repeater [expr {($x + $source_x) / 2.0}] [expr {($y + $source_y) / 2.0}]
        set middle [odb::dbNet_create $block clock_far_${far_buffers}_repeater_clk]
        $middle setSigType CLOCK
        [$repeater findITerm A] connect $source
        [$repeater findITerm Y] connect $middle
        [$repeater findITerm VDD] connect [$block findNet VDD]
        [$repeater findITerm VSS] connect [$block findNet VSS]
        [$buffer findITerm A] connect $middle
        puts "clock: clock_far_$far_buffers [format %.0f [expr {abs($x - $source_x) + abs($y - $source_y)}]] um\
          from [[$source_driver getInst] getName], with a repeater half way"
      } else {
        [$buffer findITerm A] connect $source
      }
    } else {
      [$buffer findITerm A] connect $source
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    puts "clock: [llength $sinks] registers of [$net getName] on clock_far_$far_buffers, from [$source getName]"
    incr far_buffers
  }
}

# the moved tree buffers and the new clock buffers are legalized before any arrival is read: on a global route of
# their unlegalized places, some on memories, clk_core's latest register read 579.5 ps, against 506.1 ps once legal
detailed_placement

# latencies
# the lanes' flops see the trunk, the gate and the lane's own tree. Its spread behind the lane pin comes from the
# routed lane's clock check at SS, since the view's clock-tree arcs (86 to 170 ps) missed the flops' 173 to 208 ps.
# The top's registers are balanced to the middle of that spread.
set figures [open $::env(LANE_CLOCK_FIGURES) r]
set lane_internal ""
while {[gets $figures line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lrange $fields 0 4] eq {ARRIVAL slow func clk_core clk_core}} {
    set lane_internal [expr {([lindex $fields 5] + [lindex $fields 6]) / 2.0}]
  }
}
close $figures
if {$lane_internal eq ""} {
  utl::error FLW 962 "no slow-corner clk_core arrivals in $::env(LANE_CLOCK_FIGURES)"
}
puts [format "clock: lane flops %.1f ps behind the lane pin at SS, from %s" $lane_internal $::env(LANE_CLOCK_FIGURES)]

source /opt/signoff/sdc.tcl

# slow-corner latencies from the sign-off constraints' own arrival measure (the registers' mid arrival, macros
# aside): the mean, or the value below which a given fraction of the registers lie
proc register_latency {clock {fraction ""}} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {$fraction eq ""} {
    return [sta::time_sta_ui [dict get $means slow]]
  }
  set values {}
  dict for {pin corners} $pins {
    lappend values [sta::time_sta_ui [dict get $corners slow]]
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc lane_pin_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins g_lane*/clk_core] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [dict get $at clk_core slow]]
  }
  return $arrivals
}

proc lane_flop_latency {internal} {
  return [expr {[mean_of [lane_pin_arrivals]] + $internal}]
}

# a buffer in front of some loads of one net
proc delay_in_front {load_pins name {master BUFx12_ASAP7_75t_L}} {
  set input [[lindex $load_pins 0] getNet]
  lassign [[[lindex $load_pins 0] getInst] getLocation] x y
  foreach pin $load_pins {
    $pin disconnect
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst [microns $x] [expr {[microns $y] + 1.08}]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach pin $load_pins {
    $pin connect $output
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pins [lane_pin_arrivals]
puts [format "clock: slow-corner lane pin arrivals %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]

# the top's late registers against the lanes' flops, which balance.tcl can delay but not advance
estimate_parasitics -placement
puts "clock: slow-corner mid latency, top registers 95% [format %.1f [register_latency clk_core 0.95]], lane flops\
  [format %.1f [lane_flop_latency $lane_internal]]"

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
    lassign [[$block findInst $::divider_name] getLocation] x y
    place_at [$block findInst divider_data_$split] [microns $x] [expr {[microns $y] + 0.54}]
    incr split
  }
  $net setDoNotTouch 1
}

# the balance reads its arrivals on a global route, which is kept up to date as it adds delay cells: on the
# placement estimate the top's registers stood 25 to 45 ps earlier against the lane pins than on the route, and the
# lanes' status registers in the top 60 ps, so that the routed block skew grew by that much
set ::balance_routed 0
proc clock_parasitics {} {
  if {$::balance_routed} {
    global_route -end_incremental
  } else {
    global_route -allow_congestion -congestion_iterations 30
    set ::balance_routed 1
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
}
source [file join [file dirname [info script]] balance.tcl]
if {$::balance_routed} {
  global_route -end_incremental
}

# port budgets count from the built tree, so the constraints are read again before timing repair; hold follows
# in a fast-corner step of its own (hold.tcl)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
