# Brubru-LL build

# Speed grade: core_clk at 941 ps (1.0625 GHz, the grade of release 2.1) by default, or at 800 ps (1.25 GHz)
# with GRADE=1g25. Both build in the same folder, and each stage's key holds the period, so a change of grade
# rebuilds every stage. The scan shift SDC of the partition takes the arrival that the grade's top gives
# each clock pin.
GRADE ?= 1g0625
BUILD ?= build
ifeq ($(GRADE),1g25)
CORE_PERIOD       := 800
SCAN_CORE_ARRIVAL := 89
SCAN_LANE_ARRIVAL := 28
else ifeq ($(GRADE),1g0625)
CORE_PERIOD       := 941
SCAN_CORE_ARRIVAL := 93
SCAN_LANE_ARRIVAL := 28
else
$(error GRADE is 1g25 or 1g0625, not $(GRADE))
endif
THREADS   ?= 8
TOOLS_DIR ?= tools
FLOW_HOME ?= /opt/orfs/flow
LEVELS    := brubru_lane brubru_ll
STAGES    := synth floorplan power scan global place cts groute route eco final

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all flow images handoff ci-flow ci-equivalence FORCE

all: flow

include $(TOOLS_DIR)/tools.mk
-include mk/*.mk

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

corner_libs = $(foreach vt,$(2), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SYNTH_LIBS := $(call corner_libs,SS,RVT LVT)
PNR_LIBS   := $(call corner_libs,SS,RVT LVT SLVT)
VIEW_LIBS_slow    := $(PNR_LIBS)
VIEW_LIBS_typical := $(call corner_libs,TT,RVT LVT SLVT)
VIEW_LIBS_fast    := $(call corner_libs,FF,RVT LVT SLVT)
RAM_LIB    := $(LIB_DIR)/fakeregfile_64x64.lib
KIT_LEFS   := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LEF_DIR)/fakeregfile_64x64.lef

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan. The kit's platform also bars the
# weakest gates (*xp*); they are used here, since they take a tenth off the logic's area and route clean.
# The delay cells stay barred but in hold repair, or port buffers and slew repair would take them.
DONT_USE := *x1p*_ASAP7* HB*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC*

# Design inputs
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.sv)
SDC_brubru_lane ?= constraints/brubru_lane.func.sdc
SDC_brubru_ll   ?= constraints/brubru_ll.func.sdc
SDC_READ_DIR    ?= /opt/signoff

BOXES_brubru_lane := fakeregfile_64x64
BOXES_brubru_ll   := fakeregfile_64x64 brubru_lane

LANE_ABSTRACT := $(BUILD)/brubru_lane/abstract/views.done
LEFS_brubru_lane       := $(KIT_LEFS)
LEFS_brubru_ll         := $(KIT_LEFS) $(BUILD)/brubru_lane/abstract/brubru_lane.lef
MACRO_LIBS_brubru_lane := $(RAM_LIB)
MACRO_LIBS_brubru_ll   := $(RAM_LIB) $(BUILD)/brubru_lane/abstract/brubru_lane_slow.lib
FAST_MACRO_LIBS_brubru_lane := $(RAM_LIB)
FAST_MACRO_LIBS_brubru_ll   := $(RAM_LIB) $(BUILD)/brubru_lane/abstract/brubru_lane_fast.lib

SETTINGS_brubru_lane  := flow/settings_lane.tcl
SETTINGS_brubru_ll    := flow/settings_top.tcl

FLOORPLAN_brubru_lane := flow/floorplan_lane.tcl
FLOORPLAN_brubru_ll   := flow/floorplan_top.tcl
# The outline and pins stay those of release 1.2, whose abstracts the floorplans read
OUTLINE_LEF_brubru_lane := views/eco/brubru_lane/brubru_lane.lef
OUTLINE_LEF_brubru_ll   := views/grid/brubru_ll/brubru_ll.lef

POWER_brubru_lane     := flow/power_lane.tcl
POWER_brubru_ll       := flow/power_top.tcl

# Clock tree: one strong LVT buffer, and the partition's share of the flat core_clk skew
CTS_BUFFER      := BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
RAM_CLOCK_GATE  := ICGx5_ASAP7_75t_L
RAM_CLOCK_LEAD  := 2

# Buffers of the receive clock tree that the PHY capture registers are clocked ahead of their leaf; 0 keeps
# them on their leaf
PHY_CAPTURE_LEAD ?= 0

# Registers' enables become clock gates of this cell in synthesis, where enough bits share one
CLOCK_GATE           := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS  := 8

# Hold repair alone may use the delay cells
HOLD_CELLS      := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
CTS_MAX_SKEW_brubru_lane := 40
CTS_MAX_SKEW_brubru_ll   := 50

# Hold margin from the tree on, for routing and for flat timing across the partition's edge
HOLD_MARGIN := 15

export CORE_PERIOD PLATFORM_DIR THREADS PNR_LIBS DONT_USE HOOK_FLOORPLAN HOOK_GLOBAL HOOK_PLACE HOOK_CTS HOOK_GROUTE HOOK_ROUTE HOOK_ECO

# Environment of one level's steps
level_env = LEVEL=$(1) BUILD_DIR=$(or $(2),$(BUILD))/$(1) SDC='$(SDC_$(1))' SETTINGS=$(notdir $(SETTINGS_$(1))) \
	LEFS='$(LEFS_$(1))' MACRO_LIBS='$(MACRO_LIBS_$(1))'

# Environment of the stages from the clock tree on, which time the shift mode and the fast corner too
route_env = SCAN_CORE_ARRIVAL=$(SCAN_CORE_ARRIVAL) SCAN_LANE_ARRIVAL=$(SCAN_LANE_ARRIVAL) FAST_LIBS='$(VIEW_LIBS_fast)' FAST_MACRO_LIBS='$(FAST_MACRO_LIBS_$(1))' SHIFT_SDC=constraints/$(1).shift.sdc \
	HOLD_MARGIN=$(HOLD_MARGIN) HOLD_CELLS='$(HOLD_CELLS)' \
	PHY_CAPTURE_LEAD=$(PHY_CAPTURE_LEAD) CTS_BUFFER='$(CTS_BUFFER)' CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_MAX_SKEW=$(CTS_MAX_SKEW_$(1)) RAM_CLOCK_GATE=$(RAM_CLOCK_GATE) RAM_CLOCK_LEAD=$(RAM_CLOCK_LEAD)

# A stage runs only when the hash of its inputs, the key of the stage before included, differs from the
# key that it last ran with. Content decides, not dates, because the build folder outlives checkouts.
define run_stage
	@mkdir -p $(@D)
	@key=$$({ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$key" = "$$(cat $@.key 2>/dev/null)" ]; then \
	  echo "$(3): $(4) up to date"; \
	else \
	  echo "$(3): $(4)"; rm -f $@.key; \
	  $(5) && echo $$key > $@.key; \
	fi
endef

# Synthesis
$(BUILD)/%/synth.v: FORCE
	$(call run_stage,$(RTL_FILES) $(SDC_$*) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk, \
	  $(CORE_PERIOD) $(SYNTH_LIBS) $(DONT_USE) $(BOXES_$*) $(CLOCK_GATE) $(CLOCK_GATE_MIN_BITS),synthesis,$*, \
	  rm -rf $(@D)/stages; \
	  DESIGN=$* OUT_DIR=$(@D) RTL_INCLUDE=rtl RTL_FILES='$(RTL_FILES)' SDC=$(SDC_$*) SDC_READ_DIR=$(SDC_READ_DIR) CLOCK_GATE=$(CLOCK_GATE) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	  SYNTH_LIBS='$(SYNTH_LIBS)' MACRO_LIBS='$(RAM_LIB)' BLACKBOXES='$(BOXES_$*)' \
	  $(call run_synth,$(@D)/synth.log) && grep -h FLOW-040 $(@D)/synth.log)

# Floorplan, power grid, scan flops, global placement with scan stitching, detailed placement
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v FORCE
	$(call run_stage,$<.key flow/common.tcl $(SETTINGS_$*) $(FLOORPLAN_$*) $(OUTLINE_LEF_$*) $(if $(filter brubru_ll,$*),$(LANE_ABSTRACT).key), \
	  $(PNR_LIBS) $(DONT_USE),floorplan,$*, \
	  $(call level_env,$*) OUTLINE_LEF=$(OUTLINE_LEF_$*) $(call run_pnr,$(FLOORPLAN_$*),$(@D)/floorplan.log))

$(BUILD)/brubru_ll/floorplan.odb: $(LANE_ABSTRACT)

$(BUILD)/%/power.odb: $(BUILD)/%/floorplan.odb FORCE
	$(call run_stage,$<.key $(POWER_$*),,power grid,$*, \
	  $(call level_env,$*) $(call run_pnr,$(POWER_$*),$(@D)/power.log))

$(BUILD)/%/scan.odb: $(BUILD)/%/power.odb FORCE
	$(call run_stage,$<.key flow/scan_swap.tcl,,scan flops,$*, \
	  $(call level_env,$*) $(call run_pnr,flow/scan_swap.tcl,$(@D)/scan.log))

$(BUILD)/%/global.odb: $(BUILD)/%/scan.odb FORCE
	$(call run_stage,$<.key flow/global_place.tcl,,global placement,$*, \
	  $(call level_env,$*) $(call run_pnr,flow/global_place.tcl,$(@D)/global.log))

$(BUILD)/%/place.odb: $(BUILD)/%/global.odb FORCE
	$(call run_stage,$<.key flow/place.tcl flow/spares.tcl,,detailed placement,$*, \
	  $(call level_env,$*) $(call run_pnr,flow/place.tcl,$(@D)/place.log))

# Clock trees, global routing, detailed routing, repair on the routed wires, fill
$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb FORCE
	$(call run_stage,$<.key flow/cts.tcl $(SDC_$*) constraints/$*.shift.sdc,$(call route_env,$*),clock tree,$*, \
	  $(call level_env,$*) $(call route_env,$*) $(call run_pnr,flow/cts.tcl,$(@D)/cts.log))

$(BUILD)/%/groute.odb: $(BUILD)/%/cts.odb FORCE
	$(call run_stage,$<.key flow/route_global.tcl,$(call route_env,$*),global routing,$*, \
	  $(call level_env,$*) $(call route_env,$*) $(call run_pnr,flow/route_global.tcl,$(@D)/groute.log))

$(BUILD)/%/route.odb: $(BUILD)/%/groute.odb FORCE
	$(call run_stage,$<.key flow/route.tcl,$(call route_env,$*),detailed routing,$*, \
	  $(call level_env,$*) $(call route_env,$*) $(call run_pnr,flow/route.tcl,$(@D)/route.log))

$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb FORCE
	$(call run_stage,$<.key flow/eco.tcl,$(call route_env,$*),routed repair,$*, \
	  $(call level_env,$*) $(call route_env,$*) $(call run_pnr,flow/eco.tcl,$(@D)/eco.log))

$(BUILD)/%/final.odb: $(BUILD)/%/eco.odb FORCE
	$(call run_stage,$<.key flow/final.tcl,$(call route_env,$*),fill and final views,$*, \
	  $(call level_env,$*) $(call route_env,$*) $(call run_pnr,flow/final.tcl,$(@D)/final.log))

# GDS, merged from the cells' layouts by KLayout; the SRAM has none and stays an empty cell
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_brubru_lane :=
GDS_BLOCKS_brubru_ll   := $(BUILD)/brubru_lane/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb FORCE
	$(call run_stage,$<.key flow/gds.py $(GDS_BLOCKS_$*),$(GDS_CELLS),GDS,$*, \
	  DEF=$(@D)/final.def GDS=$@ LEFS='$(LEFS_$*)' CELL_GDS='$(GDS_CELLS) $(GDS_BLOCKS_$*)' EMPTY_CELLS=fakeregfile_64x64 \
	  TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1)

$(BUILD)/brubru_ll/final.gds: $(BUILD)/brubru_lane/final.gds

view_macro_libs = $(RAM_LIB) $(if $(filter brubru_ll,$(1)),$(BUILD)/brubru_lane/abstract/brubru_lane_$(2).lib)

# Abstract and timing views of a level, from its final database, one session a corner
$(BUILD)/%/abstract/views.done: $(BUILD)/%/final.odb FORCE
	$(call run_stage,$<.key flow/abstract.tcl,$(VIEW_LIBS_typical) $(VIEW_LIBS_fast),views,$*, \
	  $(foreach corner,slow typical fast,$(call level_env,$*) CORNER=$(corner) PNR_LIBS='$(VIEW_LIBS_$(corner))' \
	    MACRO_LIBS='$(call view_macro_libs,$*,$(corner))' \
	    $(call run_pnr,flow/abstract.tcl,$(BUILD)/$*/abstract_$(corner).log) &&) touch $@)

