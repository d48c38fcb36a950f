FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export FLOW_HOME
export TMPDIR ?= /tmp

# the platform's list is replaced on the command line, because the platform sets it unconditionally
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs,CONFIG,BUILD_DIR) runs the stock flow for one level in its own build folder
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(abspath $(2)) RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
	REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects \
	DONT_USE_CELLS='$(DONT_USE)'

# a stage depends on stamps of its inputs, which change only when an input's content changes
STAMPS = build/stamps
stamps = $(foreach file,$(1),$(STAMPS)/$(file).sha1)
$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* | cmp -s - $@ || sha1sum $* > $@
.PHONY: FORCE
FORCE:

# $(call openroad,SCRIPT) runs a script of the project's own in a fresh session
openroad = openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(1)

.PHONY: help
help:
	@echo "lane: lane-synth lane-floorplan lane-gp lane-place lane-cts lane-report lane-abstract lane-picture lane-early"
	@echo "top:  top-place and the other stages of flow/rfft_top/top.mk"
	@echo "checks: check-floorplan check-floorplan-fail check-flow ci-flow"

# lane
LANE_CONFIG = flow/rfft_lane/config.mk
LANE_BUILD ?= build/rfft_lane
LANE_RESULTS = $(LANE_BUILD)/results
LANE_RTL ?= rtl/rfft_lane.sv $(sort $(wildcard rtl/lane_*.sv)) $(wildcard rtl/cells/cell_*.sv) \
	rtl/mem/mem_sp_256x64.sv rtl/mem/mem_sp_128x64.sv rtl/mem/mem_tp_64x64.sv
LANE_SDC = constraints/rfft_lane_func.sdc
LANE_FLOW_SDC = flow/rfft_lane/flow.sdc
LANE_FLOW_TCL = flow/lib/floorplan.tcl flow/lib/scan.tcl flow/rfft_lane/setup.tcl
ORFS_LANE = $(call orfs,$(LANE_CONFIG),$(LANE_BUILD)) LANE_RTL='$(abspath $(LANE_RTL))'

.PHONY: lane-synth lane-floorplan lane-gp lane-place lane-cts lane-grt lane-route lane-final lane-report lane-picture lane-early lane-settings lane-clean
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-gp: $(LANE_RESULTS)/3_3_place_gp.odb
lane-place: $(LANE_RESULTS)/3_place.odb lane-report
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb

$(LANE_RESULTS)/1_2_yosys.v: $(call stamps,$(LANE_RTL) flow/rfft_lane/synth.mk)
	$(ORFS_LANE) do-yosys-canonicalize do-yosys

