# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_if -period 2000 [get_ports clk_if]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_if]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_if}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the flow reads this file with test_mode and scan_en left free (flow/rfft_lane/flow.sdc), so that it buffers
# the scan enable and repairs the hold of the scan paths. Sign-off holds them at their functional values.
if {![info exists ::test_pins_free]} {
  # test_mode is low in operation: the reset synchronizers act and the clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low in operation, so every flop takes its functional data
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drivers and loads
# the lane's timing views are written without a driver on the clock ports, because the model would count its
# delay into every arc and the top drives those pins from its own tree
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set link_reference [at_mean_arrival clk_if]

# control from the top
# the top launches ctl_* from its broadcast register in the channel below the lane:
# 450 ps covers its clock-to-output, the buffers and the channel, the lane keeps 520 ps to its first register
set_input_delay {*}$core_reference -max 450 [get_ports ctl_*]
set_input_delay {*}$core_reference -min 20 [get_ports ctl_*]

# status and results to the top
# the top captures sts_* and res_* in the bank register below the lane and needs 450 ps for the channel and setup
set_output_delay {*}$core_reference -max 450 [get_ports {sts_* res_*}]
set_output_delay {*}$core_reference -min 0 [get_ports {sts_* res_*}]

# link
# the front end uses 1000 ps of clk_if at the top's pins and the north strip's buffers and wires 150 ps more
set_input_delay {*}$link_reference -max 1150 [get_ports {link_data[*] link_valid link_marker}]
set_input_delay {*}$link_reference -min 0 [get_ports {link_data[*] link_valid link_marker}]

# crossings
# clk_if and clk_core are asynchronous and meet only in the link FIFO, whose Gray pointers pass two-flop
# synchronizers and whose data is read only after its pointer has crossed: bound the skew, no hold
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_if] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_if] -to [get_clocks clk_core]
# the read pointer crosses back to the write side the same way
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_if]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_if]

# resets
# raw resets assert asynchronously and are released by the lane's own synchronizers
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_if_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_if_n}]

# scan ports
# chains 0 to 2 are on clk_core flops and chain 3 on clk_if flops; with scan_en low their ports carry
# nothing, so they take the budgets of their neighbours on each clock
set_input_delay {*}$core_reference -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -min 20 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_reference -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$link_reference -max 1150 [get_ports {scan_in[3]}]
set_input_delay {*}$link_reference -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$link_reference -max 1000 [get_ports {scan_out[3]}]
set_output_delay {*}$link_reference -min 0 [get_ports {scan_out[3]}]