# Hand-off of both levels from their routed builds: GDS, LEF, Liberty of each corner, netlist, SPEF of
# each corner, an SDC of each mode and the scan chains. It reruns no stage of the flow, which must have
# reached GDS. The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS := 4
# The views name a digest of the files that the layout is built from, documents left out, so that a
# commit of documents or of the views themselves leaves them equal. It reads the files, not the history,
# and so gives the same digest in a clone and in an exported tree.
LAYOUT_INPUTS   := rtl macros constraints flow tools Makefile
ifndef LAYOUT_DIGEST
LAYOUT_DIGEST   := $(shell ls -d $(LAYOUT_INPUTS) > /dev/null && find $(LAYOUT_INPUTS) -name __pycache__ -prune -o \
	-type f ! -name '*.pyc' ! -name '*.rst' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-12)
endif
MODES           := func shift
CORNERS         := slow typical fast

.PHONY: views

handoff: $(foreach level,$(LEVELS),handoff-$(level))

handoff-% $(HANDOFF_WORK)/%/abstract/views.done: THREADS = $(HANDOFF_THREADS)

# Stop unless a level's routed build is complete
handoff_inputs = for file in final.odb final.spef final.v final.gds scan_chains.rpt; do \
	  [ -s $(BUILD)/$(1)/$$file ] || { echo "handoff: $(BUILD)/$(1)/$$file is missing; run make flow first"; exit 1; }; \
	done

