# clocks
# the top muxes clk_scan onto both clock roots of the lane in shift mode
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_if}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# read pointer synchronizer
# the top of release 1.2 reached lane 6's clk_if pin 66 ps after its clk_core pin in shift mode at FF, because its
# clk_scan path to the clk_if root is 285 um of wire, which changes less with the corner than the clk_core side's
# buffer chain that balances the two at SS, and the pointer's first synchronizer stage missed hold in every lane in
# flat timing. That stage, which takes the clk_core read pointer, is held with 80 ps for the offset beside the
# 8 ps. Its scan hops get the same margin. An uncertainty set on a pin takes the place of the clock's for both
# checks there, so the pins carry the clock's 300 ps for setup as well.
set pointer_first_stage [get_pins {u_fifo.u_read_pointer_sync.stage1*/CLK}]
if {[llength $pointer_first_stage] == 0} {
  error "no read pointer synchronizer found"
}
set_clock_uncertainty -setup 300 $pointer_first_stage
set_clock_uncertainty -hold 88 $pointer_first_stage

# mode
# scan shift: chains selected
set_case_analysis 1 [get_ports scan_en]
# scan shift: synchronizer resets held off, clock gates open
# the flow's shift-mode steps leave test_mode free (::test_pins_free): OpenSTA passes no edge through a clock gate
# whose test enable is held at 1, so the gated registers would go untimed there, while sign-off times them
if {![info exists ::test_pins_free]} {
  set_case_analysis 1 [get_ports test_mode]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival clk_scan]

# scan data
# chains 0 to 2 run on the clk_core tree and chain 3 on the clk_if tree, and no chain crosses between them;
# the top muxes clk_scan in at each root, which may stand up to 250 ps apart, so chain 3's ports carry that offset
set_input_delay {*}$scan_reference -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$scan_reference -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$scan_reference -max 2250 [get_ports {scan_in[3]}]
set_input_delay {*}$scan_reference -min -250 [get_ports {scan_in[3]}]
set_output_delay {*}$scan_reference -max 2250 [get_ports {scan_out[3]}]
set_output_delay {*}$scan_reference -min -250 [get_ports {scan_out[3]}]

# functional ports
# the top holds its functional ports on clk_scan during shift, so they get the scan budget
set functional_inputs [get_ports {ctl_* link_data[*] link_valid link_marker}]
set_input_delay {*}$scan_reference -max 2000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set_output_delay {*}$scan_reference -max 2000 [get_ports {sts_* res_*}]
set_output_delay {*}$scan_reference -min 0 [get_ports {sts_* res_*}]

# resets
# raw resets assert asynchronously and are released by the lane's own synchronizers
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_if_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_if_n}]
