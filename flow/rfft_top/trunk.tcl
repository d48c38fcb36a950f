# clk_core trunk
# a balanced H-tree from the clock mux over the keep-out to four leaves in the trunk channel, one for each pair of
# lane columns; each leaf drives its two lane gates, and a tap beside it on the same branch feeds the pair's top
# regions
set block [ord::get_db_block]
set trunk_y [expr {$gate_y - 6.0}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lappend ::trunk_nets $output
  return $output
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {![info exists ::trunk_nets]} {
  set ::trunk_nets {}
}
lassign [$core_mux getLocation] mux_x mux_y
set root_x [mean_of $pair_x]
set rise [trunk_buffer trunk_root BUFx24_ASAP7_75t_SL [microns $mux_x] [expr {[microns $mux_y] + 1.08}] $core_root]
set split [trunk_buffer trunk_split BUFx24_ASAP7_75t_SL $root_x $trunk_y $rise]
set leaves {}
set branches {}
set early_taps {}
foreach half {0 1} side {west east} {
  set half_x [mean_of [lrange $pair_x [expr {2 * $half}] [expr {2 * $half + 1}]]]
  set branch [trunk_buffer trunk_$side BUFx16f_ASAP7_75t_SL $half_x $trunk_y $split]
  set early [trunk_buffer trunk_early_$side BUFx16f_ASAP7_75t_SL $half_x [expr {$trunk_y - 2.16}] $split]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set first [expr {2 * $pair}]
    dict set leaves $pair [trunk_buffer trunk_leaf_$first BUFx12f_ASAP7_75t_SL [lindex $pair_x $pair] $trunk_y $branch]
    dict set branches $pair $branch
    dict set early_taps $pair $early
  }
}

# lane gates on their pair's leaf
dict for {index gate_name} $::lane_gate_pins {
  [[$block findInst $gate_name] findITerm CLK] connect [dict get $leaves [expr {$index / 2}]]
}

# taps: the pair's regional gates and ungated roots hang on one buffer fed from the branch, so that the leaves carry
# the lane gates alone, and the top's branches, which end later than the lanes' pins, start a level earlier. The
# tap drives one feeder for each gate or root: the tree builder clones the driver of a net that it builds on and
# hung a clone of a tap 300 um away on the branch, so it builds only below the gates. The feeders stand beside
# their tap and each drives its own wire down to its gate: beside the gates, they left the tap seven wires of
# 67 fF together, and 196 ps from the early tap's input to a feeder's output at SS.
set feeder_master BUFx16f_ASAP7_75t_SL
set feeders 0
dict for {pair branch} $branches {
  set first [expr {2 * $pair}]
  set tap [trunk_buffer trunk_tap_$first BUFx16f_ASAP7_75t_SL [lindex $pair_x $pair] [expr {$trunk_y - 2.16}] $branch]
  set count 0
  foreach entry [concat $::regional_gates $::core_roots] {
    lassign $entry entry_pair inst
    if {$entry_pair != $pair} {
      continue
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }

    # a region with a second gate below its own (banks, drain) takes the early tap of its half, fed from the split
    # beside the branch, since its registers end about 150 ps after the others' on the branch taps
    set source $tap
    if {$input eq "CLK"} {
      foreach load [load_pins [[$inst findITerm GCLK] getNet]] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          set source [dict get $early_taps $pair]
          break
        }
      }
    }
    lassign [net_driver $source] kind driver
    lassign [[$driver getInst] getLocation] x y
    set feed [trunk_buffer trunk_feed_$feeders $feeder_master [microns $x] [expr {[microns $y] - 0.27 * ($count + 1)}] \
      $source]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    $iterm connect $feed
    incr feeders
    incr count
  }
  puts "clock: trunk_tap_$first feeds $count regional gates and roots"
}

# clk_if trunk
# the lanes' clk_if pins stand on their north edges, and the tree builder reached them through one buffer for each
# four lanes, with lane 7's pin 154 um from its buffer: the pins spread by 36 ps at FF, and in shift mode, where a
# lane times its two clock pins as one clock, lane 7's pointer synchronizers missed hold by 40 ps in flat timing.
# The pins get an H-tree of the clk_core trunk's shape in the north strip, a leaf for each pair of lanes.
set if_mux [$block findInst u_clocking/u_if_mux/u_mux]
set if_root [[$if_mux findITerm Y] getNet]
set if_pins {}
foreach lane [find_macros_of rfft_lane] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index
  set iterm [$lane findITerm clk_if]
  lassign [$iterm getAvgXY] found x y
  dict set if_pins $index [list $iterm [microns $x] [microns $y]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
set if_pair_x {}
foreach first {0 2 4 6} {
  lappend if_pair_x [expr {([lindex [dict get $if_pins $first] 1] + [lindex [dict get $if_pins [expr {$first + 1}]] 1]) / 2.0}]
}
set if_y [snap_down [expr {[lindex [dict get $if_pins 0] 2] + 2.16 + 0.54}] 0.27]
lassign [$if_mux getLocation] mux_x mux_y
set if_rise [trunk_buffer trunk_if_root BUFx24_ASAP7_75t_SL [microns $mux_x] [expr {[microns $mux_y] + 0.27}] $if_root]
set if_split [trunk_buffer trunk_if_split BUFx24_ASAP7_75t_SL [mean_of $if_pair_x] $if_y $if_rise]
foreach half {0 1} side {west east} {
  set half_x [mean_of [lrange $if_pair_x [expr {2 * $half}] [expr {2 * $half + 1}]]]
  set branch [trunk_buffer trunk_if_$side BUFx16f_ASAP7_75t_SL $half_x $if_y $if_split]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set first [expr {2 * $pair}]
    set leaf [trunk_buffer trunk_if_leaf_$first BUFx12f_ASAP7_75t_SL [lindex $if_pair_x $pair] $if_y $branch]
    foreach index [list $first [expr {$first + 1}]] {
      [lindex [dict get $if_pins $index] 0] connect $leaf
    }
  }
}

# the clk_cfg divider on the clock mux's output beside the trunk root, ahead of every other register, because
# clk_cfg passes its register and the clk_cfg mux before its own tree
[[$block findInst $::divider_name] findITerm CLK] connect $core_root

# trunk nets: double spacing on the trunk's layers; double width as well left rect-only violations on M4 and M5
# where the nets come down to their buffers, which detailed routing did not clear
create_ndr -name trunk_rule -spacing {M4:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr trunk_rule -net [$net getName]
}
puts "clock: trunk of [llength $::trunk_nets] nets from [[$core_mux findITerm Y] getName] at x [format %.2f $root_x],\
  y [format %.2f $trunk_y]"
