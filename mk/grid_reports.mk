# Reports of the 1.2 change: pictures of the top's supply metal on M8 and M9 in 1.1 and 1.2, the masks
# that differ between the two GDS files, and the signal nets' wires in the two DEFs

.PHONY: images-supply mask-diff nets-diff

images-supply: grid-top
	@mkdir -p $(IMAGE_DIR)
	$(foreach release,1_1:$(ECO_TOP) 1_2:$(GRID_TOP), \
	  QT_QPA_PLATFORM=offscreen LEFS='$(KIT_LEFS) $(ECO_LANE)/abstract/brubru_lane.lef' \
	    IMAGE_DEF=$(word 2,$(subst :, ,$(release)))/final.def IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_brubru_ll) \
	    IMAGE_PNG=$(IMAGE_DIR)/brubru_ll_supply_$(word 1,$(subst :, ,$(release))).png \
	    openroad -no_init -no_splash -exit scripts/supply_image.tcl > $(GRID_DIR)/image_supply_$(word 1,$(subst :, ,$(release))).log 2>&1 &&) true

# Masks of the 1.2 top's GDS against 1.1's. Every mask up to M7 must be the same.
GRID_SAME_MASKS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

mask-diff: grid-top
	python3 scripts/mask_diff.py --old $(ECO_TOP)/final.gds --new $(GRID_TOP)/final.gds --top brubru_ll \
	  --same $(GRID_SAME_MASKS) --report $(GRID_DIR)/mask_diff.rpt

# Signal nets of the 1.2 top's DEF against 1.1's, wires and vias included. They must be the same, since
# only the supply nets change.
NETS_OLD ?= $(ECO_TOP)/final.def
NETS_NEW ?= $(GRID_TOP)/final.def

nets-diff:
	@mkdir -p $(GRID_DIR)
	awk '/^NETS /,/^END NETS/' $(NETS_OLD) > $(GRID_DIR)/nets_old.txt
	awk '/^NETS /,/^END NETS/' $(NETS_NEW) > $(GRID_DIR)/nets_new.txt
	@[ -s $(GRID_DIR)/nets_old.txt ] && [ -s $(GRID_DIR)/nets_new.txt ] || { echo "nets-diff: FAIL, a DEF has no NETS section"; exit 1; }
	@if cmp -s $(GRID_DIR)/nets_old.txt $(GRID_DIR)/nets_new.txt; then \
	  echo "nets-diff: PASS, $$(sed -n 1p $(GRID_DIR)/nets_new.txt | cut -d' ' -f2) signal nets of $(NETS_NEW) are routed as in $(NETS_OLD)"; \
	else \
	  echo "nets-diff: FAIL, signal nets differ: $$(diff $(GRID_DIR)/nets_old.txt $(GRID_DIR)/nets_new.txt | grep -c '^[<>] *- ') net lines"; exit 1; \
	fi
