# Equivalence of the 1.1 ECO partition's layout with the patched RTL

# The job of release 1.2's commit, which holds it, on that release's build of the 1.1 partition
.PHONY: eco-equivalence

eco-equivalence:
	@[ -s $(RELEASES_DIR)/1.2/build/eco/brubru_lane/final.odb ] || { echo "eco-equivalence: run make release-1.2 first"; exit 1; }
	($(call release_make,1.2) eco-equivalence)
