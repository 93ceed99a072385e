# Sign-off of every level

SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-levels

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
