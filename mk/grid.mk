# Supply metal change of release 1.2 on the routed top of release 1.1

# The top's database of 1.1 gets new M8 and M9 straps with their via arrays, and nothing else. The
# partitions are 1.1's, so the 1.2 build folder holds a copy of the ECO partition's files beside the new
# top, for the checks and the hand-off that read both levels from one folder.
GRID_DIR     := $(BUILD)/grid
GRID_TOP     := $(GRID_DIR)/brubru_ll
GRID_LANE    := $(GRID_DIR)/brubru_lane
GRID_THREADS ?= 8

# New strap pairs in each gap of the 1.0 grid's 21.6 um pitch on M8 and on M9: one pair halves the pitch to
# 10.8 um, the M7 straps' pitch
GRID_M8_PAIRS ?= 1
GRID_M9_PAIRS ?= 1

GRID_LANE_FILES := final.odb final.def final.v final.spef final.gds scan_chains.rpt
GRID_TOP_LIBS    = MACRO_LIBS='$(RAM_LIB) $(ECO_LANE)/abstract/brubru_lane_slow.lib' \
	FAST_MACRO_LIBS='$(RAM_LIB) $(ECO_LANE)/abstract/brubru_lane_fast.lib'

.PHONY: grid grid-top grid-lane grid-handoff grid-views images-grid drop-maps ir-split

grid: $(GRID_TOP)/final.gds $(GRID_LANE)/abstract/views.done
grid-top: $(GRID_TOP)/final.gds

# The 1.1 partition, copied
grid-lane: $(GRID_LANE)/abstract/views.done

$(GRID_LANE)/abstract/views.done: $(ECO_LANE)/final.gds $(ECO_LANE)/abstract/views.done FORCE
	$(call run_stage,$(ECO_LANE)/final.gds.key $(ECO_LANE)/abstract/views.done.key,,copy of the 1.1 partition,grid brubru_lane, \
	  rm -rf $(GRID_LANE) && mkdir -p $(GRID_LANE) && \
	  $(foreach file,$(GRID_LANE_FILES),cp $(ECO_LANE)/$(file) $(GRID_LANE)/$(file) &&) \
	  cp -r $(ECO_LANE)/abstract $(GRID_LANE)/abstract && touch $@)

# New straps and via arrays on the 1.1 top's database
$(GRID_TOP)/grid.odb: $(ECO_TOP)/final.gds FORCE
	$(call run_stage,$(ECO_TOP)/final.gds.key grid/grid_metal.tcl,$(GRID_M8_PAIRS) $(GRID_M9_PAIRS),supply metal,grid brubru_ll, \
	  mkdir -p $(@D) && THREADS=$(GRID_THREADS) START_ODB=$(ECO_TOP)/final.odb OUT_ODB=$@ OUT_DEF=$(@D)/grid.def \
	  M8_PAIRS=$(GRID_M8_PAIRS) M9_PAIRS=$(GRID_M9_PAIRS) $(call run_pnr,grid/grid_metal.tcl,$(@D)/grid.log))

# Final database, netlist and parasitics
$(GRID_TOP)/final.odb: $(GRID_TOP)/grid.odb $(GRID_LANE)/abstract/views.done FORCE
	$(call run_stage,$<.key grid/grid_final.tcl flow/common.tcl,$(call route_env,brubru_ll),final views,grid brubru_ll, \
	  $(call level_env,brubru_ll,$(GRID_DIR)) $(call route_env,brubru_ll) $(GRID_TOP_LIBS) THREADS=$(GRID_THREADS) \
	  $(call run_pnr,grid/grid_final.tcl,$(@D)/final.log) && cp $(ECO_TOP)/scan_chains.rpt $(@D)/scan_chains.rpt)

# GDS, merged with the 1.1 partition's
$(GRID_TOP)/final.gds: $(GRID_TOP)/final.odb FORCE
	$(call run_stage,$<.key flow/gds.py $(ECO_LANE)/final.gds.key,$(GDS_CELLS),GDS,grid brubru_ll, \
	  DEF=$(@D)/final.def GDS=$@ LEFS='$(KIT_LEFS) $(ECO_LANE)/abstract/brubru_lane.lef' CELL_GDS='$(GDS_CELLS) $(ECO_LANE)/final.gds' \
	  EMPTY_CELLS=fakeregfile_64x64 TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1)

# Hand-off of the 1.2 top, in build/grid/handoff. Its views name the last commit that changed what the
# 1.2 layout is built from.
GRID_INPUTS := $(ECO_INPUTS) grid mk/grid.mk
GRID_COMMIT ?= $(shell git log -1 --format=%h -- $(GRID_INPUTS))

grid-handoff: grid
	$(MAKE) --no-print-directory BUILD=$(GRID_DIR) HANDOFF_COMMIT=$(GRID_COMMIT) handoff-brubru_ll

# Copy the 1.2 top's LEF, Liberty and SDC into views/grid, where they are committed
grid-views:
	$(MAKE) --no-print-directory BUILD=$(GRID_DIR) VIEWS_DIR=$(VIEWS_DIR)/grid views-brubru_ll

# Picture of the 1.2 top
images-grid: grid-top
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen LEFS='$(KIT_LEFS) $(ECO_LANE)/abstract/brubru_lane.lef' IMAGE_DEF=$(GRID_TOP)/final.def \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_brubru_ll) IMAGE_PNG=$(IMAGE_DIR)/brubru_ll_grid_final.png \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(GRID_TOP)/image_final.log 2>&1

# Split of a top's worst drops by layer, from a sign-off run's drop analysis, on the layout that it read.
# The default is the 1.1 top, as the 1.2 change was chosen from; IR_SPLIT_DEF and IR_SPLIT_RUN name another.
IR_SPLIT_DEF    ?= $(ECO_TOP)/final.def
IR_SPLIT_RUN    ?= $(BUILD)/signoff/brubru_ll_eco
IR_SPLIT_CONFIG ?= signoff/brubru_ll_eco.toml
IR_SPLIT_OUT    ?= $(GRID_DIR)/split
IR_SPLIT_JOBS   ?= 7

ir-split:
	$(foreach net,VSS VDD,python3 scripts/ir_split.py --net $(net) --def $(IR_SPLIT_DEF) \
	  --lef $(KIT_LEFS) $(ECO_LANE)/abstract/brubru_lane.lef --config $(IR_SPLIT_CONFIG) \
	  --signoff-ir $(IR_SPLIT_RUN)/ir --out $(IR_SPLIT_OUT)/$(net) --jobs $(IR_SPLIT_JOBS) &&) true

# Drop maps of both rails before and after the change, on one scale, from the two sign-off runs
DROP_BEFORE   ?= $(BUILD)/signoff/brubru_ll_eco
DROP_AFTER    ?= $(BUILD)/signoff/brubru_ll_grid
DROP_SCALE_MV ?= 14

drop-maps:
	@mkdir -p $(IMAGE_DIR)
	$(foreach net,VSS VDD,$(foreach run,1_1:$(DROP_BEFORE):$(ECO_TOP) 1_2:$(DROP_AFTER):$(GRID_TOP), \
	  python3 scripts/drop_map.py --voltage $(word 2,$(subst :, ,$(run)))/ir/$(net).voltage.csv --net $(net) \
	    --def $(word 3,$(subst :, ,$(run)))/final.def --lef $(ECO_LANE)/abstract/brubru_lane.lef \
	    --sources signoff/brubru_ll_grid.toml --scale-mv $(DROP_SCALE_MV) \
	    --out $(IMAGE_DIR)/brubru_ll_drop_$(net)_$(word 1,$(subst :, ,$(run))).png &&)) true