# Copy a text view with a first line that names its generator and commit, in place of the router's own stamp
stamp = { echo '$(1)'; sed '1{/generated-by:/d}' $(2); } > $(3).part && mv $(3).part $(3)

# Abstract and timing views of a level, one session a corner, written here to leave its build untouched.
# The top's are timed with the partition's views that the flow wrote and the top was built against.
$(HANDOFF_WORK)/%/abstract/views.done: FORCE
	@$(call handoff_inputs,$*)
	@mkdir -p $(HANDOFF_WORK)/$* $(HANDOFF)/logs
	@ln -sfn $(abspath $(BUILD)/$*/final.odb) $(HANDOFF_WORK)/$*/final.odb
	@ln -sfn $(abspath $(BUILD)/$*/final.spef) $(HANDOFF_WORK)/$*/final.spef
	$(call run_stage,$(BUILD)/$*/final.odb $(BUILD)/$*/final.spef flow/abstract.tcl flow/common.tcl $(SDC_$*) \
	  $(foreach corner,$(CORNERS),$(call view_macro_libs,$*,$(corner))),$(foreach corner,$(CORNERS),$(VIEW_LIBS_$(corner))),hand-off views,$*, \
	  $(foreach corner,$(CORNERS),$(call level_env,$*,$(HANDOFF_WORK)) CORNER=$(corner) PNR_LIBS='$(VIEW_LIBS_$(corner))' \
	    MACRO_LIBS='$(call view_macro_libs,$*,$(corner))' \
	    $(call run_pnr,flow/abstract.tcl,$(HANDOFF)/logs/$*_abstract_$(corner).log) &&) touch $@)

