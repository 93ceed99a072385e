# Reports of release 2.1 against 2.0 for the release notes

# Each build folder holds the partition and the top as the flow names them, and the hand-off. Release 2.0
# is the build of make release-2.0, and 2.1 the build of the metal change.
METAL_OLD_BUILD      ?= $(RELEASES_DIR)/2.0/build
METAL_NEW_BUILD      ?= $(BUILD)/metal
METAL_OLD_NAME       ?= 2.0
METAL_NEW_NAME       ?= 2.1
METAL_REPORTS        ?= $(METAL_NEW_BUILD)/reports
METAL_REPORT_THREADS ?= 4
METAL_PYTHON         ?= $(or $(PYTHON_EXE),python3)

# Masks that the change must leave as they are, beside every base layer. The changed nets are routed on
# M1 to M4, so V4 and everything above stay.
METAL_SAME_MASKS ?= V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9

METAL_LANE_LEF = handoff/brubru_lane/brubru_lane.lef

# Stop unless each named file is there
metal_reports_needs = for file in $(1); do \
	  [ -s $$file ] || { echo "$@: FAIL, $$file is missing; build release 2.0 with make release-2.0 and 2.1 with make metal-handoff"; exit 1; }; \
	done

.PHONY: metal-reports metal-mask-diff metal-nets-diff metal-lef-diff

metal-reports: metal-mask-diff metal-nets-diff metal-lef-diff

# Masks of the partition, then the top's own shapes and the partition's contents inside it. The top's
# comparison reads the partition's summary, so a stale one is removed first.
metal-mask-diff:
	@$(call metal_reports_needs,$(foreach build,$(METAL_OLD_BUILD) $(METAL_NEW_BUILD),$(build)/brubru_lane/final.gds $(build)/brubru_ll/final.gds))
	@mkdir -p $(METAL_REPORTS)
	rm -f $(METAL_REPORTS)/mask_diff_brubru_lane.json
	@status=0; \
	echo "metal-mask-diff: brubru_lane"; \
	$(METAL_PYTHON) scripts/mask_diff.py --old $(METAL_OLD_BUILD)/brubru_lane/final.gds --new $(METAL_NEW_BUILD)/brubru_lane/final.gds \
	  --top brubru_lane --same $(METAL_SAME_MASKS) --base --threads $(METAL_REPORT_THREADS) \
	  --summary $(METAL_REPORTS)/mask_diff_brubru_lane.json --report $(METAL_REPORTS)/mask_diff_brubru_lane.rpt || status=1; \
	echo "metal-mask-diff: brubru_ll"; \
	$(METAL_PYTHON) scripts/mask_diff.py --old $(METAL_OLD_BUILD)/brubru_ll/final.gds --new $(METAL_NEW_BUILD)/brubru_ll/final.gds \
	  --top brubru_ll --partition brubru_lane --expect $(METAL_REPORTS)/mask_diff_brubru_lane.json \
	  --same $(METAL_SAME_MASKS) --base --threads $(METAL_REPORT_THREADS) \
	  --summary $(METAL_REPORTS)/mask_diff_brubru_ll.json --report $(METAL_REPORTS)/mask_diff_brubru_ll.rpt || status=1; \
	[ $$status = 0 ] && echo "metal-mask-diff: PASS, reports in $(METAL_REPORTS)" || \
	  { echo "metal-mask-diff: FAIL, see $(METAL_REPORTS)/mask_diff_brubru_lane.rpt and mask_diff_brubru_ll.rpt"; exit 1; }

# Nets of the partition with their pins, and its outline, cells, pins and supply wires, which must be equal
metal-nets-diff:
	@$(call metal_reports_needs,$(METAL_OLD_BUILD)/brubru_lane/final.def $(METAL_NEW_BUILD)/brubru_lane/final.def)
	@mkdir -p $(METAL_REPORTS)
	$(METAL_PYTHON) scripts/nets_diff.py --old $(METAL_OLD_BUILD)/brubru_lane/final.def --new $(METAL_NEW_BUILD)/brubru_lane/final.def \
	  --old-name $(METAL_OLD_NAME) --new-name $(METAL_NEW_NAME) --report $(METAL_REPORTS)/nets_diff_brubru_lane.rpt

# Hand-off abstract of the partition. Only the first line may differ, and only if both files begin with the
# stamp comment, which names the layout inputs digest.
metal-lef-diff:
	@$(call metal_reports_needs,$(METAL_OLD_BUILD)/$(METAL_LANE_LEF) $(METAL_NEW_BUILD)/$(METAL_LANE_LEF))
	@mkdir -p $(METAL_REPORTS)
	@report=$(METAL_REPORTS)/lef_diff_brubru_lane.rpt; \
	{ echo "Abstract of brubru_lane, $(METAL_NEW_BUILD)/$(METAL_LANE_LEF) against $(METAL_OLD_BUILD)/$(METAL_LANE_LEF)"; \
	  echo "Written by mk/metal_reports.mk (make metal-lef-diff)"; echo; } > $$report; \
	for file in $(METAL_OLD_BUILD)/$(METAL_LANE_LEF) $(METAL_NEW_BUILD)/$(METAL_LANE_LEF); do \
	  head -n 1 $$file | grep -q '^# brubru_lane abstract written by .* digest ' || \
	    { echo "metal-lef-diff: FAIL, $$file does not begin with the stamp line" | tee -a $$report; exit 1; }; \
	done; \
	old=$(METAL_REPORTS)/lef_body_$(METAL_OLD_NAME).lef; new=$(METAL_REPORTS)/lef_body_$(METAL_NEW_NAME).lef; \
	sed '1s/.*/# stamp line, not compared/' $(METAL_OLD_BUILD)/$(METAL_LANE_LEF) > $$old; \
	sed '1s/.*/# stamp line, not compared/' $(METAL_NEW_BUILD)/$(METAL_LANE_LEF) > $$new; \
	diff $$old $$new >> $$report; same=$$?; \
	lines=$$(($$(wc -l < $$new) - 1)); rm -f $$old $$new; \
	if [ $$same = 0 ]; then \
	  echo "metal-lef-diff: PASS, the $$lines lines after the stamp are the same" | tee -a $$report; \
	else \
	  echo "metal-lef-diff: FAIL, differing lines after the stamp, $$(grep -c '^<' $$report) in $(METAL_OLD_NAME) and $$(grep -c '^>' $$report) in $(METAL_NEW_NAME), listed in $$report" | tee -a $$report; \
	  grep '^[<>]' $$report | head -n 20; exit 1; \
	fi
