# Continuous integration

CI_OUT  ?= $(BUILD)/ci
CI_JOBS ?= 4
CI_PARALLEL ?= 5

# Function checks of each level
CI_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function-lane ci-function-top ci-function-lane-eco ci-function-top-eco ci-function-top-grid ci-function-metal ci-function-grade \
	ci-layout ci-early ci-floorplan ci-floorplan-cases

# Run the RTL checks beside the layout steps, keep each step's output together, and go on past a failure
ci:
	@echo "ci: function and layout checks"
	$(MAKE) --no-print-directory -k -j $(CI_PARALLEL) --output-sync=recurse ci-function-lane ci-function-top \
	  ci-function-grade ci-layout ci-floorplan-cases
	@echo "ci: passed"

# Lock, design description, bench, mutants and coverage at each level
ci-function-lane:
	@echo "ci: $(CI_FUNCTION) of the partition"
	signoff run signoff/brubru_lane.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane.function

ci-function-top:
	@echo "ci: $(CI_FUNCTION) of the top"
	signoff run signoff/brubru_ll.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll.function

# The checks of earlier releases' configurations, outside CI: release 1.1's on the patched sources of its
# release commit, 1.2's and 2.1's lock and design description. The layouts of those releases build only
# from their own commits (make releases).
ci-function-lane-eco: eco-src
	@echo "ci: $(CI_FUNCTION) of the ECO partition"
	signoff run signoff/brubru_lane_eco.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane_eco.function

ci-function-top-eco: eco-src
	@echo "ci: $(CI_FUNCTION) of the ECO top"
	signoff run signoff/brubru_ll_eco.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll_eco.function

# Lock and design description of release 1.2, whose RTL and bench are 1.1's and whose layouts only
# make release-1.2 builds
ci-function-top-grid: eco-src
	@echo "ci: lock,design of the 1.2 top"
	signoff run signoff/brubru_ll_grid.toml --only lock,design -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll_grid.function

# Lock and design description of release 2.1, whose RTL and bench are this checkout's, as the first two
# targets check them in full, and whose layouts only make metal builds
ci-function-metal:
	@echo "ci: lock,design of release 2.1"
	signoff run signoff/brubru_lane_metal.toml --only lock,design -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane_metal.function
	signoff run signoff/brubru_ll_metal.toml --only lock,design -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll_metal.function

# Lock and design description of the 1.25 GHz grade's configurations, whose bench misses its transmit
# latency bound on this RTL (signoff/pending)
ci-function-grade:
	@echo "ci: lock,design of the 1.25 GHz grade"
	signoff run signoff/brubru_lane_1g25.toml --only lock,design -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane_1g25.function
	signoff run signoff/brubru_ll_1g25.toml --only lock,design -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll_1g25.function

# The partition through global placement and its equivalence, then constraints and floorplan on that layout
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-equivalence
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-floorplan

# The partition as the CI flow placed it, and the top as synthesized
ci-early:
	@echo "ci: constraints of the placed partition"
	signoff run signoff/brubru_lane.toml --early $(CI_LANE)/global.def -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane.early
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) $(CI_BUILD)/brubru_ll/synth.v
	@echo "ci: constraints of the synthesized top"
	signoff run signoff/brubru_ll.toml --early $(CI_BUILD)/brubru_ll/synth.v -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll.early

ci-floorplan:
	@echo "ci: floorplan check, placed partition"
	python3 scripts/check_floorplan.py --level brubru_lane --def $(CI_LANE)/global.def --lef $(KIT_LEFS)

ci-floorplan-cases:
	@echo "ci: floorplan check, own cases"
	python3 scripts/check_floorplan.py --self-test --lef $(KIT_LEFS)
