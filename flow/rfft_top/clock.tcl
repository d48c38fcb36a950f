# the flow sources hooks inside a procedure, so this one runs at global level where its procedures share the outline
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock.tcl

# clock nets above the leaves route on M6 and M7 (MIN_CLK_ROUTING_LAYER), so clock wires are estimated on M6 instead of
# the platform's 51 ohm/um average
set_wire_rc -clock -layer M6

# M5 to M7 keep their whole capacity for global routing from here on (the platform takes a quarter off every
# layer): above the memories M6 is the only horizontal layer, and with the quarter off a global route of release
# 1.4's routed top took 440 signal nets more than twice their pins' half perimeter around the memories' ends, and
# 166 without it; such detours of weak drivers' nets made most of its slew misses
set_global_routing_layer_adjustment M5-M7 0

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

# lane gates
# each lane's gate, with its enable register, stands under the lane's clk_core pin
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
set ::lane_pin_x {}
foreach lane [find_macros_of rfft_lane] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index
  lassign [[$lane findITerm clk_core] getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  dict set ::lane_pin_x $index $pin_x
  if {[place_group [format {u_clocking/g_lane_gate\[%d\].u_gate/} $index] [expr {$pin_x - 1.0}] $gate_y] == 0} {
    utl::error FLW 960 "no lane gate found for lane $index"
  }
}

set core_mux [$block findInst u_clocking/u_core_mux/u_mux]
set core_root [[$core_mux findITerm Y] getNet]

# the lane gates, the divider and every other load of the clock root leave it here; the trunk reaches them again
set ::lane_gate_pins {}
foreach lane [find_macros_of rfft_lane] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index
  lassign [net_driver [[$lane findITerm clk_core] getNet]] kind gate_output
  set gate [$gate_output getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 961 "lane $index clk_core is not driven by a clock gate"
  }
  dict set ::lane_gate_pins $index [$gate getName]
  [$gate findITerm CLK] disconnect

  # the gate drives the lane's 17 fF clock pin and its status registers, which an ICGx2 passes with a slow edge
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
}

set divider [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_clocking/divider_q*}] 0]
if {$divider eq ""} {
  utl::error FLW 963 "no clk_cfg divider register"
}
set ::divider_name $divider
[[$block findInst $divider] findITerm CLK] disconnect

