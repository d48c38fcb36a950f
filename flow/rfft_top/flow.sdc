# the flow's constraints: the functional ones with test_mode and scan_en left free
set ::test_pins_free 1
source $::env(PROJECT_ROOT)/constraints/rfft_top_func.sdc

# hold into clk_cfg
# with both corners in one session the timer gives clk_cfg the slow corner's latency up to its divider at the
# fast corner as well, so hold into its registers and its forwarded port reads about 400 ps worse than either
# corner alone; the flow repairs that hold in a fast-corner step of its own (hold.tcl) and leaves it out here
set_false_path -hold -to [get_clocks {clk_cfg clk_cfg_out}]
