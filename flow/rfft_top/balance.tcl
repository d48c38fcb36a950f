# tree balance
# the tree builder balances the top's gated branches only coarsely: its own delay buffers put the top's flops
# 645 to 1,015 ps after the clock pin at SS, against about 800 ps for the lanes' flops. Its delay buffers are
# removed before the trunk (clock_post.tcl), and each branch that is then early gets delay cells in front of it,
# at the highest tree pin below which every register is early by at least that much.
# the delay cells are buffers of the tree's own kind, so that the branches keep their balance at the fast corner;
# delay cells (HB4xp67) lost half their delay there against two fifths for the tree
source [file join [file dirname [info script]] balance_procs.tcl]
# the shift-mode chains are set once, without a second measurement: on the routed fourth top a chain cell took 21 to
# 30 ps at SS (25.6 ps mean) against 22 ps estimated at placement, and its 27-cell chain left clk_cfg 143 ps late
set chain_step 25.6

clock_parasitics
set balance_target [lane_flop_latency $lane_internal]
latency_summary clk_core
balance_round clk_core $balance_target 0.9
for {set round 0} {$round < 2} {incr round} {
  if {[balance_round clk_core $balance_target 1.0] == 0} {
    break
  }
}
latency_summary clk_core

# clk_cfg keeps its own latency from the divider on the trunk's first buffer: it is not balanced to clk_core, and
# the hand-over is timed at the real skew between the two trees
latency_summary clk_cfg

# clk_cfg in shift mode: test_mode takes clk_scan straight into the clk_cfg mux, past the trunk's first buffer and
# the divider, so that clk_cfg's registers would shift some 550 ps ahead of where they stand against clk_core's in
# operation (the hand-over registers missed hold by 344 ps at SS). The mux's clk_scan input gets a chain that makes
# up the difference: the divider's output at the mux less clk_scan there, less the same difference at the clk_core
# mux's output, all late at SS; clk_scan is timed by a probe clock for the measurement only
proc slow_late_clock {iterm clock} {
  set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $found [list $clock slow rise]]} {
    utl::error FLW 964 "no slow-corner arrival of $clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [dict get $found [list $clock slow rise]]]
}
proc slow_late_data {iterm} {
  set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    utl::error FLW 966 "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc from_port {iterm port} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {[$driver getName] eq $port}]
    }
    if {$kind ne "pin"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
# lane pins in shift mode: the lanes time their clk_if and clk_core pins as one clock there, so the root mux whose
# clk_scan reaches the lane pins earlier gets a chain in front of its clk_scan input
proc probe_mean {pattern} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins $pattern] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend values [sta::time_sta_ui [dict get $at balance_probe_scan slow]]
  }
  return [mean_of $values]
}
proc scan_input_of {mux} {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port $iterm clk_scan]} {
      return $iterm
    }
  }
  utl::error FLW 967 "no clk_scan input on [$mux getName]"
}
create_clock -name balance_probe_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks balance_probe_scan]
clock_parasitics
set lane_gap [expr {[probe_mean g_lane*/clk_core] - [probe_mean g_lane*/clk_if]}]
delete_clock [get_clocks balance_probe_scan]
set early_mux [expr {$lane_gap > 0 ? "u_clocking/u_if_mux/u_mux" : "u_clocking/u_core_mux/u_mux"}]
set count [expr {int(abs($lane_gap) / $chain_step + 0.5)}]
puts "clock: lane clk_core pins [format %.1f $lane_gap] ps after clk_if pins in shift mode at SS, $count cells in\
  front of $early_mux"
if {$count > 0} {
  delay_chain [scan_input_of [$block findInst $early_mux]] [lrepeat $count $balance_cell]
}

set cfg_mux [$block findInst u_clocking/u_cfg_mux/u_mux]
set core_mux [$block findInst u_clocking/u_core_mux/u_mux]
set scan_input ""
set divider_input ""
foreach iterm [$cfg_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[from_port $iterm clk_scan]} {
    set scan_input $iterm
  } elseif {[[$iterm getNet] getName] in $::divider_nets} {
    set divider_input $iterm
  }
}
if {$scan_input eq "" || $divider_input eq ""} {
  utl::error FLW 965 "the clk_cfg mux's clk_scan or divider input was not found"
}
# the divider's output is read before the probe clock exists: with test_mode free the probe also clocks the
# divider through the clk_core mux, and its later arrival there put 8 cells too many into the release's chain
clock_parasitics
sta::worst_slack_cmd max
set core_output [$core_mux findITerm Y]
set divider_arrival [slow_late_data $divider_input]
set core_arrival [slow_late_clock $core_output clk_core]
create_clock -name balance_probe_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks balance_probe_scan]
clock_parasitics
sta::worst_slack_cmd max
set cfg_gap [expr {$divider_arrival - [slow_late_clock $scan_input balance_probe_scan] - $core_arrival + \
  [slow_late_clock $core_output balance_probe_scan]}]
delete_clock [get_clocks balance_probe_scan]
# in operation clk_cfg leads clk_core at the registers; in shift mode the chain takes that lead away as well, since
# scan hops from clk_cfg to clk_core registers have no multicycle there
set cfg_lead [expr {[register_latency clk_core] - [register_latency clk_cfg]}]
set count [expr {int(($cfg_gap + $cfg_lead) / $chain_step + 0.5)}]
puts "clock: clk_cfg mux's clk_scan input [format %.1f $cfg_gap] ps early in shift mode at SS, clk_cfg lead\
  [format %.1f $cfg_lead] ps, $count cells in front of [[$scan_input getMTerm] getName]"
if {$count > 0} {
  delay_chain $scan_input [lrepeat $count $balance_cell]
}

detailed_placement
