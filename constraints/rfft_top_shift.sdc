# times in ps, loads in fF

# clk_scan reaches the clk_core, clk_cfg and clk_if roots through the clock muxes that test_mode selects
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the chains shift
# the flow's shift-mode steps leave test_mode free (::test_pins_free): OpenSTA passes no edge through a clock gate
# whose test enable is held at 1, so the gated registers would go untimed there, while sign-off times them; the
# clock muxes then pass clk_scan as well, since no other clock is defined in this mode
if {![info exists ::test_pins_free]} {
  set_case_analysis 1 [get_ports test_mode]
}
# the chains shift
set_case_analysis 1 [get_ports scan_en]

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
set scan_reference [at_mean_arrival clk_scan]

# scan chains
set_input_delay {*}$scan_reference -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

# functional ports
# they carry no data while the chains shift, and they have budgets only in functional mode, so here their paths
# are only bounded to the scan budget. clk_cfg_out carries clk_scan in this mode.
set data_inputs [get_ports -filter "direction == input" {link_* out_ready axil_*}]
set data_outputs [get_ports -filter "direction == output" {out_* axil_* irq clk_cfg_out}]
set_max_delay -ignore_clock_latency 2000 -from $data_inputs
set_false_path -hold -from $data_inputs
set_max_delay -ignore_clock_latency 2000 -to $data_outputs
set_false_path -hold -to $data_outputs

# resets
# raw resets assert asynchronously and are released by the synchronizers, which test_mode holds inactive here
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_if_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports
