# top constraints
source constraints/rfft_top_func.sdc

# port budgets
# sdc.tcl's mean clock arrival counts every register of the flat netlist, the lanes' included, where the top's
# own sign-off counts only the top's registers. clk_if clocks no top register, so its ports count from the lanes'
# registers here and from each lane's clk_if pin there.

# lane memories
# the top's constraints derate only the top's typical-only memory, so the lanes' memories get the lane's 10% here
set lane_typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $lane_typical_only
set_timing_derate -late -cell_delay 1.10 $lane_typical_only

# link FIFO crossings
# clk_if and clk_core meet only in each lane's link FIFO, whose Gray pointers pass two-flop synchronizers. The top
# has no clk_if register and so no exception for them, and the lane's own bound applies, which limits the skew and
# drops hold.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_if] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_if] -to [get_clocks clk_core]
# the read pointer crosses back the same way, as does the lock-up latch into lane chain 3
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_if]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_if]
