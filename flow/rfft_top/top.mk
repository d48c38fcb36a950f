TOP_CONFIG = flow/rfft_top/config.mk
TOP_BUILD ?= build/rfft_top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_RTL ?= rtl/rfft_top.sv $(sort $(wildcard rtl/top_*.sv)) $(wildcard rtl/cells/cell_*.sv) rtl/mem/mem_sp_256x128.sv
TOP_SDC = flow/rfft_top/flow.sdc
TOP_CONSTRAINTS = constraints/rfft_top_func.sdc constraints/rfft_top_shift.sdc
TOP_FLOW_TCL = $(wildcard flow/lib/*.tcl) $(wildcard flow/rfft_top/*.tcl)
TOP_LANE_VIEWS = build/rfft_lane/results/rfft_lane.lef $(TOP_BUILD)/lane_views/rfft_lane_slow.lib \
	$(TOP_BUILD)/lane_views/rfft_lane_fast.lib
ORFS_TOP = $(call orfs,$(TOP_CONFIG),$(TOP_BUILD)) TOP_RTL='$(abspath $(TOP_RTL))'

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report top-timing top-picture top-early top-settings top-clean top-check-floorplan top-gate-positions
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb top-report top-timing top-picture
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb

# the placed lane's views with ideal clocks inside, as the top's own clocks are ideal here
$(TOP_BUILD)/lane_views/rfft_lane_%.lib: build/rfft_lane/results/rfft_lane_%.lib flow/rfft_top/ideal_lane_view.py
	mkdir -p $(dir $@)
	python3 flow/rfft_top/ideal_lane_view.py $< $@

# the lanes are black boxes from their Liberty view, so synthesis reads no lane rtl; it needs the views to
# exist, but not their timing
$(TOP_RESULTS)/1_2_yosys.v: $(call stamps,$(TOP_RTL) $(TOP_CONFIG)) | $(TOP_LANE_VIEWS)
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(call stamps,$(TOP_SDC) $(TOP_CONSTRAINTS)) | $(TOP_LANE_VIEWS)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth
	LEVEL=rfft_top RESULTS=$(TOP_RESULTS) OUTPUT=$(TOP_BUILD)/reports/synth_cells.txt \
		$(call openroad,scripts/report_synth.tcl) > /dev/null
	cat $(TOP_BUILD)/reports/synth_cells.txt

TOP_FLOORPLAN_TCL = $(wildcard flow/lib/floorplan.tcl flow/lib/scan.tcl) $(addprefix flow/rfft_top/,setup.tcl \
	floorplan.tcl scan_swap.tcl pdn.tcl)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamps,$(TOP_FLOORPLAN_TCL))
	$(ORFS_TOP) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamps,flow/rfft_top/scan_stitch.tcl flow/rfft_top/place.tcl)
	$(ORFS_TOP) do-place

# from the clock tree on, the top reads the routed lane's own views, whose clock arcs carry the lane's tree
TOP_LANE_RESULTS ?= build/rfft_lane/results
TOP_LANE_CLOCK ?= $(TOP_LANE_RESULTS)/../reports/clock_check.txt
ORFS_TOP_ROUTED = $(ORFS_TOP) LANE_VIEWS=$(abspath $(TOP_LANE_RESULTS)) \
	LANE_LIB_SLOW=$(abspath $(TOP_LANE_RESULTS)/rfft_lane_slow.lib) \
	LANE_LIB_FAST=$(abspath $(TOP_LANE_RESULTS)/rfft_lane_fast.lib) \
	LANE_LIB_TYP=$(abspath $(TOP_LANE_RESULTS)/rfft_lane_typical.lib) \
	LANE_CLOCK_FIGURES=$(abspath $(TOP_LANE_CLOCK))

# the routed lane's clock arrivals behind its pins, to which the top's tree balances its registers; a lane that
# misses a clock target still gives its figures, so only missing figures stop the top
$(TOP_LANE_CLOCK): $(TOP_LANE_RESULTS)/6_final.odb
	-scripts/clock_check --level rfft_lane --odb $(TOP_LANE_RESULTS)/6_final.odb \
		--spef $(TOP_LANE_RESULTS)/6_final.spef --result $@
	grep -q '^ARRIVAL slow func clk_core clk_core' $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_LANE_RESULTS)/6_final_views.done $(TOP_LANE_CLOCK) \
		$(call stamps,flow/lib/clock.tcl $(addprefix flow/rfft_top/,clock.tcl clock_post.tcl trunk.tcl balance.tcl \
		balance_procs.tcl hold.tcl flow.sdc) $(TOP_CONSTRAINTS))
	$(ORFS_TOP_ROUTED) do-cts
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/hold.tcl) RUN_LOG_NAME_STEM=4_2_hold \
		TIMING_STEP=hold CORNERS=fast
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/hold.tcl) RUN_LOG_NAME_STEM=4_3_setup \
		TIMING_STEP=setup CORNERS=slow
	$(foreach corner,slow fast,$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/hold.tcl) \
		RUN_LOG_NAME_STEM=4_4_shift_$(corner) TIMING_STEP=shift CORNERS=$(corner) &&) true
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/hold.tcl) RUN_LOG_NAME_STEM=4_5_hold \
		TIMING_STEP=hold CORNERS=fast
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/hold.tcl) RUN_LOG_NAME_STEM=4_6_design \
		TIMING_STEP=design CORNERS=slow

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP_ROUTED) do-5_1_grt

# the hold steps run a second round on the routed top: the first round repairs ahead of the last route, reading
# wires that the steps before it left on the nets they changed (STA-1651), and release 1.0 kept 245 hold misses at
# FF after that route, where a second round on its routed top left 38. A second design step comes first, since
# the first one read the wires of the first route only, and the weak drivers of the hold and wire buffers added
# since drove 30 to 34 fF of routed wire (351 slew misses at SS). A last step swaps threshold voltages only, which
# needs no route: on release 1.1's routed top it took setup from -37.8 to +1.6 ps at SS with 7 swaps and the slew
# misses from 178 to 125 pins with 34, and left hold at FF as it was. On release 1.2 the slew was repaired only
# ahead of the second round's hold steps, and 126 pins missed it at SS after them; its last route took up to 16.5 ps
# of hold from 51 scan hops at FF, repaired with a 10 ps margin. The round's fast hold step therefore leaves the
# route to a third design step and a last hold step at FF with a 20 ps margin, which routes the block again.
# On release 1.3's placement that route still took 51 ps of hold from paths between the banks and the drain and
# left 188 pins over their slew limit on detoured wires: every route gave the clock nets new guides and moved whole
# clock branches by up to 19 ps at FF, and it detours another set of the nets that cross a bank memory. So the last
# routes keep the clock nets' guides (ECO_CLOCK_GUIDES), a hold step at TT comes before each of them (the flow
# repaired TT hold nowhere, and 1 to 3 scan hops missed it), and a last round repairs slew, load and hold on the
# wires of the previous route before one more route; on that placement this took hold at FF from -31.0 to -21.5 ps,
# TT hold from -11.7 to -1.3 ps and the slew misses from 188 to 111 pins (runs/top_eco_routes.rst). The remaining
# hold misses sat on data wires that one route had detoured and the next did not, so the last round's hold steps
# time detoured nets without their wires (ECO_HOLD_DETOUR), and shift-mode hold at FF joins that round.
# The tree is balanced once more on the first route's wires (5_4_eco_balance), because the tree stage balances on a
# global route that read release 1.4's top registers 27 ps later at SS than once routed (runs/top_block_skew.rst),
# and the last route keeps the guides of every net that its hold step did not touch (ECO_SIGNAL_GUIDES), so that the
# wires stay those that the round's design step repaired, with a 20 ps hold margin for the drift that such a route
# still gives (21.4 ps on one scan hop of a trial with a 10 ps margin); at 25 ps, above the 20 ps of the round
# before, the step reached its buffer limit with 3,688 cells on a preview and its route kept a violation longer
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamps,flow/lib/eco_hold.tcl flow/lib/spef_drop.py flow/lib/eco_swap.tcl \
		flow/rfft_top/trunk_rule.tcl flow/rfft_top/scan_tree_eco.tcl \
		flow/rfft_top/balance_procs.tcl)
	$(ORFS_TOP_ROUTED) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/trunk_rule.tcl) RUN_LOG_NAME_STEM=5_4_trunk_rule
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_balance CORNERS=slow \
		ECO_STEP=balance ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=0
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_design CORNERS=slow \
		ECO_STEP=design ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_DESIGN_MARGIN=25
	$(foreach corner,slow fast,$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) \
		RUN_LOG_NAME_STEM=5_5_eco_shift_$(corner) CORNERS=$(corner) ECO_STEP=hold ECO_REROUTE=0 \
		ECO_CONSTRAINTS=constraints/rfft_top_shift.sdc ECO_TEST_PINS_FREE=1 &&) true
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_5_eco_hold_slow CORNERS=slow \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_5_eco_drive CORNERS=slow \
		ECO_STEP=drive ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_5_eco_hold CORNERS=fast \
		ECO_STEP=hold ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/scan_tree_eco.tcl) RUN_LOG_NAME_STEM=5_6_scan_tree
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_7_eco_design CORNERS=slow \
		ECO_STEP=design ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_DESIGN_MARGIN=25
	$(foreach corner,slow fast,$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) \
		RUN_LOG_NAME_STEM=5_8_eco_shift_$(corner) CORNERS=$(corner) ECO_STEP=hold ECO_REROUTE=0 \
		ECO_CONSTRAINTS=constraints/rfft_top_shift.sdc ECO_TEST_PINS_FREE=1 &&) true
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_8_eco_hold_slow CORNERS=slow \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_8_eco_hold CORNERS=fast \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_8_eco_design CORNERS=slow \
		ECO_STEP=design ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_DESIGN_MARGIN=25
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_8_eco_hold_typ CORNERS=typ \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_8_eco_hold_last CORNERS=fast \
		ECO_STEP=hold ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 HOLD_SLACK_MARGIN=20 \
		ECO_CLOCK_GUIDES=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_10_eco_design CORNERS=slow \
		ECO_STEP=design ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_DESIGN_MARGIN=25
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_10_eco_hold_typ CORNERS=typ \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_HOLD_DETOUR=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_10_eco_shift_fast CORNERS=fast \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_shift.sdc ECO_TEST_PINS_FREE=1 ECO_HOLD_DETOUR=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_10_eco_hold CORNERS=fast \
		ECO_STEP=hold ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_CLOCK_GUIDES=1 \
		ECO_SIGNAL_GUIDES=1 ECO_HOLD_DETOUR=1 HOLD_SLACK_MARGIN=20
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) RUN_LOG_NAME_STEM=5_9_eco_swap CORNERS=slow \
		ECO_CONSTRAINTS=constraints/rfft_top_func.sdc
	$(foreach mode,func shift,$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) \
		RUN_LOG_NAME_STEM=5_9_eco_swap_hold_$(mode) CORNERS=fast ECO_STEP=hold \
		ECO_CONSTRAINTS=constraints/rfft_top_$(mode).sdc HOLD_SLACK_MARGIN=20 &&) true
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) RUN_LOG_NAME_STEM=5_9_eco_swap_apply \
		ECO_STEP=apply
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_10_route.odb

# last edits on the routed top, restarted from the database above: the slew drivers that the swap step skips and
# the clk_cfg register tree's branches (flow/rfft_top/eco_clock.list), then a route of every net in its previous
# guides (the drive step changes nothing by now), hold at TT and FF in both modes, and the swap step once more
$(TOP_RESULTS)/5_11_eco.done: $(TOP_RESULTS)/5_route.odb $(call stamps,flow/rfft_top/eco_clock.tcl \
		flow/rfft_top/eco_clock.list)
	cp $(TOP_RESULTS)/5_10_route.odb $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/rfft_top/eco_clock.tcl) RUN_LOG_NAME_STEM=5_11_eco_clock \
		CORNERS=slow ECO_CONSTRAINTS=constraints/rfft_top_func.sdc
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_11_eco_route CORNERS=slow \
		ECO_STEP=drive ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_CLOCK_GUIDES=1 \
		ECO_SIGNAL_GUIDES=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_11_eco_hold_typ CORNERS=typ \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_HOLD_DETOUR=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_11_eco_shift_fast CORNERS=fast \
		ECO_STEP=hold ECO_REROUTE=0 ECO_CONSTRAINTS=constraints/rfft_top_shift.sdc ECO_TEST_PINS_FREE=1 ECO_HOLD_DETOUR=1
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_hold.tcl) RUN_LOG_NAME_STEM=5_11_eco_hold CORNERS=fast \
		ECO_STEP=hold ECO_CONSTRAINTS=constraints/rfft_top_func.sdc ECO_TEST_PINS_FREE=1 ECO_CLOCK_GUIDES=1 \
		ECO_SIGNAL_GUIDES=1 ECO_HOLD_DETOUR=1 HOLD_SLACK_MARGIN=20
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) RUN_LOG_NAME_STEM=5_11_eco_swap CORNERS=slow \
		ECO_CONSTRAINTS=constraints/rfft_top_func.sdc
	$(foreach mode,func shift,$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) \
		RUN_LOG_NAME_STEM=5_11_eco_swap_hold_$(mode) CORNERS=fast ECO_STEP=hold \
		ECO_CONSTRAINTS=constraints/rfft_top_$(mode).sdc HOLD_SLACK_MARGIN=20 &&) true
	$(ORFS_TOP_ROUTED) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) RUN_LOG_NAME_STEM=5_11_eco_swap_apply \
		ECO_STEP=apply
	touch $@

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_11_eco.done $(TOP_LANE_RESULTS)/6_final.gds
	$(ORFS_TOP_ROUTED) do-final do-gds

# area and utilization, and slack under the flow's constraints
top-report:
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/lib/report.tcl) RUN_LOG_NAME_STEM=3_place_summary \
		REPORT_STAGE=3_place REPORT_SDC=3_place.sdc > /dev/null
	cat $(TOP_BUILD)/reports/3_place_summary.txt

# slack per clock and corner under the sign-off constraints, in both modes
top-timing:
	for mode in func shift; do \
		$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/rfft_top/timing.tcl) RUN_LOG_NAME_STEM=3_place_timing_$$mode \
			TIMING_STAGE=3_place TIMING_SDC=$(abspath constraints/rfft_top_$$mode.sdc) > /dev/null || exit 1; \
		cat $(TOP_BUILD)/reports/3_place_timing_$$mode.txt; \
	done

# drawn at 0.1 um a pixel, where the cells show, then reduced
top-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(TOP_RESULTS)/3_place.odb) \
		PICTURE=$(abspath $(TOP_BUILD)/objects/place_full.png) \
		openroad -gui -no_splash -exit flow/rfft_top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	convert $(TOP_BUILD)/objects/place_full.png -resize 1400x $(TOP_BUILD)/rfft_top_place.png
	@echo "picture: $(TOP_BUILD)/rfft_top_place.png"

# the placed database where there is one, else the synthesized netlist
top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/rfft_top.toml --early \
		$(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/1_2_yosys.v)

top-settings:
	@$(ORFS_TOP) print-PLATFORM print-DESIGN_NAME print-MAX_ROUTING_LAYER print-MIN_ROUTING_LAYER \
		print-DIE_AREA print-CORE_AREA print-CORNERS print-ASAP7_USE_VT print-DONT_USE_CELLS \
		print-PLACE_DENSITY 2>/dev/null | sed -n 's/^\([A-Z0-9_]*\): /\1=/p'

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects

# keep-out, outline, pin sides and layers of the placed top
top-check-floorplan:
	$(MAKE) --no-print-directory top-settings > $(TOP_BUILD)/settings.txt
	scripts/check_floorplan --level rfft_top --odb $(TOP_RESULTS)/3_place.odb \
		--settings $(TOP_BUILD)/settings.txt --chains $(TOP_BUILD)/reports/scan_chains.txt

# the chip's feed points on the top's M7 straps, the IR sources of the sign-off configuration
top-feeds: $(TOP_RESULTS)/2_floorplan.odb
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUTPUT=signoff/rfft_top.feeds.toml $(call openroad,scripts/feed_points.tcl)

# place, clock driver and trunk cell of every gate on the trunk, for doc/trunk.rst
top-gate-positions: $(TOP_RESULTS)/6_final.odb
	ODB=$(TOP_RESULTS)/6_final.odb OUT=$(TOP_BUILD)/reports/gate_positions.rst \
		$(call openroad,flow/rfft_top/gate_positions.tcl)
