# Reports of a supply metal change between two tops named as in mk/grid.mk: pictures of their M8 and
# M9, the masks that differ between their GDS files, and the signal nets' wires in their DEFs

.PHONY: images-supply mask-diff nets-diff

SUPPLY_TOPS ?= 1_1 1_2

images-supply:
	@$(call grid_needs,$(foreach top,$(SUPPLY_TOPS),$(TOP_DIR_$(top))/final.def $(LANE_LEF_$(top))))
	@mkdir -p $(IMAGE_DIR) $(GRID_REPORTS)
	$(foreach top,$(SUPPLY_TOPS), \
	  QT_QPA_PLATFORM=offscreen LEFS='$(KIT_LEFS) $(LANE_LEF_$(top))' \
	    IMAGE_DEF=$(TOP_DIR_$(top))/final.def IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_brubru_ll) \
	    IMAGE_PNG=$(IMAGE_DIR)/brubru_ll_supply_$(top).png \
	    openroad -no_init -no_splash -exit scripts/supply_image.tcl > $(GRID_REPORTS)/image_supply_$(top).log 2>&1 &&) true

# Masks of the new top's GDS against the old one's. Those listed as the same must not differ, which for
# 1.2 against 1.1 is every mask up to M7.
MASK_OLD   ?= 1_1
MASK_NEW   ?= 1_2
SAME_MASKS ?= M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

mask-diff:
	@$(call grid_needs,$(TOP_DIR_$(MASK_OLD))/final.gds $(TOP_DIR_$(MASK_NEW))/final.gds)
	@mkdir -p $(GRID_REPORTS)
	python3 scripts/mask_diff.py --old $(TOP_DIR_$(MASK_OLD))/final.gds --new $(TOP_DIR_$(MASK_NEW))/final.gds --top brubru_ll \
	  --same $(SAME_MASKS) --report $(GRID_REPORTS)/mask_diff_$(MASK_OLD)_$(MASK_NEW).rpt

# Signal nets of the new top's DEF against the old one's, wires and vias included. For 1.2 against 1.1
# they must be the same, since only the supply nets change.
NETS_OLD ?= $(TOP_DIR_1_1)/final.def
NETS_NEW ?= $(TOP_DIR_1_2)/final.def

nets-diff:
	@$(call grid_needs,$(NETS_OLD) $(NETS_NEW))
	@mkdir -p $(GRID_REPORTS)
	awk '/^NETS /,/^END NETS/' $(NETS_OLD) > $(GRID_REPORTS)/nets_old.txt
	awk '/^NETS /,/^END NETS/' $(NETS_NEW) > $(GRID_REPORTS)/nets_new.txt
	@[ -s $(GRID_REPORTS)/nets_old.txt ] && [ -s $(GRID_REPORTS)/nets_new.txt ] || { echo "nets-diff: FAIL, a DEF has no NETS section"; exit 1; }
	@if cmp -s $(GRID_REPORTS)/nets_old.txt $(GRID_REPORTS)/nets_new.txt; then \
	  echo "nets-diff: PASS, $$(sed -n 1p $(GRID_REPORTS)/nets_new.txt | cut -d' ' -f2) signal nets of $(NETS_NEW) are routed as in $(NETS_OLD)"; \
	else \
	  echo "nets-diff: FAIL, signal nets differ: $$(diff $(GRID_REPORTS)/nets_old.txt $(GRID_REPORTS)/nets_new.txt | grep -c '^[<>] *- ') net lines"; exit 1; \
	fi
