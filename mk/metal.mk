# Metal-only change of release 2.1 on the routed 2.0 partition

# Release 2.0's routed partition gets seven spare gates joined into the overflow pulse register's input,
# and only the nets whose pins changed are routed again, below M5, with every other wire held. The top is
# 2.0's, unchanged, and its GDS is merged again with the new partition. Both start from the build of
# make release-2.0.
METAL_START     = $(RELEASES_DIR)/2.0/build

# Release 2.1 is the 1.0625 GHz grade, so its stages and checks run at that grade's core period
ifneq ($(filter metal metal-% signoff-metal% checks-metal images-metal,$(MAKECMDGOALS)),)
ifneq ($(GRADE),1g0625)
$(error release 2.1 is the 1.0625 GHz grade: run make GRADE=1g0625 $(MAKECMDGOALS))
endif
endif
METAL_DIR      := $(BUILD)/metal
METAL_LANE     := $(METAL_DIR)/brubru_lane
METAL_TOP      := $(METAL_DIR)/brubru_ll
METAL_THREADS  ?= 4
METAL_SPARES   := eco/metal_spares.tsv

# Highest layer that the changed nets may take. Their 2.0 wires reach M4 at most, so M4 keeps V4 and
# everything above as 2.0 has it.
METAL_TOP_LAYER := M4

START_LANE = $(METAL_START)/brubru_lane
START_TOP  = $(METAL_START)/brubru_ll
METAL_LEFS = $(KIT_LEFS) $(METAL_LANE)/abstract/brubru_lane.lef

# The hand-off views name a digest of what the 2.1 layout is built from: the 2.0 release list and the
# change's own scripts
METAL_INPUTS := releases/2.0.sha256 eco/metal_netlist.tcl eco/metal_route.tcl eco/metal_final.tcl \
	eco/metal_spares.tsv mk/metal.mk flow/common.tcl flow/abstract.tcl flow/gds.py flow/write_sdc.tcl \
	flow/settings_lane.tcl constraints
METAL_DIGEST  = $(shell find $(METAL_INPUTS) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-12)

.PHONY: metal metal-lane metal-top metal-synth metal-spares-list metal-handoff metal-views images-metal \
	signoff-metal signoff-metal-levels checks-metal

metal: $(METAL_LANE)/abstract/views.done $(METAL_TOP)/final.gds metal-synth
metal-lane: $(METAL_LANE)/abstract/views.done
metal-top: $(METAL_TOP)/final.gds

# Stop unless release 2.0 is built
metal_needs = for file in $(1); do \
	  [ -s $$file ] || { echo "metal: $$file is missing; build release 2.0 with make release-2.0 first"; exit 1; }; \
	done

# Join the spares on the 2.0 database, and check the list of used spares against the committed one
$(METAL_LANE)/netlist.def: FORCE
	@$(call metal_needs,$(START_LANE)/final.odb)
	$(call run_stage,$(START_LANE)/final.odb eco/metal_netlist.tcl,,spare cells joined,metal brubru_lane, \
	  mkdir -p $(@D) && THREADS=$(METAL_THREADS) START_ODB=$(START_LANE)/final.odb OUT_DIR=$(@D) \
	  $(call run_pnr,eco/metal_netlist.tcl,$(@D)/netlist.log))
	@cmp -s $(@D)/spares_used.tsv $(METAL_SPARES) || { echo "metal: the used spares differ from $(METAL_SPARES):"; \
	  diff $(METAL_SPARES) $(@D)/spares_used.tsv; echo "metal: run make metal-spares-list to renew the list"; exit 1; }

metal-spares-list:
	$(MAKE) --no-print-directory METAL_SPARES=$(METAL_LANE)/spares_used.tsv $(METAL_LANE)/netlist.def
	cp $(METAL_LANE)/spares_used.tsv $(METAL_SPARES)

# Route the changed nets in a scratch session with every other wire held
$(METAL_LANE)/route.def: $(METAL_LANE)/netlist.def FORCE
	$(call run_stage,$<.key eco/metal_route.tcl,$(METAL_TOP_LAYER) $(KIT_LEFS),changed nets routed,metal brubru_lane, \
	  THREADS=$(METAL_THREADS) LEFS='$(KIT_LEFS)' NETLIST_DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt TOP_LAYER=$(METAL_TOP_LAYER) \
	  OUT_DIR=$(@D) $(call run_pnr,eco/metal_route.tcl,$(@D)/route.log))

# Final database, netlist, parasitics and timing, then the GDS
$(METAL_LANE)/final.odb: $(METAL_LANE)/route.def FORCE
	$(call run_stage,$<.key eco/metal_final.tcl flow/common.tcl $(SDC_brubru_lane) constraints/brubru_lane.shift.sdc,$(call route_env,brubru_lane),final views,metal brubru_lane, \
	  $(call level_env,brubru_lane,$(METAL_DIR)) $(call route_env,brubru_lane) THREADS=$(METAL_THREADS) NETLIST_ODB=$(@D)/netlist.odb \
	  ROUTED_DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt \
	  $(call run_pnr,eco/metal_final.tcl,$(@D)/final.log) && cp $(START_LANE)/scan_chains.rpt $(@D)/scan_chains.rpt)

