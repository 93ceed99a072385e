# Supply grid reports on the released tops and on this checkout's

# The 1.2 layouts are built by make release-1.2 alone, whose build holds the 1.1 top and partition in
# eco/ and the 1.2 top in grid/. A release's sign-off runs are made in its source tree, so they land in
# its build folder too. Each top is named by its release, and 2_0 is this checkout's build.
GRID_RELEASE_BUILD = $(RELEASES_DIR)/1.2/build
GRID_REPORTS      := $(BUILD)/grid_reports

TOP_DIR_1_1 = $(GRID_RELEASE_BUILD)/eco/brubru_ll
TOP_DIR_1_2 = $(GRID_RELEASE_BUILD)/grid/brubru_ll
TOP_DIR_2_0 = $(BUILD)/brubru_ll

LANE_LEF_1_1 = $(GRID_RELEASE_BUILD)/eco/brubru_lane/abstract/brubru_lane.lef
LANE_LEF_1_2 = $(LANE_LEF_1_1)
LANE_LEF_2_0 = $(BUILD)/brubru_lane/abstract/brubru_lane.lef

TOP_CONFIG_1_1 := signoff/brubru_ll_eco.toml
TOP_CONFIG_1_2 := signoff/brubru_ll_grid.toml
TOP_CONFIG_2_0 := signoff/brubru_ll.toml

TOP_SIGNOFF_1_1 = $(RELEASES_DIR)/1.1/build/signoff/brubru_ll_eco
TOP_SIGNOFF_1_2 = $(GRID_RELEASE_BUILD)/signoff/brubru_ll_grid
TOP_SIGNOFF_2_0 = $(BUILD)/signoff/brubru_ll

# Stop unless each named top's file is there
grid_needs = for file in $(1); do \
	  [ -s $$file ] || { echo "$@: $$file is missing; build its release with make release-N or run its sign-off first"; exit 1; }; \
	done

.PHONY: ir-split drop-maps

# Split of a top's worst drops by layer, from a sign-off run's drop analysis, on the layout that it read
IR_SPLIT_TOP  ?= 2_0
IR_SPLIT_OUT  ?= $(GRID_REPORTS)/split_$(IR_SPLIT_TOP)
IR_SPLIT_JOBS ?= 4

ir-split:
	@$(call grid_needs,$(TOP_DIR_$(IR_SPLIT_TOP))/final.def $(LANE_LEF_$(IR_SPLIT_TOP)) $(TOP_SIGNOFF_$(IR_SPLIT_TOP))/ir/VSS.voltage.csv)
	$(foreach net,VSS VDD,python3 scripts/ir_split.py --net $(net) --def $(TOP_DIR_$(IR_SPLIT_TOP))/final.def \
	  --lef $(KIT_LEFS) $(LANE_LEF_$(IR_SPLIT_TOP)) --config $(TOP_CONFIG_$(IR_SPLIT_TOP)) \
	  --signoff-ir $(TOP_SIGNOFF_$(IR_SPLIT_TOP))/ir --out $(IR_SPLIT_OUT)/$(net) --jobs $(IR_SPLIT_JOBS) &&) true

# Drop maps of both rails of each named top, on one scale, from their sign-off runs
DROP_TOPS     ?= 1_2 2_0
DROP_SCALE_MV ?= 14

drop-maps:
	@$(call grid_needs,$(foreach top,$(DROP_TOPS),$(TOP_DIR_$(top))/final.def $(LANE_LEF_$(top)) $(TOP_SIGNOFF_$(top))/ir/VSS.voltage.csv))
	@mkdir -p $(IMAGE_DIR)
	$(foreach net,VSS VDD,$(foreach top,$(DROP_TOPS), \
	  python3 scripts/drop_map.py --voltage $(TOP_SIGNOFF_$(top))/ir/$(net).voltage.csv --net $(net) \
	    --def $(TOP_DIR_$(top))/final.def --lef $(LANE_LEF_$(top)) --sources $(TOP_CONFIG_$(top)) --scale-mv $(DROP_SCALE_MV) \
	    --out $(IMAGE_DIR)/brubru_ll_drop_$(net)_$(top).png &&)) true
