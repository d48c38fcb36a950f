# the flow's constraints: the functional ones with test_mode and scan_en left free
set ::test_pins_free 1
source $::env(PROJECT_ROOT)/constraints/rfft_lane_func.sdc