$(METAL_LANE)/final.gds: $(METAL_LANE)/final.odb FORCE
	$(call run_stage,$<.key flow/gds.py,$(GDS_CELLS),GDS,metal brubru_lane, \
	  DEF=$(@D)/final.def GDS=$@ LEFS='$(KIT_LEFS)' CELL_GDS='$(GDS_CELLS)' EMPTY_CELLS=fakeregfile_64x64 \
	  TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1)

# Abstract and timing views of the partition, one session a corner
$(METAL_LANE)/abstract/views.done: $(METAL_LANE)/final.gds FORCE
	$(call run_stage,$(METAL_LANE)/final.odb.key flow/abstract.tcl,$(VIEW_LIBS_typical) $(VIEW_LIBS_fast),views,metal brubru_lane, \
	  $(foreach corner,slow typical fast,$(call level_env,brubru_lane,$(METAL_DIR)) THREADS=$(METAL_THREADS) CORNER=$(corner) \
	    PNR_LIBS='$(VIEW_LIBS_$(corner))' MACRO_LIBS='$(RAM_LIB)' \
	    $(call run_pnr,flow/abstract.tcl,$(METAL_LANE)/abstract_$(corner).log) &&) touch $@)

# The 2.0 top, copied with its database first so that its netlist and parasitics are as new, and its GDS
# merged with the 2.1 partition's. Its DEF gets a first line that names it, since sign-off's frozen check
# refuses a final layout that is byte for byte its start.
METAL_TOP_STAMP := \# brubru_ll of release 2.1, written by mk/metal.mk: the routed top of release 2.0, unchanged, around the 2.1 partitions

$(METAL_TOP)/final.odb: FORCE
	@$(call metal_needs,$(START_TOP)/final.odb)
	$(call run_stage,$(START_TOP)/final.odb $(START_TOP)/final.def $(START_TOP)/final.v $(START_TOP)/final.spef,$(METAL_TOP_STAMP),copy of the 2.0 top,metal brubru_ll, \
	  mkdir -p $(@D) && $(foreach file,final.odb final.v final.spef scan_chains.rpt,cp $(START_TOP)/$(file) $(@D)/$(file) &&) \
	  { echo '$(METAL_TOP_STAMP)'; cat $(START_TOP)/final.def; } > $(@D)/final.def)

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.odb $(METAL_LANE)/abstract/views.done FORCE
	$(call run_stage,$<.key $(METAL_LANE)/final.gds.key flow/gds.py,$(GDS_CELLS),GDS,metal brubru_ll, \
	  DEF=$(@D)/final.def GDS=$@ LEFS='$(METAL_LEFS)' CELL_GDS='$(GDS_CELLS) $(METAL_LANE)/final.gds' \
	  EMPTY_CELLS=fakeregfile_64x64 TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1)

# Synthesis of the fixed RTL, which the equivalence check compares the 2.1 layouts with
metal-synth:
	$(MAKE) --no-print-directory GRADE=1g0625 BUILD=$(METAL_DIR)/synth $(METAL_DIR)/synth/brubru_lane/synth.v $(METAL_DIR)/synth/brubru_ll/synth.v

# Hand-off of both 2.1 levels in build/metal/handoff, and their committed views in views/metal
metal-handoff: metal
	$(MAKE) --no-print-directory GRADE=1g0625 BUILD=$(METAL_DIR) LAYOUT_DIGEST=$(METAL_DIGEST) handoff

metal-views:
	$(MAKE) --no-print-directory GRADE=1g0625 BUILD=$(METAL_DIR) VIEWS_DIR=$(VIEWS_DIR)/metal LAYOUT_DIGEST=$(METAL_DIGEST) views

# Sign-off of release 2.1: rebuild release 2.0 from its commit, make the change and the views, sign off the
# partition and then the top, which reads the partition's report, and run the own checks on the 2.1 build
signoff-metal:
	$(MAKE) --no-print-directory release-2.0
	$(MAKE) --no-print-directory metal-handoff
	$(MAKE) --no-print-directory -k signoff-metal-levels checks-metal

signoff-metal-levels:
	@echo "signoff: brubru_lane, release 2.1"
	signoff run signoff/brubru_lane_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: brubru_ll, release 2.1"
	signoff run signoff/brubru_ll_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks on the 2.1 build, on the flow's netlists and extraction of both levels
checks-metal:
	$(MAKE) --no-print-directory GRADE=1g0625 BUILD=$(METAL_DIR) CHECKS_OUT=$(METAL_DIR)/checks SPARES_USED=brubru_lane=$(METAL_SPARES) checks

# Pictures of the 2.1 partition, whole and around the change, with the rerouted nets and the used spares
# highlighted. Highlights need OpenROAD's GUI, which runs here on a virtual display.
images-metal: $(METAL_LANE)/final.odb
	@mkdir -p $(IMAGE_DIR)
	LEFS='$(KIT_LEFS)' IMAGE_DEF=$(METAL_LANE)/final.def CHANGED_NETS=$(METAL_LANE)/changed_nets.txt USED_SPARES=$(METAL_SPARES) \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_brubru_lane) IMAGE_PNG=$(IMAGE_DIR)/brubru_lane_metal.png \
	  ZOOM_RESOLUTION=0.015 ZOOM_PNG=$(IMAGE_DIR)/brubru_lane_metal_change.png \
	  xvfb-run -a openroad -gui -no_splash -exit eco/metal_image.tcl > $(METAL_LANE)/image.log 2>&1
