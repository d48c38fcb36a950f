source $::env(SCRIPTS_DIR)/load.tcl

# repairs on the routed block, one corner a session, with the routed wires' parasitics
# a routed block keeps misses that the steps before routing did not see: hold at the top's link inputs (up to 87 ps
# at FF), and slew and setup where hold buffers drive long wires (805 ps of slew into the leakage memory 1 at SS).
# The design step repairs slew, load and setup at the slow corner and leaves its nets unrouted; the hold step
# repairs hold at the fast corner and routes the block again from its guides.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "hold"}]

# the routed wires are extracted before the constraints are read, because the port budgets count from the
# register nearest the mean clock arrival, which without parasitics was another register (the lane's chain 3
# port then read -14 ps where sign-off reads -23 ps); the resizer keeps these parasitics only when no
# placement estimate is made in the session
set base_sdc $::env(RESULTS_DIR)/5_eco_base.sdc
set channel [open $base_sdc w]
puts $channel "set ::clock_tree_built 1"
close $channel
load_design 5_route.odb [file tail $base_sdc]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_$step.spef
set spef $::env(RESULTS_DIR)/5_eco_$step.spef
# with ECO_HOLD_DETOUR=1 a hold step times the signal nets whose route is more than twice their pins' half
# perimeter and 10 um longer without their wires: on a preview, a drain input read +23.7 ps of hold on a route
# that took its wire around a bank memory (37.6 ps) and -21.5 ps on the next route, which did not (1.9 ps), so
# a detour that the next route may take away must not count toward hold
if {$step eq "hold" && [info exists ::env(ECO_HOLD_DETOUR)] && $::env(ECO_HOLD_DETOUR)} {
  set detoured {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set last ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == 12} {
        break
      }
      if {$opcode <= 3} {
        set last ""
      } elseif {$opcode == 4 || $opcode == 5} {
        lassign [$decoder getPoint] x y
        if {$last ne ""} {
          lassign $last lx ly
          incr length [expr {abs($x - $lx) + abs($y - $ly)}]
        }
        set last [list $x $y]
      }
    }
    if {$length > 2 * $perimeter + 10000} {
      lappend detoured [$net getName]
    }
  }
  set listing $::env(RESULTS_DIR)/5_eco_${step}_detoured.txt
  set channel [open $listing w]
  puts $channel [join $detoured \n]
  close $channel
  set spef $::env(RESULTS_DIR)/5_eco_${step}_hold.spef
  puts [exec python3 $::env(FLOW_LIB)/spef_drop.py $::env(RESULTS_DIR)/5_eco_$step.spef $listing $spef]
  puts "eco: [llength $detoured] detoured signal nets timed without their wires"
}
read_spef $spef

set eco_sdc $::env(RESULTS_DIR)/5_eco_$step.sdc
set channel [open $eco_sdc w]
puts $channel "set ::clock_tree_built 1"
if {$::env(ECO_TEST_PINS_FREE)} {
  puts $channel "set ::test_pins_free 1"
}
puts $channel "source $::env(PROJECT_ROOT)/$::env(ECO_CONSTRAINTS)"
close $channel
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

