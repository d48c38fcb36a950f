VIEWS_BUILD ?= build/views
VIEWS_LANE_RESULTS ?= build/rfft_lane/results
VIEWS_TOP_RESULTS ?= build/rfft_top/results
VIEWS_FLAT ?= build/flat
VIEW_LANE = $(VIEWS_BUILD)/rfft_lane
VIEW_TOP = $(VIEWS_BUILD)/rfft_top
VIEW_WORK = $(VIEWS_BUILD)/work
VIEW_CHECK = $(VIEWS_BUILD)/check
VIEW_CORNERS = slow typical fast

# cell libraries of a corner: the platform's WC, TC and BC lists for LVT, RVT and SLVT, which both levels use
VIEW_KIT_CORNER.slow = WC
VIEW_KIT_CORNER.typical = TC
VIEW_KIT_CORNER.fast = BC
view_cells = $$($(call orfs,$(LANE_CONFIG),$(VIEW_WORK)/orfs) print-$(VIEW_KIT_CORNER.$(1))_NLDM_LIB_FILES \
	2>/dev/null | sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p')
VIEW_KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_LANE_MEMORIES = $(addprefix $(VIEW_KIT_LIBERTY)/,fakeram_256x64.lib fakeram7_128x64.lib fakeregfile_64x64.lib)
VIEW_TOP_MEMORIES = $(VIEW_KIT_LIBERTY)/fakeram_256x128.lib

# $(call view_run,NAME,COMMAND) runs a tool into its own log and shows the log's end when it fails
view_run = mkdir -p $(VIEW_WORK)/logs; ( $(2) ) > $(VIEW_WORK)/logs/$(1).log 2>&1 \
	|| { tail -n 20 $(VIEW_WORK)/logs/$(1).log; echo "views: $(1) failed, log $(VIEW_WORK)/logs/$(1).log"; false; }

# $(call view_copy,VIEW,SOURCE) copies a file from a build when its content changes
define view_copy
$(1): $(call stamps,$(2))
	@mkdir -p $$(dir $$@)
	cp $(2) $$@
endef

VIEW_FILES_LANE = $(addprefix $(VIEW_LANE)/rfft_lane,.odb .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	_func.sdc _shift.sdc)
VIEW_FILES_TOP = $(addprefix $(VIEW_TOP)/rfft_top,.odb .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	_func.sdc _shift.sdc)

.PHONY: views views-check
views: $(VIEW_FILES_LANE) $(VIEW_FILES_TOP)
	@ls -l $^

# databases, layouts and constraints as built
$(eval $(call view_copy,$(VIEW_LANE)/rfft_lane.odb,$(VIEWS_LANE_RESULTS)/6_final.odb))
$(eval $(call view_copy,$(VIEW_LANE)/rfft_lane.gds,$(VIEWS_LANE_RESULTS)/6_final.gds))
$(eval $(call view_copy,$(VIEW_TOP)/rfft_top.odb,$(VIEWS_TOP_RESULTS)/6_final.odb))
$(eval $(call view_copy,$(VIEW_TOP)/rfft_top.gds,$(VIEWS_TOP_RESULTS)/6_final.gds))

# constraints of both modes, resolved on the routed layout at SS
$(VIEW_LANE)/rfft_lane_%.sdc: $(VIEW_LANE)/rfft_lane.odb $(VIEW_LANE)/rfft_lane_slow.spef \
		$(call stamps,flow/views/constraints.tcl constraints/rfft_lane_func.sdc constraints/rfft_lane_shift.sdc)
	@$(call view_run,rfft_lane_constraints_$*,cells="$(call view_cells,slow)" && test -n "$$cells" && \
		VIEW_ODB=$< VIEW_SPEF=$(VIEW_LANE)/rfft_lane_slow.spef VIEW_LIBERTY="$$cells $(VIEW_LANE_MEMORIES)" \
		VIEW_CONSTRAINTS=constraints/rfft_lane_$*.sdc VIEW_SDC=$@.part $(call openroad,flow/views/constraints.tcl))
	mv $@.part $@
$(VIEW_TOP)/rfft_top_%.sdc: $(VIEW_TOP)/rfft_top.odb $(VIEW_TOP)/rfft_top_slow.spef $(VIEW_LANE)/rfft_lane_slow.lib \
		$(call stamps,flow/views/constraints.tcl constraints/rfft_top_func.sdc constraints/rfft_top_shift.sdc)
	@$(call view_run,rfft_top_constraints_$*,cells="$(call view_cells,slow)" && test -n "$$cells" && \
		VIEW_ODB=$< VIEW_SPEF=$(VIEW_TOP)/rfft_top_slow.spef \
		VIEW_LIBERTY="$$cells $(VIEW_TOP_MEMORIES) $(VIEW_LANE)/rfft_lane_slow.lib" \
		VIEW_CONSTRAINTS=constraints/rfft_top_$*.sdc VIEW_SDC=$@.part $(call openroad,flow/views/constraints.tcl))
	mv $@.part $@

# the lane's abstract and timing views, as the top reads them
$(eval $(call view_copy,$(VIEW_LANE)/rfft_lane.lef,$(VIEWS_LANE_RESULTS)/rfft_lane.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(VIEW_LANE)/rfft_lane_$(corner).lib,$(VIEWS_LANE_RESULTS)/rfft_lane_$(corner).lib)))

