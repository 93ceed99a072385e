# Released versions, rebuilt from their own commits

RELEASES        := 1.0 1.1 1.2 2.0 2.1 2.2 2.4 2.5
RELEASES_DIR    := $(BUILD)/releases
RELEASE_THREADS ?= $(THREADS)
RELEASE_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Release commits. 1.0's layout inputs and views are those of c7984c3, on which it closed.
RELEASE_COMMIT_1.0 := 789d479
RELEASE_COMMIT_1.1 := a1fdac5
RELEASE_COMMIT_1.2 := f6b262a
RELEASE_COMMIT_2.0 := 42e0002
RELEASE_COMMIT_2.1 := 03ed938
RELEASE_COMMIT_2.2 := 8fb0e4a
RELEASE_COMMIT_2.4 := 54b5d1f
RELEASE_COMMIT_2.5 := fe4de6e

# The commits that each release's views name. The release commits' Makefiles find them with git log,
# which an exported tree has no history for, so they are given on the command line.
RELEASE_STAMPS_1.0 := HANDOFF_COMMIT=5a55a6e
RELEASE_STAMPS_1.1 := $(RELEASE_STAMPS_1.0) ECO_COMMIT=d3dc187
RELEASE_STAMPS_1.2 := $(RELEASE_STAMPS_1.1) GRID_COMMIT=b05c884
# 2.0's and 2.1's views name a digest of their inputs' contents, which needs no history
RELEASE_STAMPS_2.0 :=
RELEASE_STAMPS_2.1 :=
RELEASE_STAMPS_2.2 :=
RELEASE_STAMPS_2.4 :=
RELEASE_STAMPS_2.5 :=

# Goals of the release's own make, in order
RELEASE_GOALS_1.0 := flow handoff
RELEASE_GOALS_1.1 := flow eco-handoff
RELEASE_GOALS_1.2 := flow eco-handoff grid-handoff
RELEASE_GOALS_2.0 := flow handoff
RELEASE_GOALS_2.1 := metal metal-handoff
RELEASE_GOALS_2.2 := flow handoff
RELEASE_GOALS_2.4 := flow handoff
RELEASE_GOALS_2.5 := flow handoff

# Releases made on the routed build of an earlier one. Their make reads it from build/releases/VERSION,
# which is linked to this checkout's release build of that version, so that release is built first.
RELEASE_BASE_2.1 := 2.0

release-2.1: release-$(RELEASE_BASE_2.1)