handoff-%: $(HANDOFF_WORK)/%/abstract/views.done FORCE
	@mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$* $(HANDOFF)/logs
	@[ -n "$(LAYOUT_DIGEST)" ] || { echo "handoff: no layout inputs digest, since one of $(LAYOUT_INPUTS) is missing"; exit 1; }
	@echo "handoff: $* from $(BUILD)/$*, layout inputs digest $(LAYOUT_DIGEST)"
	cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$*.gds
	$(foreach corner,$(CORNERS),cp $(BUILD)/$*/final.spef $(HANDOFF)/$*/$*_$(corner).spef &&) true
	cp $(BUILD)/$*/scan_chains.rpt $(HANDOFF)/$*/$*_scan_chains.rpt
	@$(call stamp,// $* netlist written by flow/final.tcl on the routed layout with layout inputs digest $(LAYOUT_DIGEST),$(BUILD)/$*/final.v,$(HANDOFF)/$*/$*.v)
	@$(call stamp,# $* abstract written by flow/abstract.tcl from the routed layout with layout inputs digest $(LAYOUT_DIGEST),$(HANDOFF_WORK)/$*/abstract/$*.lef,$(HANDOFF)/$*/$*.lef)
	@$(foreach corner,$(CORNERS),$(call stamp,/* $* timing model at the $(corner) corner written by flow/abstract.tcl from the routed layout with layout inputs digest $(LAYOUT_DIGEST) */, \
	  $(HANDOFF_WORK)/$*/abstract/$*_$(corner).lib,$(HANDOFF)/$*/$*_$(corner).lib) &&) true
	$(foreach mode,$(MODES),$(call level_env,$*) SDC=constraints/$*.$(mode).sdc SDC_OUT=$(HANDOFF_WORK)/$*/$*.$(mode).sdc \
	  $(call run_pnr,flow/write_sdc.tcl,$(HANDOFF)/logs/$*_sdc_$(mode).log) &&) true
	@$(foreach mode,$(MODES),$(call stamp,# $* $(mode) constraints written by flow/write_sdc.tcl from constraints/$*.$(mode).sdc on the routed layout with layout inputs digest $(LAYOUT_DIGEST), \
	  $(HANDOFF_WORK)/$*/$*.$(mode).sdc,$(HANDOFF)/$*/$*.$(mode).sdc) &&) true
	@ls -l $(HANDOFF)/$*

# Copy each level's LEF, Liberty and SDC from the hand-off into views/, where they are committed. Netlists
# stay out, since none is committed.
VIEWS_DIR       ?= views
VIEWS_MAX_BYTES ?= 5000000
view_files = $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(foreach mode,$(MODES),$(1).$(mode).sdc)

views: $(foreach level,$(LEVELS),views-$(level))

views-%: FORCE
	@for file in $(addprefix $(HANDOFF)/$*/,$(call view_files,$*)); do \
	  [ -s $$file ] || { echo "views: $$file is missing; run make handoff first"; exit 1; }; \
	  size=$$(stat -c %s $$file); \
	  [ $$size -le $(VIEWS_MAX_BYTES) ] || { echo "views: $$file has $$size bytes, over $(VIEWS_MAX_BYTES)"; exit 1; }; \
	  head -1 $$file | sed "s|^|views: |"; \
	done
	mkdir -p $(VIEWS_DIR)/$*
	cp $(addprefix $(HANDOFF)/$*/,$(call view_files,$*)) $(VIEWS_DIR)/$*/

# Named targets
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES), \
	$(eval .PHONY: $(level)-$(stage)) \
	$(eval $(level)-$(stage): $(BUILD)/$(level)/$(if $(filter synth,$(stage)),synth.v,$(stage).odb))))