# the constraints are refreshed without a new synthesis
$(LANE_RESULTS)/1_synth.odb: $(LANE_RESULTS)/1_2_yosys.v $(call stamps,$(LANE_SDC) $(LANE_FLOW_SDC))
	cp $(LANE_FLOW_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(ORFS_LANE) do-1_synth
	LEVEL=rfft_lane RESULTS=$(LANE_RESULTS) OUTPUT=$(LANE_BUILD)/reports/synth_cells.txt \
		$(call openroad,scripts/report_synth.tcl) > /dev/null
	cat $(LANE_BUILD)/reports/synth_cells.txt

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(call stamps,$(LANE_CONFIG) $(LANE_FLOW_TCL) \
		flow/rfft_lane/floorplan.tcl flow/rfft_lane/scan_swap.tcl flow/rfft_lane/pdn.tcl)
	$(ORFS_LANE) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(call stamps,flow/rfft_lane/scan_stitch.tcl)
	$(ORFS_LANE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb $(call stamps,flow/rfft_lane/place.tcl)
	$(ORFS_LANE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(call stamps,flow/rfft_lane/clock_pre.tcl flow/rfft_lane/clock.tcl \
		flow/lib/clock.tcl flow/rfft_lane/hold.tcl constraints/rfft_lane_shift.sdc)
	$(ORFS_LANE) do-cts
	$(ORFS_LANE) run RUN_SCRIPT=$(abspath flow/rfft_lane/hold.tcl) RUN_LOG_NAME_STEM=4_2_hold_shift

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(ORFS_LANE) do-5_1_grt

# a shift-mode hold ECO on the routed lane, with test_mode free so that the registers behind clock gates are timed;
# it routes the lane again only where it changed something
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(call stamps,flow/lib/eco_hold.tcl)
	$(ORFS_LANE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_LANE) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_hold CORNERS=fast \
		ECO_STEP=hold ECO_CONSTRAINTS=constraints/rfft_lane_shift.sdc ECO_TEST_PINS_FREE=1

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(ORFS_LANE) do-final do-gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb

STAGE ?= 3_place
STAGE_SDC = $(if $(filter 3_place 4_% 5_% 6_%,$(STAGE)),$(STAGE),2_floorplan).sdc
lane-report:
	$(ORFS_LANE) run RUN_SCRIPT=$(abspath flow/lib/report.tcl) RUN_LOG_NAME_STEM=$(STAGE)_summary \
		REPORT_STAGE=$(STAGE) REPORT_SDC=$(STAGE_SDC) > /dev/null
	cat $(LANE_BUILD)/reports/$(STAGE)_summary.txt

lane-settings:
	@$(ORFS_LANE) print-PLATFORM print-DESIGN_NAME print-MAX_ROUTING_LAYER print-MIN_ROUTING_LAYER \
		print-DIE_AREA print-CORE_AREA print-CORNERS print-ASAP7_USE_VT \
		print-DONT_USE_CELLS print-PLACE_DENSITY 2>/dev/null | sed -n 's/^\([A-Z0-9_]*\): /\1=/p'

# abstract views of the placed lane for the top, one session a corner so each view keeps its own
# corner's clock-to-output; the views have no rule of their own, so a top build never rebuilds the lane
LANE_ABSTRACT_SOURCE ?= 3_place
LANE_VIEWS = $(LANE_RESULTS)/rfft_lane.lef $(foreach corner,slow fast typical,$(LANE_RESULTS)/rfft_lane_$(corner).lib)
.PHONY: lane-abstract lane-views
lane-abstract:
	test -f $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb
	$(foreach corner,slow fast typical,$(ORFS_LANE) do-generate_abstract ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) CORNERS=$(corner) &&) true

# the routed lane's views for the top, from its parasitics and the sign-off constraints without clock drivers
# (a marker file stands for the views, so that the placed lane's views of lane-abstract never call for a route)
LANE_VIEWS_DONE = $(LANE_RESULTS)/6_final_views.done
lane-views: $(LANE_VIEWS_DONE)
$(LANE_VIEWS_DONE): $(LANE_RESULTS)/6_final.odb $(call stamps,flow/rfft_lane/abstract.tcl $(LANE_SDC))
	$(foreach corner,fast typical slow,$(ORFS_LANE) run RUN_SCRIPT=$(abspath flow/rfft_lane/abstract.tcl) \
		RUN_LOG_NAME_STEM=6_view_$(corner) ABSTRACT_SOURCE=6_final CORNERS=$(corner) > /dev/null &&) true
	touch $@

# drawn at 50 nm a pixel, where the cells show
lane-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(LANE_RESULTS)/3_place.odb) PICTURE_RESOLUTION=0.05 \
		PICTURE=$(abspath $(LANE_BUILD)/rfft_lane_place.png) \
		openroad -gui -no_splash -exit flow/lib/picture.tcl > $(LANE_BUILD)/logs/picture.log 2>&1
	@echo "picture: $(LANE_BUILD)/rfft_lane_place.png"

lane-early:
	signoff run signoff/rfft_lane.toml --early $(LANE_RESULTS)/3_place.odb

lane-clean:
	rm -rf $(LANE_BUILD)

# checks
.PHONY: check-floorplan check-floorplan-fail check-flow ci-flow
check-floorplan:
	$(MAKE) --no-print-directory lane-settings > $(LANE_BUILD)/settings.txt
	scripts/check_floorplan --level rfft_lane --odb $(LANE_RESULTS)/3_place.odb \
		--settings $(LANE_BUILD)/settings.txt --chains $(LANE_BUILD)/reports/scan_chains.txt

# the same check on a settings file that routes the lane on M7, which must fail for that reason
check-floorplan-fail:
	scripts/check_floorplan --level rfft_lane --odb $(LANE_RESULTS)/3_place.odb \
		--settings tests/cases/floorplan_bad_layer/settings.txt > $(LANE_BUILD)/reports/check_floorplan_bad.txt; \
		status=$$?; cat $(LANE_BUILD)/reports/check_floorplan_bad.txt; test $$status -ne 0
	grep -q '^FAIL routing_layers: the flow routes to M7' $(LANE_BUILD)/reports/check_floorplan_bad.txt
	@echo "check_floorplan rejects the M7 settings, as it must"

# the stock runner hides the script's exit status behind tee, so its last line decides
CHECK_STAGE ?= 3_3_place_gp
check-flow:
	$(ORFS_LANE) run RUN_SCRIPT=$(abspath scripts/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow \
		CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(abspath $(LANE_SDC)) | grep -E '^(PASS|FAIL|CHECK_FLOW)'
	grep -q '^CHECK_FLOW failures 0' $(LANE_BUILD)/logs/check_flow.log

# what CI runs of the lane flow, in order
ci-flow:
	$(MAKE) --no-print-directory lane-gp
	$(MAKE) --no-print-directory check-flow CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory lane-place
	$(MAKE) --no-print-directory check-flow CHECK_STAGE=3_place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fail

# the project's own checks on a bad input each, which must fail
.PHONY: check-clock-fail check-clock-enable-fail check-clock-copy-fail check-clock-second-fail check-reset-fail check-reset-listed-miss check-power-up-fail check-scan-fail check-flat-fail check-wells-fail
check-clock-fail:
	scripts/clock_check --level rfft_lane --netlist tests/cases/clock_check_bad/rfft_lane.v \
		--spef tests/cases/clock_check_bad/rfft_lane.spef --corners slow --modes func \
		--result build/clock_check_bad/clock_check.txt > build/clock_check_bad.log 2>&1; \
		status=$$?; tail -n 5 build/clock_check_bad.log; test $$status -ne 0
	grep -q '^FAIL slow func lane skew clk_core' build/clock_check_bad.log
	@echo "clock_check rejects the slow clock wire, as it must"

# the routed top with five buffers added in front of the window gate's enable
CLOCK_ENABLE_FAIL = build/clock_check_bad_enable
check-clock-enable-fail:
	scripts/clock_check --level rfft_top --spef build/rfft_top/results/6_final.spef --corners slow --modes func \
		--after tests/cases/clock_check_bad_enable/deep_enable.tcl \
		--result $(CLOCK_ENABLE_FAIL)/clock_check.txt > $(CLOCK_ENABLE_FAIL).log 2>&1; \
		status=$$?; grep '^FAIL .*gate enable' $(CLOCK_ENABLE_FAIL).log; test $$status -ne 0
	grep -q '^FAIL slow func gate enable u_win_gate: decode 6 gates deep' $(CLOCK_ENABLE_FAIL).log
	@echo "clock_check rejects the window gate's six-gate enable, as it must"

# the routed top with two copies of regional gates rewired, one to another register and one to a port
CLOCK_COPY_FAIL = build/clock_check_bad_copy
check-clock-copy-fail:
	scripts/clock_check --level rfft_top --spef build/rfft_top/results/6_final.spef --corners slow --modes func \
		--after tests/cases/clock_check_bad_copy/rewired_copies.tcl \
		--result $(CLOCK_COPY_FAIL)/clock_check.txt > $(CLOCK_COPY_FAIL).log 2>&1; \
		status=$$?; grep '^FAIL .*gate enable' $(CLOCK_COPY_FAIL).log; test $$status -ne 0
	grep -q '^FAIL slow func gate enable regional_gate_8: .* to register u_window/win_acc_ack' $(CLOCK_COPY_FAIL).log
	grep -q '^FAIL slow func gate enable regional_gate_10: .* to port axil_wvalid' $(CLOCK_COPY_FAIL).log
	@echo "clock_check rejects the copies whose enables reach another register and a port, as it must"

# the routed top with the enable of a gate below a regional gate rewired to a port
CLOCK_SECOND_FAIL = build/clock_check_bad_second
check-clock-second-fail:
	scripts/clock_check --level rfft_top --spef build/rfft_top/results/6_final.spef --corners slow --modes func \
		--after tests/cases/clock_check_bad_second/rewired_second.tcl \
		--result $(CLOCK_SECOND_FAIL)/clock_check.txt > $(CLOCK_SECOND_FAIL).log 2>&1; \
		status=$$?; grep '^FAIL .*gate enable' $(CLOCK_SECOND_FAIL).log; test $$status -ne 0
	grep -qF 'FAIL slow func second gate enable u_drain/g_stall[0].u_stage_gate/u_icg: enable comes from port axil_wvalid' \
		$(CLOCK_SECOND_FAIL).log
	@echo "clock_check rejects the second gate whose enable comes from a port, as it must"

check-reset-fail:
	scripts/reset_four_state rfft_top $$(cat tests/cases/reset_four_state_bad/plusargs.txt) > build/reset_bad.log 2>&1; \
		status=$$?; tail -n 3 build/reset_bad.log; test $$status -ne 0
	grep -q '^RESET_FOUR_STATE failures [1-9]' build/reset_bad.log
	@echo "reset_four_state rejects the short rst_cfg_n, as it must"

# the four-state check's listed miss, pinned line for line (tests/cases/reset_four_state_miss)
check-reset-listed-miss:
	scripts/reset_four_state rfft_top > build/reset_top.log 2>&1; status=$$?; test $$status -ne 0
	grep '^order\|^  FAIL\|^  last unknown\|^  RESET_FOUR_STATE\|^RESET_FOUR_STATE' build/reset_top.log | \
		diff tests/cases/reset_four_state_miss/expected.txt -
	@echo "reset_four_state fails on its listed miss only"

check-power-up-fail:
	scripts/power_up $$(cat tests/cases/power_up_bad/plusargs.txt) > build/power_up_bad.log 2>&1; \
		status=$$?; tail -n 3 build/power_up_bad.log; test $$status -ne 0
	grep -q '^POWER_UP failures [1-9]' build/power_up_bad.log
	@echo "power_up rejects the short resets, as it must"

check-scan-fail:
	python3 tests/cases/scan_shift_bad/bypass_flop.py $(LANE_RESULTS)/6_final.v build/scan/rfft_lane_bad.v \
		$(LANE_BUILD)/reports/scan_chains.txt 0
	scripts/scan_shift rfft_lane build/scan/rfft_lane_bad.v --work build/scan/rfft_lane_bad > build/scan_bad.log 2>&1; \
		status=$$?; tail -n 6 build/scan_bad.log; test $$status -ne 0
	grep -q '^SCAN_SHIFT failures [1-9]' build/scan_bad.log
	@echo "scan_shift rejects the shortened chain, as it must"

check-flat-fail:
	scripts/flat_timing --mode func --corner slow --sdc tests/cases/flat_timing_bad/clk_core_100ps.sdc \
		> build/flat_bad.log 2>&1; status=$$?; tail -n 5 build/flat_bad.log; test $$status -ne 0
	grep -q 'FAIL func slow setup' build/flat_bad.log
	@echo "flat_timing rejects the 100 ps clock, as it must"

check-wells-fail:
	scripts/lane_wells --tap $$(cat tests/cases/lane_wells_bad/tap.txt) > build/lane_wells_bad.log 2>&1; \
		status=$$?; tail -n 3 build/lane_wells_bad.log; test $$status -ne 0
	grep -q '^LANE_WELLS [0-9]* n-wells in the lanes, failures [1-9]' build/lane_wells_bad.log
	@echo "lane_wells rejects the decap taken for a tap, as it must"

# top
-include flow/rfft_top/top.mk
include flow/signoff.mk
include flow/views.mk

top-%:
	@echo "flow/rfft_top/top.mk defines no target top-$*" >&2
	@false