# the divider's nets are dont-touch against rebuffering in placement, but the tree builder must reach through them
set ::divider_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend ::divider_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# column pairs
# lanes K and K+1 share one trunk leaf; every top register belongs to the pair of columns above which it stands
set pair_x {}
foreach first {0 2 4 6} {
  lappend pair_x [expr {([dict get $::lane_pin_x $first] + [dict get $::lane_pin_x [expr {$first + 1}]]) / 2.0}]
}
proc pair_of {x} {
  global pair_x
  set best 0
  for {set pair 1} {$pair < 4} {incr pair} {
    if {abs($x - [lindex $pair_x $pair]) < abs($x - [lindex $pair_x $best])} {
      set best $pair
    }
  }
  return $best
}
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc load_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}
proc loads_by_pair {loads} {
  set groups {}
  foreach iterm $loads {
    lassign [load_position $iterm] x y
    dict lappend groups [pair_of $x] $iterm
  }
  return $groups
}
proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [load_position $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
proc place_at {inst x y} {
  $inst setLocation [dbu [snap_down $x 0.054]] [dbu [snap_down $y 0.27]]
  $inst setPlacementStatus PLACED
}

# a clock gate whose loads stand over several column pairs gets a clone for each further pair, with the same
# enable and test enable; a pair with fewer than min_loads loads joins the pair with a gate whose loads stand nearest,
# unless its loads stand more than join_reach um from every such pair's loads. The drain's request registers of stall stage 3
# (12 of them, 150 um west of the stage's other registers) joined the other pair on release 1.4 and ended its
# tree 30 ps after every other top register at SS, the late end of its 134 ps of block skew
set ::clone_count 0
set ::remote_clones {}
set join_reach 50.0
proc split_gate {gate prefix min_loads} {
  global join_reach
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set groups [loads_by_pair [load_pins $output]]
  set kept {}
  dict for {pair loads} $groups {
    if {[llength $loads] >= $min_loads} {
      dict set kept $pair $loads
    }
  }
  if {[dict size $kept] == 0} {
    set kept $groups
  }
  set large [dict keys $kept]
  set remote {}
  dict for {pair loads} $groups {
    if {[dict exists $kept $pair]} {
      continue
    }
    lassign [centroid $loads] x y
    set far 1
    foreach other $large {
      lassign [centroid [dict get $kept $other]] other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) <= $join_reach} {
        set far 0
      }
    }
    if {$far} {
      dict set kept $pair $loads
      lappend remote $pair
    }
  }
  # a small group joins the kept group whose loads stand nearest to its own, centre to centre, as the kept groups
  # stood before any joined them
  set kept_centres {}
  dict for {pair loads} $kept {
    dict set kept_centres $pair [centroid $loads]
  }
  dict for {pair loads} $groups {
    if {[dict exists $kept $pair]} {
      continue
    }
    lassign [centroid $loads] x y
    set nearest ""
    set nearest_distance Inf
    dict for {other centre} $kept_centres {
      lassign $centre other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set by_index [lindex [lsort -integer -command [list apply {{pair a b} {
      expr {abs($a - $pair) - abs($b - $pair)}}} $pair] [dict keys $kept_centres]] 0]
    puts [format "clock: %s: %d loads over pair %d join pair %d, %.1f um centre to centre%s" [$gate getName] \
      [llength $loads] $pair $nearest $nearest_distance \
      [expr {$by_index == $nearest ? "" : ", where the nearest pair by index would be $by_index"}]]
    dict lappend kept $nearest {*}$loads
  }
  set gates {}
  set first 1
  dict for {pair loads} $kept {
    if {$first} {
      set target $gate
      set first 0
    } else {
      set name ${prefix}_$::clone_count
      incr ::clone_count
      set target [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm VDD] connect [$block findNet VDD]
      [$target findITerm VSS] connect [$block findNet VSS]
      set clone_net [odb::dbNet_create $block ${name}_clk]
      $clone_net setSigType CLOCK
      [$target findITerm GCLK] connect $clone_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    lassign [centroid $loads] x y
    place_at $target $x $y
    lappend gates [list $pair $target]
    if {$pair in $remote} {
      lappend ::remote_clones [list $target $pair]
    }
  }
  return $gates
}

# lane status registers outside their lane's column pair
# a lane's status registers in the top stand beside their readers, up to 165 um from the lane gate, where the one
# wire from the gate's buffer to their far buffers read up to 80 ps more on the balance's global route than once
# routed: lane 6's registers then led the lanes' flops by 53 ps at SS on release 1.2. Those outside the lane's
# column pair get a copy of the lane gate on the clock root instead, which the trunk reaches as a regional gate
# and which is copied again for each pair that they stand over.
set status_copies 0
dict for {index gate_name} $::lane_gate_pins {
  set gate [$block findInst $gate_name]
  set own_pair [pair_of [dict get $::lane_pin_x $index]]
  set far {}
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match DLL* [$master getName]]} {
      continue
    }
    lassign [load_position $iterm] x y
    if {[pair_of $x] != $own_pair} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set name regional_gate_$::clone_count
  incr ::clone_count
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  [$copy findITerm CLK] connect $core_root
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm VDD] connect [$block findNet VDD]
  [$copy findITerm VSS] connect [$block findNet VSS]
  set copy_net [odb::dbNet_create $block ${name}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [centroid $far] x y
  place_at $copy $x $y
  incr status_copies
}
puts "clock: $status_copies lane gates copied for their status registers outside the lane's pair"

