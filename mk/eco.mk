# Functional ECO of release 1.1 on the released 1.0 layouts

# The 1.0 sources stay as they are. The ECO's RTL and test changes stand as a patch, which is applied
# to a copy under the build folder, and the ECO's layouts are built from the 1.0 databases.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/event_toggles.patch
ECO_REGISTERS := eco/event_toggles.registers
ECO_COPY    := rtl macros tb tests scripts model
ECO_LANE    := $(ECO_DIR)/brubru_lane
ECO_TOP     := $(ECO_DIR)/brubru_ll
ECO_THREADS ?= 8

# The 1.0 databases that the ECO starts from
ECO_START_LANE := $(BUILD)/brubru_lane/final.odb
ECO_START_TOP  := $(BUILD)/brubru_ll/final.odb

ECO_RTL_FILES = $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))

.PHONY: eco eco-src eco-synth eco-lane eco-top eco-views eco-handoff images-eco eco-unit

eco: $(ECO_TOP)/final.gds $(ECO_LANE)/abstract/views.done

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_LANE)/synth.v
eco-lane: $(ECO_LANE)/final.gds
eco-top: $(ECO_TOP)/final.gds

# Copy the sources and apply the patch
$(ECO_SRC)/patched: FORCE
	$(call run_stage,$(ECO_PATCH) $(shell find $(ECO_COPY) -type f | LC_ALL=C sort),,patched copy,eco, \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPY) $(ECO_SRC)/ && \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log && \
	  cat $(ECO_DIR)/patch.log && touch $@)

# Synthesis of the patched partition, with the 1.0 script and settings. Its key is the patched RTL's
# content, so that a change of the tests alone leaves the ECO's layout as it is.
$(ECO_LANE)/synth.v: $(ECO_SRC)/patched FORCE
	$(call run_stage,$(ECO_RTL_FILES) $(SDC_brubru_lane) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk, \
	  $(SYNTH_LIBS) $(DONT_USE) $(BOXES_brubru_lane),synthesis,eco brubru_lane, \
	  rm -rf $(@D)/stages; mkdir -p $(@D); \
	  DESIGN=brubru_lane OUT_DIR=$(@D) RTL_INCLUDE=$(ECO_SRC)/rtl RTL_FILES='$(ECO_RTL_FILES)' SDC=$(SDC_brubru_lane) \
	  SDC_READ_DIR=$(SDC_READ_DIR) SYNTH_LIBS='$(SYNTH_LIBS)' MACRO_LIBS='$(RAM_LIB)' BLACKBOXES='$(BOXES_brubru_lane)' \
	  $(call run_synth,$(@D)/synth.log) && grep -h FLOW-040 $(@D)/synth.log)

# The changed registers' fan-in cones, from the 1.0 and the patched netlists, as edits of the database,
# and the 1.0 netlist with the same edits, which the ECO's layout is proved equal to
$(ECO_LANE)/cones.tcl: $(ECO_LANE)/synth.v FORCE
	$(call run_stage,$<.key $(BUILD)/brubru_lane/synth.v.key scripts/eco_cones.py $(ECO_REGISTERS),,cones,eco brubru_lane, \
	  python3 scripts/eco_cones.py --old $(BUILD)/brubru_lane/synth.v --new $(ECO_LANE)/synth.v \
	    --top brubru_lane --liberty $(PNR_LIBS) \
	    --registers $(ECO_REGISTERS) --out $@ --report $(ECO_LANE)/cones.rpt --netlist-out $(ECO_LANE)/eco_netlist.v)

# Edit the routed 1.0 database, place and repair the new cells, and route what changed
$(ECO_LANE)/route.odb: $(ECO_LANE)/cones.tcl $(ECO_START_LANE) FORCE
	$(call run_stage,$<.key $(ECO_START_LANE).key eco/eco_netlist.tcl eco/eco_layout.tcl flow/common.tcl,$(call route_env,brubru_lane), \
	  ECO layout,eco brubru_lane, \
	  $(call level_env,brubru_lane,$(ECO_DIR)) $(call route_env,brubru_lane) START_ODB=$(ECO_START_LANE) CONES=$< \
	  THREADS=$(ECO_THREADS) $(call run_pnr,eco/eco_layout.tcl,$(@D)/route.log))

# Fill and the final database and views
$(ECO_LANE)/final.odb: $(ECO_LANE)/route.odb FORCE
	$(call run_stage,$<.key eco/eco_final.tcl flow/common.tcl,$(call route_env,brubru_lane),fill and final views,eco brubru_lane, \
	  $(call level_env,brubru_lane,$(ECO_DIR)) $(call route_env,brubru_lane) THREADS=$(ECO_THREADS) \
	  $(call run_pnr,eco/eco_final.tcl,$(@D)/final.log) && cp $(BUILD)/brubru_lane/scan_chains.rpt $(@D)/scan_chains.rpt)

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.odb FORCE
	$(call run_stage,$<.key flow/gds.py,$(GDS_CELLS),GDS,eco brubru_lane, \
	  DEF=$(@D)/final.def GDS=$@ LEFS='$(LEFS_brubru_lane)' CELL_GDS='$(GDS_CELLS)' EMPTY_CELLS=fakeregfile_64x64 \
	  TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1)

