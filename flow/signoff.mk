SIGNOFF_STEPS = build/signoff/steps
SIGNOFF_STATUS = $(SIGNOFF_STEPS)/status.txt

# $(call signoff_step,NAME,COMMAND[,TEST]) runs one step into its own log and records pass or FAIL, where
# TEST, if given, must also hold afterwards; a failed step never stops the recipe, so every step runs
signoff_step = log=$(SIGNOFF_STEPS)/$(1).log; echo "signoff: $(1)"; \
	( $(2) ) 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && $(or $(3),true); then result=pass; else result=FAIL; fi; \
	echo "$(1) $$result $$status $$log" >> $(SIGNOFF_STATUS)

# a level is built only while every build before it passed, because each reads the one before
signoff_build = if grep -q '^build-[^ ]* FAIL' $(SIGNOFF_STATUS); then \
	echo "signoff: build-$(1) not run"; echo "build-$(1) FAIL - not-run" >> $(SIGNOFF_STATUS); \
	else $(call signoff_step,build-$(1),$(MAKE) --no-print-directory $(1) NUM_CORES=$(2)); fi

# the command's exit status passes an open verdict, so its last line decides
signoff_run = $(call signoff_step,signoff-$(1),signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) \
	--out build/signoff/$(1),tail -n 1 $$log | grep -q '^SIGNOFF PASS ')

# thread counts are pinned, since a run repeats exactly only at the same count; the lane's signed-off layout
# was built at six, and the top at 14 (release 1.2 on), the cores of this machine less one
SIGNOFF_LANE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 14
SIGNOFF_CHECK_CORES ?= 4
SIGNOFF_FLAGS ?=

# the lane's checks run beside the top's build, and the top's own scripts beside its sign-off run; the lane's
# clock check writes its own report, since the lane figures that the top's tree stage depends on are the flow's
.PHONY: signoff check-layout-fail
signoff: SHELL := /bin/bash
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@touch $(SIGNOFF_STATUS)

	@$(call signoff_build,lane-final,$(SIGNOFF_LANE_CORES))
	@$(call signoff_build,lane-views,$(SIGNOFF_LANE_CORES))

	@( $(call signoff_run,rfft_lane,$(SIGNOFF_CHECK_CORES)); \
	$(call signoff_step,check_layout-rfft_lane,scripts/check_layout rfft_lane); \
	$(call signoff_step,clock_check-rfft_lane,scripts/clock_check --level rfft_lane \
		--spef build/rfft_lane/results/6_final.spef --result build/signoff/clock_check-rfft_lane.txt); \
	$(call signoff_step,scan_shift-rfft_lane,scripts/scan_shift rfft_lane); \
	$(call signoff_step,reset_four_state-rfft_lane,scripts/reset_four_state rfft_lane) ) & \
	lane_checks=$$!; \
	$(call signoff_build,top-final,$(SIGNOFF_TOP_CORES)); \
	( $(call signoff_run,rfft_top,$(SIGNOFF_TOP_CORES)) ) & \
	top_signoff=$$!; \
	$(call signoff_step,check_layout-rfft_top,scripts/check_layout rfft_top); \
	$(call signoff_step,clock_check-rfft_top,scripts/clock_check --level rfft_top \
		--spef build/rfft_top/results/6_final.spef); \
	$(call signoff_step,flat_timing,scripts/flat_timing); \
	$(call signoff_step,lane_wells,scripts/lane_wells); \
	$(call signoff_step,scan_shift-rfft_top,scripts/scan_shift rfft_top); \
	$(call signoff_step,reset_four_state-rfft_top,scripts/reset_four_state rfft_top); \
	$(call signoff_step,power_up-rfft_top,scripts/power_up); \
	wait $$top_signoff $$lane_checks

	@echo
	@awk 'BEGIN { printf "%-28s %-6s %-6s %s\n", "step", "result", "exit", "log" } \
		{ printf "%-28s %-6s %-6s %s\n", $$1, $$2, $$3, $$4; if ($$2 != "pass") failed++ } \
		END { printf "make signoff: %d of %d steps failed\n", failed, NR; exit (failed > 0) }' $(SIGNOFF_STATUS)

# the layout check on a lane moved 5 um east, which must fail on the channel width
CHECK_LAYOUT_FAIL_REPORT = build/signoff/check_layout_bad.txt
check-layout-fail:
	@mkdir -p $(dir $(CHECK_LAYOUT_FAIL_REPORT))
	scripts/check_layout rfft_top --after tests/cases/check_layout_bad/move_lane.tcl > $(CHECK_LAYOUT_FAIL_REPORT); \
		status=$$?; cat $(CHECK_LAYOUT_FAIL_REPORT); test $$status -ne 0
	grep -q '^FAIL channels: widest 16.664 um' $(CHECK_LAYOUT_FAIL_REPORT)
	@echo "check_layout rejects the moved lane, as it must"
