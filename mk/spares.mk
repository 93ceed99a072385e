# Spare cell clusters of each level

CHECKS_OUT   ?= $(BUILD)/checks
CHECK_LEVELS ?= $(LEVELS)

.PHONY: check-spares

# Kinds, fixed placement, tied inputs and open outputs of the spares, and the register farthest from a
# cluster, on the latest placed stage of each level
check-spares:
	python3 scripts/check_spares.py --build $(BUILD) --out $(CHECKS_OUT) --levels $(CHECK_LEVELS) --lef $(KIT_LEFS)
