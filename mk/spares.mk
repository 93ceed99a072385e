# Spare cell clusters of each level

CHECKS_OUT   ?= $(BUILD)/checks
CHECK_LEVELS ?= $(LEVELS)

# Used-spare lists of a metal change, as LEVEL=PATH words, for example brubru_lane=eco/metal_spares.tsv. A level
# without a list then uses no spare, and with no list at all every spare must be tied and open.
SPARES_USED  ?=

.PHONY: check-spares

# Kinds, fixed placement, tied inputs and open outputs of the spares, and the register farthest from a
# cluster, on the latest placed stage of each level
check-spares:
	python3 scripts/check_spares.py --build $(BUILD) --out $(CHECKS_OUT) --levels $(CHECK_LEVELS) --lef $(KIT_LEFS) \
	  $(addprefix --used ,$(SPARES_USED))
