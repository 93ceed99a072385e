# Sign-off scripts for the targets that the sign-off command does not measure

CHECKS_OUT     ?= $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS         := gray-buses clocks slvt flat-timing scan-shift four-state latency spares gds-cells hold-buffers

# The spare-cell check has its fault in the partition's sign-off configuration, and no self-test
SELF_TESTS     := $(filter-out spares,$(CHECKS))
CHECKS_STAGES  := final eco route groute cts place
FLAT_MODES     ?= func shift
CHECK_LEVELS   ?= $(LEVELS)

# Design description and top limits of the speed grade, from which the latency run takes its core period
# and goals
ifeq ($(GRADE),1g25)
DESIGN_FILE    ?= designs/brubru_ll_1g25.json
TOP_LIMITS     ?= signoff/brubru_ll_1g25.limits.toml
else
DESIGN_FILE    ?= design.json
TOP_LIMITS     ?= signoff/brubru_ll.limits.toml
endif

CORNER_LIBS    = LIBS_slow='$(VIEW_LIBS_slow)' LIBS_fast='$(VIEW_LIBS_fast)'
FLAT_VIEWS     = FLAT_LEFS='$(KIT_LEFS)' RAM_LIBS='$(RAM_LIB)' $(CORNER_LIBS)

.PHONY: checks checks-self-test checks-snapshot check-latency-grade-case $(CHECKS:%=check-%) $(SELF_TESTS:%=self-test-%)

# Run every check past a failure, then show each one's verdict
checks:
	@$(MAKE) --no-print-directory -k $(CHECKS:%=check-%); status=$$?; \
	  echo "checks: verdicts"; \
	  for name in gray_buses clocks slvt_share flat_timing scan_shift four_state netlist_latency spares gds_cells hold_buffers; do \
	    cat $(CHECKS_OUT)/$$name.excerpt 2>/dev/null | grep -E "^[a-z_]+: (PASS|FAIL)" || echo "$$name: FAIL, no report"; \
	  done; \
	  exit $$status

checks-self-test: $(SELF_TESTS:%=self-test-%)

# Netlist and parasitics of each level's latest stage, for the flat checks and simulations
checks-snapshot:
	$(foreach level,$(LEVELS),$(call level_env,$(level)) ROUTER='$(ROUTER)' \
	  python3 scripts/checks_snapshot.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS) &&) true

# Launch delay and bit-to-bit spread of every Gray bus, in the partition's own layout and in each copy flat,
# and the bound of every other crossing
self-test-gray-buses:
	python3 scripts/gray_bus_report.py --self-test --out $(CHECKS_OUT)

check-gray-buses: self-test-gray-buses $(if $(filter brubru_ll,$(CHECK_LEVELS)),checks-snapshot)
	$(call level_env,brubru_lane) ROUTER='$(ROUTER)' $(FLAT_VIEWS) \
	  python3 scripts/gray_bus_report.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS) --levels $(CHECK_LEVELS)

# Clock insertion from the top pins and skew, flat across the hierarchy
self-test-clocks:
	python3 scripts/clock_report.py --self-test --out $(CHECKS_OUT)

check-clocks: self-test-clocks checks-snapshot
	ROUTER='$(ROUTER)' $(FLAT_VIEWS) python3 scripts/clock_report.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS)

# SLVT share of each level, and the channels between partitions, which the floorplan check measures
self-test-slvt:
	python3 scripts/check_slvt.py --self-test --out $(CHECKS_OUT)

check-slvt: self-test-slvt
	python3 scripts/check_slvt.py --build $(BUILD) --out $(CHECKS_OUT) --levels $(CHECK_LEVELS)
	$(if $(filter brubru_ll,$(CHECK_LEVELS)),@layout=$$(for stage in $(CHECKS_STAGES); do [ -f $(BUILD)/brubru_ll/$$stage.def ] && echo $(BUILD)/brubru_ll/$$stage.def && break; done); \
	  echo "channels: the floorplan check on $$layout"; \
	  python3 scripts/check_floorplan.py --level brubru_ll --lef $(LEFS_brubru_ll) --def $$layout)

# Setup and hold of the top and its partitions flat, in both modes at both corners
self-test-flat-timing:
	python3 scripts/flat_timing.py --self-test --out $(CHECKS_OUT)

check-flat-timing: self-test-flat-timing checks-snapshot
	ROUTER='$(ROUTER)' $(FLAT_VIEWS) python3 scripts/flat_timing.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS) \
	  --modes $(FLAT_MODES)

# A pattern shifted through every scan chain of both levels' netlists
self-test-scan-shift:
	python3 scripts/scan_shift.py --self-test --out $(CHECKS_OUT)

