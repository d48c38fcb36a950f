# sources
LANE_RTL ?= $(PROJECT_ROOT)/rtl/rfft_lane.sv \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv)) \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/cells/cell_*.sv)) \
            $(PROJECT_ROOT)/rtl/mem/mem_sp_256x64.sv \
            $(PROJECT_ROOT)/rtl/mem/mem_sp_128x64.sv \
            $(PROJECT_ROOT)/rtl/mem/mem_tp_64x64.sv
export VERILOG_FILES = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
# the flow's constraints leave the scan enable free, so that placement buffers its 7,000 loads; the views
# and sign-off read the functional constraints themselves
export LANE_SDC = $(PROJECT_ROOT)/constraints/rfft_lane_func.sdc
export LANE_FLOW_SDC = $(PROJECT_ROOT)/flow/rfft_lane/flow.sdc
export SDC_FILE = $(LANE_FLOW_SDC)

# macros
LANE_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
# the area script maps for delay here and gave the faster lane at less area than the speed script
export ABC_AREA ?= 1
export SYNTH_HIERARCHICAL ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# the twiddle table (256 x 32 bits) is a constant array that maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192
