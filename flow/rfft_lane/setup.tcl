source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

# macro column, north to south in stage order
set ::lane_macros {
  {fakeram_256x64    *}
  {fakeram7_128x64   *}
  {fakeregfile_64x64 *u_delay3*}
  {fakeregfile_64x64 *u_delay4*}
}

# pin edges
set ::lane_pin_layer M5
set ::lane_north_centre {clk_if}
set ::lane_south_centre {clk_core}
set ::lane_south_west {scan_in* scan_en test_mode rst_if_n rst_core_n ctl_*}
set ::lane_south_east {sts_* res_* scan_out*}

# scan chains: index, clock root
set ::lane_scan_enable scan_en
set ::lane_scan_chains {
  0 clk_core
  1 clk_core
  2 clk_core
  3 clk_if
}