check-scan-shift: self-test-scan-shift checks-snapshot
	VERILATE='$(VERILATE)' $(CORNER_LIBS) python3 scripts/scan_shift.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS)

# Four-state simulation of the top's netlist, with no control output unknown after reset and no data bit
# unknown while its valid is high
self-test-four-state:
	python3 scripts/four_state.py --self-test --out $(CHECKS_OUT)

check-four-state: self-test-four-state checks-snapshot
	SIM='$(SIM)' $(CORNER_LIBS) python3 scripts/four_state.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS)

# The bench's latency run on the RTL, the partition's netlist, and both levels' netlists
self-test-latency:
	python3 scripts/netlist_latency.py --self-test --out $(CHECKS_OUT)

check-latency: self-test-latency checks-snapshot
	VERILATE='$(VERILATE)' $(CORNER_LIBS) python3 scripts/netlist_latency.py --build $(BUILD) --out $(CHECKS_OUT) --threads $(CHECKS_THREADS) \
	  --design $(DESIGN_FILE) --limits $(TOP_LIMITS)

# One layout of each cell in each level's merged GDS, each kit cell equal to the kit's. The SRAM ships no
# GDS, so it is referenced without one.
GDS_CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CHECK_EMPTY  := fakeregfile_64x64

self-test-gds-cells:
	$(GDS_CHECK_PYTHON) scripts/check_gds_cells.py --self-test --out $(CHECKS_OUT) --kit $(GDS_CELLS)

check-gds-cells: self-test-gds-cells
	$(GDS_CHECK_PYTHON) scripts/check_gds_cells.py --gds $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/final.gds) \
	  --kit $(GDS_CELLS) --empty '$(GDS_CHECK_EMPTY)' --out $(CHECKS_OUT)

# Hold buffers of each level against the goals of revision 2.2, which have no sign-off figure: the flow's
# own bound of 700 in the partition, and release 2.1's 1,689 at the top
HOLD_BUFFER_BOUNDS ?= brubru_lane=700 brubru_ll=1689

self-test-hold-buffers:
	python3 scripts/check_hold_buffers.py --self-test

check-hold-buffers: self-test-hold-buffers
	python3 scripts/check_hold_buffers.py --def $(foreach level,$(CHECK_LEVELS),$(level)=$(BUILD)/$(level)/final.def) \
	  --bound $(HOLD_BUFFER_BOUNDS) --out $(CHECKS_OUT)

# The latency run on one build's netlists at both grades. Release 2.1's netlists miss the 1.25 GHz grade's
# transmit bound and meet the 1.0625 GHz one, so on them this passes only while the check takes the period
# and goals from the grade. The bench stops at its first word over the bound, so the miss at 800 ps is
# either its own failure or the figure over the goal.
GRADE_CASE_OUT ?= $(CHECKS_OUT)/latency_grade_case

# Run the latency check of one grade into a folder of its own
define grade_case_run
	@echo "latency grade case: GRADE=$(1) on $(BUILD), log in $(GRADE_CASE_OUT)/$(2).log"
	@$(MAKE) --no-print-directory GRADE=$(1) BUILD=$(BUILD) CHECKS_OUT=$(GRADE_CASE_OUT)/$(2) check-latency \
	  > $(GRADE_CASE_OUT)/$(2).log 2>&1; echo $$? > $(GRADE_CASE_OUT)/$(2).status
	@grep -h "^core_clk at" $(GRADE_CASE_OUT)/$(2)/netlist_latency.rpt || true
	@cat $(GRADE_CASE_OUT)/$(2)/netlist_latency.excerpt 2>/dev/null || echo "  no report"
endef

check-latency-grade-case:
	@mkdir -p $(GRADE_CASE_OUT)
	$(call grade_case_run,1g25,800)
	$(call grade_case_run,1g0625,941)
	@if [ "$$(cat $(GRADE_CASE_OUT)/800.status)" = 0 ]; then \
	  echo "latency grade case: FAIL, the run at 800 ps passed"; exit 1; \
	elif ! grep -Eq "^  miss: .*(transmit latency [0-9.]+ ns, bound|tx_latency_ns [0-9.]+ \(at most)" $(GRADE_CASE_OUT)/800/netlist_latency.rpt; then \
	  echo "latency grade case: FAIL, the run at 800 ps failed, but not on transmit latency"; exit 1; \
	elif [ "$$(cat $(GRADE_CASE_OUT)/941.status)" != 0 ]; then \
	  echo "latency grade case: FAIL, the run at 941 ps failed"; exit 1; \
	fi; \
	echo "latency grade case: PASS, transmit latency misses its bound at 800 ps and meets it at 941 ps"