# the routed cells are locked, so that legalization moves only the new and resized ones
remove_fillers
set block [ord::get_db_block]
set placed {}
set status {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set before [llength [$block getInsts]]
if {$step eq "design"} {
  # no gate cloning: it cloned the leakage region's clock gate on the second routed top
  # margins on slew, load (percent) and setup (ps), since the nets are routed again afterwards: on the fourth routed
  # top two wire buffers of this step drove 35 to 37 fF once rerouted (23 fF allowed), and setup fell from +3.0 to
  # -159.6 ps at SS
  set margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 0}]
  # a session from load_design has no dont-use list, so the repairs took the HB delay cells for buffers: 667 wire
  # buffers of the fifth top were HB1xp67, and those driving 34 to 37 fF of routed wire gave edges up to 0.83 ns
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_gate_cloning -verbose
} elseif {$step eq "balance"} {
  # the tree balanced once more on the routed wires: the clock-tree stage balances on a global route, on which
  # release 1.4's top registers stood 4 to 54 ps later at SS than once routed (27 ps median, the far pairs most),
  # while the lane pins moved by a few ps, so that its routed bank 0 and 1 registers ended 50 ps ahead of the lanes'
  # flops and set the early end of the block skew
  source $::env(FLOW_LIB)/scan.tcl
  source /opt/signoff/sdc.tcl
  foreach inst [$block getInsts] {
    if {[string match u_clocking/divider_q* [$inst getName]]} {
      set ::divider_name [$inst getName]
    }
  }
  # a net that a delay chain splits loses its routed parasitics and is timed without a wire
  proc clock_parasitics {} {}
  source $::env(PROJECT_ROOT)/flow/rfft_top/balance_procs.tcl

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
    utl::error FLW 984 "no slow-corner clk_core arrivals in $::env(LANE_CLOCK_FIGURES)"
  }
  sta::worst_slack_cmd max
  set pin_sum 0.0
  set lane_pins [get_pins g_lane*/clk_core]
  foreach pin $lane_pins {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set pin_sum [expr {$pin_sum + [sta::time_sta_ui [dict get $at clk_core slow]]}]
  }
  set target [expr {$pin_sum / [llength $lane_pins] + $lane_internal}]
  puts [format "eco: lane flops at %.1f ps at SS on the routed wires" $target]
  latency_summary clk_core
  # whole cells are rounded down: rounded to the nearest, a preview's balance took 707 cells and pushed the
  # drain gate's registers to 499.1 ps at SS (456.2 ps rounded down), a block skew of 106.6 ps
  balance_round clk_core $target 0.9
  for {set round 0} {$round < 2} {incr round} {
    if {[balance_round clk_core $target 1.0] == 0} {
      break
    }
  }
  latency_summary clk_core
} elseif {$step eq "drive"} {
  # a balance chain whose last BUFx2 drives a group of registers passed edges up to 138 ps at TT to 553 clock pins
  # of the fifth top (60 ps allowed); such cells become BUFx6f, which also takes back part of the chain's overshoot
  # a cell with 16 or more loads becomes BUFx12f: BUFx6f on the 22 clock pins of u_clocking's reset and hand-over
  # registers, two of them 30 um off, still passed 104.7 ps at TT on the release's routed top
  set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set stronger [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set driven 0
  foreach inst [$block getInsts] {
    if {![string match balance_delay_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 16} {
      $inst swapMaster $stronger
      $inst setPlacementStatus PLACED
      incr driven
    } elseif {$loads >= 5} {
      $inst swapMaster $strong
      $inst setPlacementStatus PLACED
      incr driven
    }
  }
  puts "eco: $driven balance cells on BUFx6f or BUFx12f"
} else {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose} message]} {
    puts "eco: $message"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
# the top's hold step once left 7 overlaps that only the check after routing found, so the placement is
# checked here, and legalized again with every cell free where it fails
if {[catch {check_placement -verbose} message]} {
  puts "eco: $message, legalized again"
  detailed_placement
  check_placement -verbose
}

# every signal wire is destroyed and the block routed again, because an incremental route of only the touched
# nets stopped on DRT-1231 (a scan enable pin without an access point, on a net that the repair had not touched)
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [dict size $touched] nets touched by the $step step, [expr {[llength [$block getInsts]] - $before}] cells added"
# a step without its own route leaves its nets to the last hold step
if {$step eq "design" || ([info exists ::env(ECO_REROUTE)] && !$::env(ECO_REROUTE))} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {[dict size $touched] == 0 && $unrouted == 0} {
  # nothing changed: the routed database stands as it is
  puts "eco: nothing to route again"
  exit
}
# every wire goes, the clock nets' too: kept through a full global route, the fifth top's clock wires lay outside
# their new guides and detailed routing left 107 of them open (DRT-0206)
# with ECO_CLOCK_GUIDES=1 the clock nets that the step did not touch are routed again in the guides of the route
# that made their wires, and only the signal nets get new ones: on the finished top of a preview, one more route
# with new guides for every net moved whole clock branches by -14 to +19 ps at FF (a trunk feeder of the drain
# came down from M6 and M7 to M3 and M4 for 65 um), and that took 32 to 51 ps of hold from the paths between the
# banks and the drain; keeping the clock wires themselves left them open after detailed routing (DRT-0206)
# with ECO_SIGNAL_GUIDES=1 the signal nets that the step did not touch keep theirs as well, so that the route
# keeps the wires that the step's slew and hold repairs were made on: each new set of guides took another set of
# the nets that cross a bank memory around its end (up to 190 um of wire for 35 um between the pins), and on
# release 1.4 the last route left 150 pins over their slew limit at SS that its design step had not seen
set kept_guides {}
set uncovered 0
set keep_guides [expr {[info exists ::env(ECO_CLOCK_GUIDES)] && $::env(ECO_CLOCK_GUIDES)}]
set keep_signal [expr {[info exists ::env(ECO_SIGNAL_GUIDES)] && $::env(ECO_SIGNAL_GUIDES)}]
set destroyed 0
set reach [expr {2 * [lindex [[$block getGCellGrid] getGridX] 1]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set kind [$net getSigType]
  if {(($keep_guides && $kind eq "CLOCK") || ($keep_signal && $kind eq "SIGNAL")) && [$net getWire] ne "NULL" \
      && ![dict exists $touched [$net getName]]} {
    set guides {}
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # a net keeps its guides only where they still reach every pin: a cell that an earlier step moved without
    # a route of its own leaves its clock net's guides elsewhere. A pin may stand up to two global-routing cells
    # off its guides, as the router's guides end at the cell beside a pin (1,398 of the 2,542 clock nets of a
    # preview had a pin just outside them)
    set covered [expr {[llength $guides] > 0}]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set covered 0
        break
      }
    }
    if {$covered} {
      dict set kept_guides [$net getName] $guides
    } else {
      incr uncovered
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed nets routed again"
# a full global route, since an incremental one gave no guides to the nets of the design step, which were
# unrouted when the session began (123 nets left open on the third routed top)
global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
set restored 0
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  $net clearGuides
  foreach entry $guides {
    lassign $entry layer via_layer x0 y0 x1 y1 term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$term} {
      $guide setIsConnectedToTerm 1
    }
    incr restored
  }
}
if {$keep_guides || $keep_signal} {
  puts "eco: [dict size $kept_guides] [expr {$keep_signal ? "clock and signal" : "clock"}] nets routed again in\
    their $restored earlier guides, $uncovered with new guides since theirs missed a pin"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
# the routed block is written even where the check fails, and sign-off's placement check judges it
if {[catch {check_placement -verbose} message]} {
  puts "eco: $message"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
