source $::env(LANE_FLOW)/setup.tcl

# scan flops in place of plain ones; the reset synchronizers have an asynchronous reset and stay plain
scan_swap_flops $::lane_scan_enable
