# Sources of release 1.1 for its sign-off configurations

# The 1.1 designs (designs/*_eco.json) read the patched copy in build/eco/src. It is made as release
# 1.1 made it, from the release commit's sources and patch, so that the 1.1 configurations keep
# checking 1.1 while rtl/ moves on. The 1.1 layouts are built by make release-1.1 alone.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_RELEASE  = $(RELEASE_COMMIT_1.1)
ECO_PATCH   := eco/event_toggles.patch
ECO_COPY    := rtl macros tb tests scripts model

.PHONY: eco-src eco-unit

eco-src: $(ECO_SRC)/patched

# Export the release's sources and apply its patch
$(ECO_SRC)/patched: FORCE
	@git cat-file -e $(ECO_RELEASE)^{commit} 2> /dev/null || \
	  { echo "eco-src: commit $(ECO_RELEASE) is not in this repository, as in a shallow clone or an export; fetch it first"; exit 1; }
	$(call run_stage,mk/eco.mk,$(ECO_RELEASE) $(ECO_COPY),1.1 sources,eco, \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && git archive $(ECO_RELEASE) $(ECO_COPY) | tar -x -C $(ECO_SRC) && \
	  git show $(ECO_RELEASE):$(ECO_PATCH) | patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch > $(ECO_DIR)/patch.log && \
	  cat $(ECO_DIR)/patch.log && touch $@)

# The unit benches of release 1.1
eco-unit: eco-src
	python3 $(ECO_SRC)/tests/unit/run.py --build-dir $(ECO_DIR)/unit --seed $(UNIT_SEED) $(UNIT_BENCHES)
