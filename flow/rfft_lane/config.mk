export PLATFORM = asap7
export DESIGN_NAME = rfft_lane
export DESIGN_NICKNAME = rfft_lane

export LANE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
export FLOW_LIB := $(PROJECT_ROOT)/flow/lib

include $(LANE_FLOW)/synth.mk

# corners for timing and repair; the macros have one typical view, read at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
LANE_WIDTH ?= 67.824
LANE_HEIGHT ?= 194.13
LANE_MARGIN_X = 0.432
LANE_MARGIN_Y = 0.540
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(LANE_MARGIN_X) $(LANE_MARGIN_Y) \
                   $(shell awk "BEGIN { print $(LANE_WIDTH) - $(LANE_MARGIN_X) }") \
                   $(shell awk "BEGIN { print $(LANE_HEIGHT) - $(LANE_MARGIN_Y) }")

# macros and pins are placed by floorplan.tcl, so the flow's own pin placer does not run
export FOOTPRINT_TCL = $(LANE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree: the constraints are read again once the tree exists, so port budgets count from it
export PRE_CTS_TCL = $(LANE_FLOW)/clock_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# the kit has no diode cell, and global routing's repair leaves no violation; the check after detailed
# routing still runs, and its repair loop took minutes a round on the 7,000-pin scan enable
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing: the fakeram views have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
