# Continuous integration

CI_OUT  ?= $(BUILD)/ci
CI_JOBS ?= 4

.PHONY: ci ci-function ci-layout ci-early ci-floorplan

# Run the RTL checks beside the layout steps, each group's output kept together
ci:
	@echo "ci: function and layout checks"
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-function ci-layout
	@echo "ci: passed"

# Lock, design description and bench at both levels
ci-function:
	@echo "ci: lock, design and bench of the partition"
	signoff run signoff/brubru_lane.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane.function
	@echo "ci: lock, design and bench of the top"
	signoff run signoff/brubru_ll.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll.function

# The partition through global placement, its equivalence, then constraints and floorplan
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-eqcheck
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-floorplan

ci-early: $(BUILD)/brubru_lane/global.odb $(BUILD)/brubru_ll/synth.v
	@echo "ci: constraints of the placed partition"
	signoff run signoff/brubru_lane.toml --early $(BUILD)/brubru_lane/global.def -j $(CI_JOBS) --out $(CI_OUT)/brubru_lane.early
	@echo "ci: constraints of the synthesized top"
	signoff run signoff/brubru_ll.toml --early $(BUILD)/brubru_ll/synth.v -j $(CI_JOBS) --out $(CI_OUT)/brubru_ll.early

ci-floorplan: $(BUILD)/brubru_lane/global.odb
	@echo "ci: floorplan check, own cases"
	python3 scripts/check_floorplan.py --self-test --lef $(KIT_LEFS)
	@echo "ci: floorplan check, placed partition"
	python3 scripts/check_floorplan.py --level brubru_lane --def $(BUILD)/brubru_lane/global.def --lef $(KIT_LEFS)