# gates below the regional gates first, so that each regional gate is split by where its second gates stand
set regional {}
foreach iterm [load_pins $core_root] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend regional $inst
  }
}
set local_count 0
foreach gate $regional {
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      split_gate $inst local_gate 16
      incr local_count
    }
  }
}
puts "clock: [llength $regional] regional gates on the clock root, $local_count gates below them"

# a clone for a small remote group stands beside the other gates that its clock net feeds in that pair while the
# tree is built (clock_post.tcl later moves it beside its own tree's root): built at the group itself, the drain
# gate's tree took its shared buffer 35 um toward the clone, and the stall-2 branch beside it read 27 ps later at SS
# on the global route of a preview
foreach entry $::remote_clones {
  lassign $entry clone pair
  set siblings {}
  foreach iterm [load_pins [[$clone findITerm CLK] getNet]] {
    set inst [$iterm getInst]
    if {$inst ne $clone && [string match ICG* [[$inst getMaster] getName]] \
        && [pair_of [lindex [load_position $iterm] 0]] == $pair} {
      lappend siblings $iterm
    }
  }
  if {[llength $siblings] > 0} {
    lassign [centroid $siblings] x y
    place_at $clone $x $y
  }
  puts "clock: [$clone getName] for a remote group, beside [llength $siblings] gates of its pair"
}

# a regional gate gets a copy in every pair that holds one of its registers: joined to a neighbour's copy, the
# leakage memories' enable registers hung 120 um from their leaf and ended at 663 ps at SS
set ::regional_gates {}
foreach gate $regional {
  foreach entry [split_gate $gate regional_gate 1] {
    lappend ::regional_gates $entry
  }
}
puts "clock: [llength $::regional_gates] regional gates after splitting by column pair"

# memory clock pins leave their nets once the gates are split, so that each memory keeps its own pair's gate; the
# tree builder would otherwise give them a tree of their own whose arrival drifts from the registers'
set ::held_clock_pins [hold_macro_clock_pins {fakeram_256x128}]
puts "clock: [llength $::held_clock_pins] memory clock pins held back from the tree"


# the regional gates and the gates below them drive tree roots 20 to 60 fF away, where an ICGx2 took 114 ps
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set upsized 0
foreach entry $::regional_gates {
  set gate [lindex $entry 1]
  $gate swapMaster $strong_gate
  incr upsized
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong_gate
      incr upsized
    }
  }
}
puts "clock: $upsized regional and second gates on ICGx5"

# every other gate, the clk_cfg field gates among them, on SLVT: the field gates' ICGx2 on RVT took 104 ps
set fast_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[12]_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName]]} {
    $inst swapMaster $fast_gate
    incr swapped
  }
}
puts "clock: $swapped other gates on ICGx3 SLVT"

# the clock cells of the top are SLVT, as in the lanes' trees: on LVT the trunk, a regional gate and its tree took
# 650 ps to the leakage registers at SS against the 595 ps limit. The three clock muxes follow.
foreach name {u_clocking/u_core_mux/u_mux u_clocking/u_cfg_mux/u_mux u_clocking/u_if_mux/u_mux} {
  set mux [$block findInst $name]
  set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] _ASAP7_75t_SL]]
  if {$fast eq "NULL"} {
    utl::error FLW 970 "no SLVT twin of [[$mux getMaster] getName] for $name"
  }
  $mux swapMaster $fast
}

# clk_cfg source: the divider stands beside the clock mux, so that the mux's output net stays short
lassign [$core_mux getLocation] mux_x mux_y
place_at [$block findInst $::divider_name] [expr {[microns $mux_x] - 3.0}] [expr {[microns $mux_y] + 0.27}]

