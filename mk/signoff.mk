# Sign-off of every level

SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-2.1 signoff-levels signoff-grade signoff-grade-levels signoff-2.0 signoff-eco checks-eco signoff-grid checks-grid

# Revision 2.5: rebuild release 2.2 from its commit, since its layouts are the start that the drop-in
# checks compare pins and outlines with; then build both levels of this checkout with their hand-off views,
# sign off the partition before the top that reads its report, and run the own checks
signoff:
	$(MAKE) --no-print-directory release-2.2
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -k signoff-levels checks

# Release 2.1: rebuild it from its own commit (on release 2.0's build), then sign it off and run the own
# checks with that commit's configurations and scripts, in its exported tree
signoff-2.1:
	$(MAKE) --no-print-directory release-2.1
	($(call release_make,2.1) -k signoff-metal-levels checks-metal SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)')

signoff-levels:
	@echo "signoff: brubru_lane, revision 2.5"
	signoff run signoff/brubru_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: brubru_ll, revision 2.5"
	signoff run signoff/brubru_ll.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The 1.25 GHz grade, which is no release: rebuild release 2.1 (and 2.0, which it starts from) from their
# commits, since 2.1's layouts are the start that the drop-in checks compare pins and outlines with; then
# build both levels of this checkout at 0.8 ns with their hand-off views, sign off the partition before the
# top that reads its report, and run the own checks at the grade's period
signoff-grade:
	$(MAKE) --no-print-directory release-2.1
	$(MAKE) --no-print-directory GRADE=1g25 flow
	$(MAKE) --no-print-directory GRADE=1g25 handoff
	$(MAKE) --no-print-directory GRADE=1g25 -k signoff-grade-levels checks

signoff-grade-levels:
	@echo "signoff: brubru_lane, 1.25 GHz"
	signoff run signoff/brubru_lane_1g25.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: brubru_ll, 1.25 GHz"
	signoff run signoff/brubru_ll_1g25.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 2.0: rebuild it from its own commit, then sign it off and run the own checks with that commit's
# configurations and scripts, in its exported tree
signoff-2.0:
	$(MAKE) --no-print-directory release-2.0
	($(call release_make,2.0) -k signoff-levels checks SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)')

# Releases 1.1 and 1.2: rebuild the release from its own commit, then sign it off and run the own checks
# with that commit's configurations and scripts, in its exported tree. The locked limits are compared only
# where that tree stands beside them.
signoff-eco:
	$(MAKE) --no-print-directory release-1.1
	($(call release_make,1.1) -k signoff-eco-levels checks-eco SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)')

checks-eco:
	($(call release_make,1.1) checks-eco)

signoff-grid:
	$(MAKE) --no-print-directory release-1.2
	($(call release_make,1.2) -k signoff-grid-levels checks-grid SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)')

checks-grid:
	($(call release_make,1.2) checks-grid)