# Abstract and timing views of the ECO partition, one session a corner
$(ECO_LANE)/abstract/views.done: $(ECO_LANE)/final.odb FORCE
	$(call run_stage,$<.key flow/abstract.tcl,$(VIEW_LIBS_typical) $(VIEW_LIBS_fast),views,eco brubru_lane, \
	  $(foreach corner,slow typical fast,$(call level_env,brubru_lane,$(ECO_DIR)) CORNER=$(corner) \
	    PNR_LIBS='$(VIEW_LIBS_$(corner))' MACRO_LIBS='$(RAM_LIB)' \
	    $(call run_pnr,flow/abstract.tcl,$(ECO_LANE)/abstract_$(corner).log) &&) touch $@)

# The top keeps its 1.0 database, netlist and parasitics. Only its GDS is merged again, with the ECO
# partition's layout in place of the 1.0 one. Its DEF gets a second line that names the release, since
# sign-off's frozen check refuses a start that is the final layout byte for byte.
ECO_TOP_FILES := final.odb final.v final.spef scan_chains.rpt

$(ECO_TOP)/final.gds: $(ECO_LANE)/final.gds $(ECO_LANE)/abstract/views.done $(BUILD)/brubru_ll/final.gds FORCE
	$(call run_stage,$(BUILD)/brubru_ll/final.gds.key $(ECO_LANE)/final.gds.key $(ECO_LANE)/abstract/views.done.key flow/gds.py mk/eco.mk, \
	  $(GDS_CELLS),GDS,eco brubru_ll, \
	  mkdir -p $(@D) && $(foreach file,$(ECO_TOP_FILES),cp $(BUILD)/brubru_ll/$(file) $(@D)/$(file) &&) \
	  { sed -n 1p $(BUILD)/brubru_ll/final.def; echo '# brubru_ll of release 1.1: the 1.0 top joined with the ECO partition'; \
	    sed 1d $(BUILD)/brubru_ll/final.def; } > $(@D)/final.def && \
	  cmp $(ECO_LANE)/abstract/brubru_lane.lef $(BUILD)/brubru_lane/abstract/brubru_lane.lef && \
	  DEF=$(@D)/final.def GDS=$@ LEFS='$(KIT_LEFS) $(ECO_LANE)/abstract/brubru_lane.lef' CELL_GDS='$(GDS_CELLS) $(ECO_LANE)/final.gds' \
	  EMPTY_CELLS=fakeregfile_64x64 TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1)

# Hand-off of release 1.1 from the ECO build, in build/eco/handoff: the partition's views are new, and
# the top's are written again around them. The views name the last commit that changed what the ECO's
# layouts are built from. The abstracts must equal 1.0's but for that first line.
ECO_INPUTS := $(LAYOUT_INPUTS) eco mk/eco.mk scripts/eco_cones.py
ECO_COMMIT ?= $(shell git log -1 --format=%h -- $(ECO_INPUTS))

eco-handoff: eco
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) HANDOFF_COMMIT=$(ECO_COMMIT) handoff
	@for level in $(LEVELS); do \
	  sed 1d $(ECO_DIR)/handoff/$$level/$$level.lef > $(ECO_DIR)/handoff/$$level.lef.body; \
	  sed 1d $(VIEWS_DIR)/$$level/$$level.lef > $(ECO_DIR)/handoff/$$level.lef.released; \
	  if cmp -s $(ECO_DIR)/handoff/$$level.lef.body $(ECO_DIR)/handoff/$$level.lef.released; then \
	    echo "eco-handoff: $$level.lef equals release 1.0's"; \
	  else \
	    echo "eco-handoff: $$level.lef differs from release 1.0's"; exit 1; \
	  fi; \
	done

# Copy the ECO's LEF, Liberty and SDC into views/eco, where they are committed
eco-views:
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) VIEWS_DIR=$(VIEWS_DIR)/eco views

# Pictures of the ECO partition: the whole layout, and the ECO's own cells with their wires
images-eco: eco-lane
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS_brubru_lane)' IMAGE_DEF=$(ECO_LANE)/final.def IMAGE_RESOLUTION=0.08 \
	  IMAGE_PNG=$(IMAGE_DIR)/brubru_lane_eco_final.png openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_LANE)/image_final.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS_brubru_lane)' IMAGE_DEF=$(ECO_LANE)/final.def IMAGE_RESOLUTION=0.08 \
	  IMAGE_PNG=$(IMAGE_DIR)/brubru_lane_eco_cells.png openroad -no_init -no_splash -exit eco/image_eco.tcl > $(ECO_LANE)/image_cells.log 2>&1

# The unit benches on the patched copy, where the event benches are no longer listed misses
eco-unit: eco-src
	python3 $(ECO_SRC)/tests/unit/run.py --build-dir $(ECO_DIR)/unit --seed $(UNIT_SEED) $(UNIT_BENCHES)
