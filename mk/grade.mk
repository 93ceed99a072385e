# Timing by class of path of both levels' routed layouts, in both modes and at both corners, at the grade's
# core period. TIMING_LAYOUT names the build that holds the layouts; make GRADE=1g25 TIMING_LAYOUT=build/metal
# times release 2.1 at 0.8 ns.
TIMING_LAYOUT  ?= $(BUILD)
TIMING_OUT     ?= $(BUILD)/grade_timing
TIMING_THREADS ?= 4
TIMING_SLACK   ?= 0

timing_libs = $(VIEW_LIBS_$(2))
timing_macros = $(RAM_LIB) $(if $(filter brubru_ll,$(1)),$(TIMING_LAYOUT)/brubru_lane/abstract/brubru_lane_$(2).lib)

.PHONY: grade-timing

define grade_timing_rule
.PHONY: grade-timing-$(1)-$(2)-$(3)
grade-timing: grade-timing-$(1)-$(2)-$(3)
grade-timing-$(1)-$(2)-$(3):
	@mkdir -p $$(TIMING_OUT)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) THREADS=$(TIMING_THREADS) SLACK_MAX=$$(TIMING_SLACK) OUT=$(TIMING_OUT)/$(1)_$(2)_$(3) \
	  LIBS='$$(call timing_libs,$(1),$(3))' MACRO_LIBS='$$(call timing_macros,$(1),$(3))' \
	  ODB=$(TIMING_LAYOUT)/$(1)/final.odb SPEF=$(TIMING_LAYOUT)/$(1)/final.spef SDC=constraints/$(1).$(2).sdc \
	  SCAN_CORE_ARRIVAL=$$(SCAN_CORE_ARRIVAL) SCAN_LANE_ARRIVAL=$$(SCAN_LANE_ARRIVAL) \
	  $$(ROUTER) scripts/grade_timing.tcl > $(TIMING_OUT)/$(1)_$(2)_$(3).log 2>&1; \
	  status=$$$$?; grep '^grade timing' $(TIMING_OUT)/$(1)_$(2)_$(3).log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call grade_timing_rule,$(level),$(mode),$(corner))))))

# The 1.0625 GHz grade's constraints come out of the same source unchanged: written at that grade on release
# 2.1's routed layouts, each mode's SDC equals 2.1's committed view but for the first line, which names its
# source and inputs digest
SDC_DIFF_LAYOUT ?= $(RELEASES_DIR)/2.1/build/metal
SDC_DIFF_OUT    ?= $(BUILD)/grade_sdc_diff
SDC_DIFF_GRADE  ?= 1g0625

.PHONY: grade-sdc-diff grade-sdc-write

grade-sdc-diff:
	$(MAKE) --no-print-directory GRADE=$(SDC_DIFF_GRADE) BUILD=$(SDC_DIFF_LAYOUT) SDC_DIFF_OUT=$(abspath $(SDC_DIFF_OUT)) grade-sdc-write
	@status=0; for level in $(LEVELS); do for mode in $(MODES); do \
	  tail -n +2 views/metal/$$level/$$level.$$mode.sdc > $(SDC_DIFF_OUT)/$$level.$$mode.view; \
	  sed '1{/generated-by:/d}' $(SDC_DIFF_OUT)/$$level.$$mode.sdc > $(SDC_DIFF_OUT)/$$level.$$mode.written; \
	  if diff $(SDC_DIFF_OUT)/$$level.$$mode.view $(SDC_DIFF_OUT)/$$level.$$mode.written > $(SDC_DIFF_OUT)/$$level.$$mode.diff; then \
	    echo "grade-sdc-diff: $$level $$mode equal to release 2.1's view"; \
	  else \
	    echo "grade-sdc-diff: $$level $$mode differs from release 2.1's view:"; head -20 $(SDC_DIFF_OUT)/$$level.$$mode.diff; status=1; \
	  fi; done; done; exit $$status

grade-sdc-write:
	@mkdir -p $(SDC_DIFF_OUT)
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(call level_env,$(level)) SDC=constraints/$(level).$(mode).sdc \
	  SDC_OUT=$(SDC_DIFF_OUT)/$(level).$(mode).sdc $(call run_pnr,flow/write_sdc.tcl,$(SDC_DIFF_OUT)/$(level).$(mode).log) &&)) true