flow: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# Pictures of the placed and routed levels, drawn by OpenROAD from the DEF (the router draws none)
IMAGE_DIR ?= doc/layout
IMAGE_RESOLUTION_brubru_lane := 0.08
IMAGE_RESOLUTION_brubru_ll   := 0.15

images: $(foreach level,$(LEVELS),images-$(level))

images-%: %-final
	@mkdir -p $(IMAGE_DIR)
	$(foreach stage,floorplan place final, \
	  QT_QPA_PLATFORM=offscreen LEFS='$(LEFS_$*)' IMAGE_DEF=$(BUILD)/$*/$(stage).def \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) IMAGE_PNG=$(IMAGE_DIR)/$*_$(stage).png \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$*/image_$(stage).log 2>&1 &&) true

# Continuous integration: the partition from a clean build through global placement, its checks, and equivalence
CI_BUILD := $(BUILD)/ci-flow
CI_LANE  := $(CI_BUILD)/brubru_lane

ci-flow:
	rm -rf $(CI_BUILD)
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) $(CI_LANE)/global.odb
	@echo "checks: brubru_lane"
	@$(call level_env,brubru_lane,$(CI_BUILD)) $(call run_pnr,flow/check_global.tcl,$(CI_LANE)/check.log); \
	status=$$?; grep -h '^check:\|^  ' $(CI_LANE)/check.log; exit $$status

ci-equivalence:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) $(CI_LANE)/global.odb
	@echo "netlist: brubru_lane global placement"
	@STAGE=global $(call level_env,brubru_lane,$(CI_BUILD)) $(call run_pnr,flow/write_netlist.tcl,$(CI_LANE)/netlist.log)
	@echo "equivalence: brubru_lane"
	$(call check_equivalence,brubru_lane,$(CI_LANE),global_noscan.v,$(BOXES_brubru_lane),core_clk rx_clk tx_clk)

