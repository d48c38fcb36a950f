# top constraints
source constraints/rfft_top_shift.sdc

# port budgets
# sdc.tcl's mean clock arrival counts every register of the flat netlist, the lanes' included, where the top's
# own sign-off counts only the top's registers

# lane memories
# the top's constraints derate only the top's typical-only memory, so the lanes' memories get the lane's 10% here
set lane_typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $lane_typical_only
set_timing_derate -late -cell_delay 1.10 $lane_typical_only