# netlists with scan, without the physical-only cells
$(VIEWS_BUILD)/%.v: $(VIEWS_BUILD)/%.odb $(call stamps,flow/views/netlist.tcl)
	@$(call view_run,$(notdir $*)_netlist,VIEW_ODB=$< VIEW_NETLIST=$@.part $(call openroad,flow/views/netlist.tcl))
	mv $@.part $@

# parasitics
# the layout is flat, so a slash belongs to the name: the divider becomes a bar, as the netlist's escaped names need.
# The kit's rules hold one RC model, so the file of each corner is a copy of the one extraction.
$(VIEW_WORK)/%.spef: $(VIEWS_BUILD)/%.odb $(call stamps,flow/views/extract.tcl)
	@$(call view_run,$(notdir $*)_extract,VIEW_ODB=$< VIEW_SPEF=$(VIEW_WORK)/$(notdir $*)_rcx.spef \
		RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(call openroad,flow/views/extract.tcl))
	mkdir -p $(dir $@)
	sed '1,/^\*DIVIDER/ s|^\*DIVIDER /$$|*DIVIDER \||' $(VIEW_WORK)/$(notdir $*)_rcx.spef > $@.part
	grep -q '^\*DIVIDER |$$' $@.part
	mv $@.part $@
define view_corner_spef
$(VIEWS_BUILD)/$(1)/$(1)_$(2).spef: $(VIEW_WORK)/$(1)/$(1).spef
	cp $$< $$@
endef
$(foreach level,rfft_lane rfft_top,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_spef,$(level),$(corner)))))

# the top's abstract for the chip
$(VIEW_TOP)/rfft_top.lef: $(VIEW_TOP)/rfft_top.odb $(call stamps,flow/views/abstract.tcl)
	@$(call view_run,rfft_top_abstract,VIEW_ODB=$< VIEW_LEF=$@.part $(call openroad,flow/views/abstract.tcl))
	mv $@.part $@

# the top's timing model, one session a corner, on the lanes' views of that corner
$(VIEW_TOP)/rfft_top_%.lib: $(VIEW_TOP)/rfft_top.odb $(VIEW_TOP)/rfft_top_%.spef $(VIEW_LANE)/rfft_lane_%.lib \
		$(call stamps,flow/views/liberty.tcl flow/views/register_arcs.tcl constraints/rfft_top_func.sdc)
	@$(call view_run,rfft_top_liberty_$*,cells="$(call view_cells,$*)" && test -n "$$cells" && \
		VIEW_ODB=$< VIEW_SPEF=$(VIEW_TOP)/rfft_top_$*.spef VIEW_WORK=$(VIEW_WORK) VIEW_LIB=$@.part \
		VIEW_LIBERTY="$$cells $(VIEW_TOP_MEMORIES) $(VIEW_LANE)/rfft_lane_$*.lib" \
		VIEW_CONSTRAINTS=constraints/rfft_top_func.sdc $(call openroad,flow/views/liberty.tcl))
	mv $@.part $@

# read-back
# $(call view_check,NAME,COMMAND) reads views back into a log of its own and passes only on a PASS line with no
# FAIL line and a clean exit, so a tool that stops early fails
VIEW_STATUS = $(VIEW_CHECK)/status.txt
view_check = log=$(VIEW_CHECK)/$(1).log; ( $(2) ) > $$log 2>&1; status=$$?; grep -E '^(  |PASS|FAIL)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then echo "$(1) pass" >> $(VIEW_STATUS); \
	else echo "FAIL $(1): exit $$status, log $$log"; echo "$(1) FAIL" >> $(VIEW_STATUS); fi
