# global placement is by wire length (config.mk), so setup is repaired here, on legal cells, and the repaired
# cells are legalized again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 970 "placement violations after repair [check_placement -verbose]"
estimate_parasitics -placement
