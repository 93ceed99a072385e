# Power, cells and area of both levels by cause, from a level's database and its sign-off run

# The defaults are release 1.2: the 1.1 partition and the 1.2 top, and the sign-off runs whose folders hold
# them. Name a 2.0 build's databases and runs on the command line.
BREAKDOWN_OUT          ?= $(BUILD)/breakdown
BREAKDOWN_THREADS      ?= 4
BREAKDOWN_LANE         ?= build/eco/brubru_lane
BREAKDOWN_TOP          ?= build/grid/brubru_ll
BREAKDOWN_LANE_SIGNOFF ?= build/signoff/brubru_lane_eco
BREAKDOWN_TOP_SIGNOFF  ?= build/signoff/brubru_ll_grid
BREAKDOWN_LANE_RUN     ?= lane_eco_record
BREAKDOWN_TOP_RUN      ?= top_grid_whole
BREAKDOWN_LANE_VIEW    ?= $(BREAKDOWN_LANE)/abstract/brubru_lane_slow.lib
BREAKDOWN_TOP_CONFIG   ?= signoff/brubru_ll_grid.toml
BREAKDOWN_SLACK_PS     ?= 100

breakdown_common = ROUTER='$(ROUTER)' python3 scripts/breakdown.py --threads $(BREAKDOWN_THREADS) \
	--slack-margin $(BREAKDOWN_SLACK_PS)

.PHONY: breakdown breakdown-lane breakdown-top

breakdown: breakdown-lane breakdown-top

breakdown-lane:
	$(breakdown_common) --level brubru_lane --run $(BREAKDOWN_LANE_RUN) \
	  --odb $(BREAKDOWN_LANE)/final.odb --spef $(BREAKDOWN_LANE)/final.spef --sdc $(SDC_brubru_lane) \
	  --libs $(VIEW_LIBS_slow) $(RAM_LIB) --signoff $(BREAKDOWN_LANE_SIGNOFF) \
	  --scan-chains $(BREAKDOWN_LANE)/scan_chains.rpt --out $(BREAKDOWN_OUT)/brubru_lane

# The top counts each partition at its own run's power, so it reads the partition's report too
breakdown-top:
	$(breakdown_common) --level brubru_ll --run $(BREAKDOWN_TOP_RUN) \
	  --odb $(BREAKDOWN_TOP)/final.odb --spef $(BREAKDOWN_TOP)/final.spef --sdc $(SDC_brubru_ll) \
	  --libs $(VIEW_LIBS_slow) $(RAM_LIB) $(BREAKDOWN_LANE_VIEW) --signoff $(BREAKDOWN_TOP_SIGNOFF) \
	  --scan-chains $(BREAKDOWN_TOP)/scan_chains.rpt \
	  --partition-report $(BREAKDOWN_LANE_SIGNOFF)/report.json --partition-run $(BREAKDOWN_LANE_RUN) \
	  --ir-net VSS --config $(BREAKDOWN_TOP_CONFIG) --out $(BREAKDOWN_OUT)/brubru_ll

# Release 2.0: its build and record runs, then its tables set against those of 1.2 in the recovery record
BREAKDOWN_2_0_OUT ?= $(BUILD)/breakdown_2_0

.PHONY: breakdown-2.0 breakdown-compare

breakdown-2.0:
	$(MAKE) --no-print-directory breakdown BREAKDOWN_OUT=$(BREAKDOWN_2_0_OUT) \
	  BREAKDOWN_LANE=$(BUILD)/brubru_lane BREAKDOWN_LANE_SIGNOFF=$(BUILD)/signoff/brubru_lane BREAKDOWN_LANE_RUN=lane_record_2_0 \
	  BREAKDOWN_TOP=$(BUILD)/brubru_ll BREAKDOWN_TOP_SIGNOFF=$(BUILD)/signoff/brubru_ll BREAKDOWN_TOP_RUN=top_record_2_0 \
	  BREAKDOWN_TOP_CONFIG=signoff/brubru_ll.toml
	$(MAKE) --no-print-directory breakdown-compare

breakdown-compare:
	python3 scripts/compare_breakdown.py --record runs/recovery_2_0.rst --new $(BREAKDOWN_2_0_OUT) \
	  --figures runs/signoff.csv --old-names brubru_lane_eco brubru_ll_grid --new-names brubru_lane brubru_ll \
	  --old-runs lane_eco_record top_grid_whole --new-runs lane_record_2_0 top_record_2_0 \
	  --out $(BREAKDOWN_2_0_OUT)/compare.rst

# Hold buffers of the top by the check that needs each and by the ends of its path. The default is the
# routed top of release 2.0, which release 2.1 keeps, with the partition views that it was built against.
# With HOLD_BREAKDOWN_SPEF empty, a stage before routing is timed on parasitics estimated from placement.
HOLD_BREAKDOWN_OUT   ?= $(BUILD)/hold_breakdown
HOLD_BREAKDOWN_LABEL ?= release 2.0 top
HOLD_BREAKDOWN_ODB   ?= build/releases/2.0/build/brubru_ll/final.odb
HOLD_BREAKDOWN_SPEF  ?= build/releases/2.0/build/brubru_ll/final.spef
HOLD_BREAKDOWN_LANE  ?= build/releases/2.0/build/brubru_lane/abstract

.PHONY: hold-breakdown

hold-breakdown:
	ROUTER='$(ROUTER)' python3 scripts/hold_breakdown.py --label '$(HOLD_BREAKDOWN_LABEL)' --threads $(BREAKDOWN_THREADS) \
	  --odb $(HOLD_BREAKDOWN_ODB) $(if $(HOLD_BREAKDOWN_SPEF),--spef $(HOLD_BREAKDOWN_SPEF)) \
	  --func-sdc $(SDC_brubru_ll) --shift-sdc constraints/brubru_ll.shift.sdc --margin $(HOLD_MARGIN) \
	  --slow-libs $(VIEW_LIBS_slow) $(RAM_LIB) $(HOLD_BREAKDOWN_LANE)/brubru_lane_slow.lib \
	  --fast-libs $(VIEW_LIBS_fast) $(RAM_LIB) $(HOLD_BREAKDOWN_LANE)/brubru_lane_fast.lib \
	  --out $(HOLD_BREAKDOWN_OUT)