# clk_cfg: the divider register is upsized, and the buffer that drives the clk_cfg_out port's 300 um wire stands
# beside the clk_cfg mux, since with that wire on the mux the mux took 218 ps
[$block findInst $::divider_name] swapMaster [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_SL]
set cfg_mux [$block findInst u_clocking/u_cfg_mux/u_mux]
set cfg_net [[$cfg_mux findITerm Y] getNet]
set ::trunk_nets {}
set net [[$block findBTerm clk_cfg_out] getNet]
set port_buffers {}
for {set depth 0} {$depth < 4 && $net ne $cfg_net} {incr depth} {
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 968 "clk_cfg_out is not buffered from the clk_cfg mux's output: [$net getName] driven by\
      [expr {$kind eq "pin" ? [[[$driver getInst] getMaster] getName] : $kind}]"
  }
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  lappend port_buffers [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$net ne $cfg_net} {
  utl::error FLW 969 "clk_cfg_out is more than four buffers from the clk_cfg mux"
}
foreach buffer $port_buffers {
  $buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
}
lassign [$cfg_mux getLocation] x y
place_at [lindex $port_buffers end] [expr {[microns $x] - 2.0}] [microns $y]

# the clk_cfg tree starts at a buffer beside the mux, and the inverter between divider and mux is upsized
set cfg_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] cfg_root]
place_at $cfg_root [expr {[microns $x] + 2.0}] [microns $y]
set cfg_tree [odb::dbNet_create $block cfg_root_clk]
$cfg_tree setSigType CLOCK
foreach iterm [load_pins $cfg_net] {
  if {[$iterm getInst] ne [lindex $port_buffers end]} {
    $iterm disconnect
    $iterm connect $cfg_tree
  }
}
[$cfg_root findITerm A] connect $cfg_net
[$cfg_root findITerm Y] connect $cfg_tree
[$cfg_root findITerm VDD] connect [$block findNet VDD]
[$cfg_root findITerm VSS] connect [$block findNet VSS]
foreach iterm [$cfg_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $::divider_nets} {
    continue
  }
  lassign [net_driver [$iterm getNet]] kind driver
  if {$kind eq "pin" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster INVx5_ASAP7_75t_SL]
    place_at [$driver getInst] [expr {[microns $x] - 1.0}] [expr {[microns $y] + 0.27}]
  }
}


# registers on the ungated clock get a tree root of their own in each pair, a buffer at their centroid
set ::core_roots {}
set ungated_loads {}
foreach iterm [load_pins $core_root] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_loads $iterm
  }
}
set ungated [loads_by_pair $ungated_loads]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
dict for {pair loads} $ungated {
  set name core_root_$pair
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [centroid $loads] x y
  place_at $buffer $x $y
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend ::core_roots [list $pair $buffer]
  puts "clock: [llength $loads] ungated loads of pair $pair on $name"
}

source [file join [file dirname [info script]] trunk.tcl]
detailed_placement

# the tree builder builds below every gate and ungated root and on the clk_if and clk_cfg roots, and leaves the
# trunk and the lane gates' nets alone
set tree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[lsearch -exact [dict values $::lane_gate_pins] $name] >= 0} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[string match core_root_* $name] || $name in {u_clocking/u_if_mux/u_mux cfg_root}} {
    set net [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if {$net eq "NULL" || [llength [load_pins $net]] == 0} {
    continue
  }

  # a gate with a dozen registers close by drives them directly: the tree builder gave such nets two levels of
  # buffers, 45 ps of the clk_cfg budget
  set loads [load_pins $net]
  if {[llength $loads] <= 12} {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [load_position $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys] <= 25.0} {
      continue
    }
  }
  lappend tree_nets [$net getName]
}
puts "clock: [llength $tree_nets] nets for the tree builder"
# no -repair_clock_nets, which buffers every clock net and so the trunk as well; a buffer every 60 um, since an
# unbuffered branch of the drain's tree drove 62 fF and took 142 ps to its leaf at SS on a global route
# no dummy loads: balance.tcl sets the branches' delays from measured arrivals, and the tree builder's 1,080 dummy
# loads (up to CKINVDCx14) only loaded its leaves, one of them at the block's worst drop
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 35 -balance_levels -distance_between_buffers 60 \
  -clk_nets [join $tree_nets " "]]
