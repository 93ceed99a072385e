# Sign-off of every level

SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-levels signoff-eco signoff-eco-levels checks-eco signoff-grid signoff-grid-levels checks-grid

# Rebuild both levels and their hand-off views, sign off the partition before the top that reads its
# views, then run the own checks
signoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -k signoff-levels checks

signoff-levels:
	@echo "signoff: brubru_lane"
	signoff run signoff/brubru_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: brubru_ll"
	signoff run signoff/brubru_ll.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.1: rebuild 1.0, apply the ECO to its databases, write the ECO's hand-off, sign off the ECO
# partition before the top that reads its report, then run the own checks on the ECO layouts
signoff-eco:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory -k signoff-eco-levels checks-eco

signoff-eco-levels:
	@echo "signoff: brubru_lane_eco"
	signoff run signoff/brubru_lane_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: brubru_ll_eco"
	signoff run signoff/brubru_ll_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks on the ECO build, whose top is 1.0's with the four ECO partitions
checks-eco:
	$(MAKE) --no-print-directory checks BUILD=$(ECO_DIR) CHECKS_OUT=$(ECO_DIR)/checks

# Release 1.2: rebuild 1.0, apply the 1.1 ECO and the 1.2 supply metal, write both hand-offs, sign off
# the 1.1 partition before the 1.2 top that reads its report, then run the own checks on the 1.2 build
signoff-grid:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory grid-handoff
	$(MAKE) --no-print-directory -k signoff-grid-levels checks-grid

signoff-grid-levels:
	@echo "signoff: brubru_lane_eco"
	signoff run signoff/brubru_lane_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: brubru_ll_grid"
	signoff run signoff/brubru_ll_grid.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own checks on the 1.2 build: the 1.2 top with the four 1.1 partitions
checks-grid:
	$(MAKE) --no-print-directory checks BUILD=$(GRID_DIR) CHECKS_OUT=$(GRID_DIR)/checks
