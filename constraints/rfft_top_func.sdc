# times in ps, loads in fF

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# defined on the clock mux that follows the divider register, because the tree builder fails on a generated clock at
# a register's own output
set clk_cfg_pin [get_pins u_clocking/u_cfg_mux/u_mux/Y]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $clk_cfg_pin
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_cfg_out, forwarded at the west edge
create_generated_clock -name clk_cfg_out -source $clk_cfg_pin -combinational [get_ports clk_cfg_out]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg_out]

# clk_if
create_clock -name clk_if -period 2000 [get_ports clk_if]
set_clock_uncertainty -setup 60 [get_clocks clk_if]
set_clock_uncertainty -hold 8 [get_clocks clk_if]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the flow reads this file with test_mode and scan_en left free (flow/rfft_top/flow.sdc), so that it buffers both
# and repairs the hold of the shift paths. Sign-off holds them at their functional values.
if {![info exists ::test_pins_free]} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports test_mode]
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# link
# the link's port registers are the lanes' FIFO write registers, which the arrival measure leaves out with the
# lanes, so once the tree is built each lane's link ports count from that lane's clk_if pin; the lane's own clk_if
# tree (at most 176 ps at SS in the routed lane's view) is added to the late budget, while the early budget counts
# from the pin itself
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "link_valid\[$lane\]" "link_marker\[$lane\]"]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * $lane + 48} {incr bit} {
    lappend names "link_data\[$bit\]"
  }
  set link_reference [list -clock clk_if]
  set link_late 1000
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set lane_pin [get_pins "g_lane\\\[$lane\\\].u_lane/clk_if"]
    if {![get_property $lane_pin is_hierarchical]} {
      lappend link_reference -reference_pin $lane_pin
      set link_late 1180
    } else {
      # a flat netlist shows the port registers themselves, and a module's pin can't be a reference
      set link_reference [at_mean_arrival clk_if]
    }
  }
  set_input_delay {*}$link_reference -max $link_late [get_ports $names]
  set_input_delay {*}$link_reference -min 0 [get_ports $names]
}

# output stream
set_input_delay {*}$core_reference -max 500 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]
set stream_ports [get_ports {out_data[*] out_tag[*] out_last out_valid}]
set_output_delay {*}$core_reference -max 450 $stream_ports
set_output_delay {*}$core_reference -min 0 $stream_ports

# register interface, timed at the clk_cfg_out pin
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay -clock clk_cfg_out -max 800 $axil_inputs
set_input_delay -clock clk_cfg_out -min 0 $axil_inputs
set_output_delay -clock clk_cfg_out -max 800 $axil_outputs
set_output_delay -clock clk_cfg_out -min 0 $axil_outputs

# scan ports
# with scan_en low the scan ports carry nothing, and they have budgets only in shift mode, so here their paths are
# only bounded: the inputs to one clk_core period, and the outputs to one clk_if period, since scan_out[0] to [7]
# leave each lane's last chain on its clk_if registers
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 2000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings
# clk_core and clk_if are asynchronous, and at the top they meet only where each lane's chain passes from its
# clk_core chains to its clk_if chain through a lock-up latch, which carries nothing while scan_en is low: bound
# the skew, no hold
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_if]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_if]

# resets
# raw resets assert asynchronously and are released by the synchronizers at the top and in each lane
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_if_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# clk_cfg to clk_core hand-over
# the hand-over registers and the two access requests load only on the clk_core edge in the middle of a clk_cfg
# period (cfg_phase, checked by an assertion in top_regs), so data launched on a clk_cfg edge is held for one
# clk_core cycle beyond the edge that the timer checks hold against
set handover_pins [get_pins {u_regs/cfg_*/D u_regs/win_acc_*/D u_regs/lk_acc_*/D}]
set_multicycle_path -hold -end 1 -from [get_clocks clk_cfg] -to $handover_pins