view_sta = sta -no_splash -threads $(NUM_CORES) -exit $(1)

views-check: $(VIEW_FILES_LANE) $(VIEW_FILES_TOP)
	@rm -rf $(VIEW_CHECK)
	@mkdir -p $(VIEW_CHECK)
	@touch $(VIEW_STATUS)

	@for level in rfft_lane rfft_top; do for corner in $(VIEW_CORNERS); do \
		$(call view_check,liberty_$${level}_$$corner,CHECK_LIBERTY=$(VIEWS_BUILD)/$$level/$${level}_$$corner.lib \
			$(call view_sta,flow/views/check_liberty.tcl)); \
	done; done

	@for level in rfft_lane rfft_top; do \
		$(call view_check,pins_$$level,CHECK_ODB=$(VIEWS_BUILD)/$$level/$$level.odb \
			CHECK_LEF=$(VIEWS_BUILD)/$$level/$$level.lef CHECK_MASTERS=$(VIEW_CHECK)/$${level}_masters.txt \
			$(call openroad,flow/views/check_pins.tcl)); \
	done

	@$(call view_check,gds_rfft_lane,$(PYTHON_EXE) flow/views/check_gds.py --gds $(VIEW_LANE)/rfft_lane.gds \
		--design rfft_lane --masters $(VIEW_CHECK)/rfft_lane_masters.txt --allow-empty 'fake*')
	@$(call view_check,gds_rfft_top,$(PYTHON_EXE) flow/views/check_gds.py --gds $(VIEW_TOP)/rfft_top.gds \
		--design rfft_top --masters $(VIEW_CHECK)/rfft_top_masters.txt --allow-empty 'fake*' \
		--block rfft_lane=$(VIEW_LANE)/rfft_lane.gds)

	@$(call view_check,netlist_rfft_lane,cells="$(call view_cells,slow)" && test -n "$$cells" && \
		CHECK_DESIGN=rfft_lane CHECK_NETLIST=$(VIEW_LANE)/rfft_lane.v CHECK_MASTERS=$(VIEW_CHECK)/rfft_lane_masters.txt \
		CHECK_LIBERTY="$$cells $(VIEW_LANE_MEMORIES)" $(call view_sta,flow/views/check_netlist.tcl))
	@$(call view_check,netlist_rfft_top,cells="$(call view_cells,slow)" && test -n "$$cells" && \
		CHECK_DESIGN=rfft_top CHECK_NETLIST=$(VIEW_TOP)/rfft_top.v CHECK_MASTERS=$(VIEW_CHECK)/rfft_top_masters.txt \
		CHECK_LIBERTY="$$cells $(VIEW_TOP_MEMORIES) $(VIEW_LANE)/rfft_lane_slow.lib" \
		$(call view_sta,flow/views/check_netlist.tcl))

	@$(foreach corner,$(VIEW_CORNERS),$(call view_check,timing_$(corner),cells="$(call view_cells,$(corner))" && \
		test -n "$$cells" && CHECK_CORNER=$(corner) CHECK_NETLIST=$(VIEW_TOP)/rfft_top.v CHECK_SPEF=$(VIEW_TOP)/rfft_top_$(corner).spef \
		CHECK_LIBERTY="$$cells $(VIEW_TOP_MEMORIES) $(VIEW_LANE)/rfft_lane_$(corner).lib" \
		CHECK_SDC=$(VIEW_TOP)/rfft_top_func.sdc CHECK_REPORTS=$(VIEW_CHECK) $(call view_sta,flow/views/check_timing.tcl));)
	@$(foreach corner,$(VIEW_CORNERS),$(call view_check,register_$(corner),cells="$(call view_cells,$(corner))" && \
		test -n "$$cells" && CHECK_CORNER=$(corner) CHECK_LIBERTY="$$cells" CHECK_MODEL=$(VIEW_TOP)/rfft_top_$(corner).lib \
		CHECK_REPORTS=$(VIEW_CHECK) $(call view_sta,flow/views/check_register.tcl));)
	@echo "flat timing of the same top ($(VIEWS_FLAT)):"
	@grep -hE '^(PASS|FAIL) func (slow|fast) (setup|hold):' $(VIEWS_FLAT)/func_slow.txt $(VIEWS_FLAT)/func_fast.txt \
		|| echo "  no flat report in $(VIEWS_FLAT)"

	@awk '{ if ($$2 != "pass") failed++ } END { printf "views-check: %d of %d checks failed\n", failed, NR; \
		exit (failed > 0) }' $(VIEW_STATUS)