# Files of each release build that its list holds, and its committed views beside the hand-off folders
RELEASE_FILES_1.0 := brubru_lane/final.def brubru_ll/final.def handoff/brubru_lane/* handoff/brubru_ll/*
RELEASE_FILES_1.1 := eco/brubru_lane/final.def eco/brubru_ll/final.def eco/handoff/brubru_lane/* eco/handoff/brubru_ll/*
RELEASE_FILES_1.2 := grid/brubru_ll/final.def grid/handoff/brubru_ll/*
RELEASE_FILES_2.0 := $(RELEASE_FILES_1.0)
RELEASE_FILES_2.1 := metal/brubru_lane/final.def metal/brubru_ll/final.def metal/handoff/brubru_lane/* metal/handoff/brubru_ll/*
RELEASE_FILES_2.2 := $(RELEASE_FILES_1.0)
RELEASE_FILES_2.4 := $(RELEASE_FILES_1.0)
RELEASE_FILES_2.5 := $(RELEASE_FILES_1.0)

RELEASE_VIEWS_1.0 := views/brubru_lane=handoff/brubru_lane views/brubru_ll=handoff/brubru_ll
RELEASE_VIEWS_1.1 := views/eco/brubru_lane=eco/handoff/brubru_lane views/eco/brubru_ll=eco/handoff/brubru_ll
RELEASE_VIEWS_1.2 := views/grid/brubru_ll=grid/handoff/brubru_ll
RELEASE_VIEWS_2.0 := $(RELEASE_VIEWS_1.0)
RELEASE_VIEWS_2.1 := views/metal/brubru_lane=metal/handoff/brubru_lane views/metal/brubru_ll=metal/handoff/brubru_ll
RELEASE_VIEWS_2.2 := $(RELEASE_VIEWS_1.0)
RELEASE_VIEWS_2.4 := $(RELEASE_VIEWS_1.0)
RELEASE_VIEWS_2.5 := $(RELEASE_VIEWS_1.0)

# The release's make must see none of this checkout's command line or exports
RELEASE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES GNUMAKEFLAGS PLATFORM_DIR THREADS PNR_LIBS DONT_USE \
	GRADE CORE_PERIOD SCAN_CORE_ARRIVAL SCAN_LANE_ARRIVAL HOOK_FLOORPLAN HOOK_GLOBAL HOOK_PLACE HOOK_CTS HOOK_GROUTE HOOK_ROUTE HOOK_ECO

# The release's own make in its source tree, where build links to the release's build folder
release_make = cd $(RELEASES_DIR)/$(1)/src && env $(RELEASE_UNSET:%=-u %) $(MAKE) --no-print-directory BUILD=build \
	THREADS=$(RELEASE_THREADS) ECO_THREADS=$(RELEASE_THREADS) GRID_THREADS=$(RELEASE_THREADS) METAL_THREADS=$(RELEASE_THREADS) \
	$(RELEASE_STAMPS_$(1))

release_views = $(foreach pair,$(RELEASE_VIEWS_$(1)), \
	$(RELEASES_DIR)/$(1)/src/$(word 1,$(subst =, ,$(pair)))=$(RELEASES_DIR)/$(1)/build/$(word 2,$(subst =, ,$(pair))))

.PHONY: releases $(RELEASES:%=release-%) $(RELEASES:%=release-compare-%) $(RELEASES:%=release-sums-%)

releases: $(RELEASES:%=release-%)

# Export the release commit, build it with its own make, then compare
$(RELEASES:%=release-%): release-%: FORCE
	@git rev-parse --git-dir > /dev/null 2>&1 && git cat-file -e $(RELEASE_COMMIT_$*)^{commit} 2> /dev/null || \
	  { echo "release-$*: commit $(RELEASE_COMMIT_$*) is not in this repository, as in a shallow clone or an export; fetch it first"; exit 1; }
	@echo "release $*: sources of $(RELEASE_COMMIT_$*) in $(RELEASES_DIR)/$*/src"
	rm -rf $(RELEASES_DIR)/$*
	mkdir -p $(RELEASES_DIR)/$*/src $(RELEASES_DIR)/$*/build
	git archive $(RELEASE_COMMIT_$*) | tar -x -C $(RELEASES_DIR)/$*/src
	ln -s ../build $(RELEASES_DIR)/$*/src/build
	$(if $(RELEASE_BASE_$*),mkdir -p $(RELEASES_DIR)/$*/build/releases && \
	  ln -s ../../../$(RELEASE_BASE_$*) $(RELEASES_DIR)/$*/build/releases/$(RELEASE_BASE_$*))
	@start=$$(date +%s); \
	$(foreach goal,$(RELEASE_GOALS_$*),echo "release $*: make $(goal) at $$(date +%H:%M:%S), $(RELEASE_STAMPS_$*)"; \
	  ($(call release_make,$*) $(goal)) || { echo "release $*: FAIL, make $(goal) of $(RELEASE_COMMIT_$*) failed"; exit 1; };) \
	echo "release $*: built in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory release-compare-$*

# Compare a release build with its list and its commit's views
$(RELEASES:%=release-compare-%): release-compare-%: FORCE
	@echo "release $*: the build in $(RELEASES_DIR)/$*/build against releases/$*.sha256 and the views of $(RELEASE_COMMIT_$*)"
	$(RELEASE_PYTHON) scripts/release_sums.py check --list releases/$*.sha256 --build $(RELEASES_DIR)/$*/build \
	  --views $(call release_views,$*)

# Write a release's list from a release build, by default the one that release-% made
RELEASE_SUMS_BUILD ?= $(RELEASES_DIR)/$*/build
RELEASE_SUMS_NOTE  ?=

$(RELEASES:%=release-sums-%): release-sums-%: FORCE
	@mkdir -p releases
	$(RELEASE_PYTHON) scripts/release_sums.py write --release $* --commit $(RELEASE_COMMIT_$*) --build $(RELEASE_SUMS_BUILD) \
	  --note '$(RELEASE_SUMS_NOTE)' --out releases/$*.sha256 $(RELEASE_FILES_$*)
