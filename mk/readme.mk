# Small layout picture for the README

README_IMAGE_RESOLUTION ?= 0.4

.PHONY: readme-image

# Draw the routed top at a coarse resolution, so that the picture stays small
readme-image: $(BUILD)/brubru_ll/final.def
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS_brubru_ll)' IMAGE_DEF=$(BUILD)/brubru_ll/final.def \
	  IMAGE_RESOLUTION=$(README_IMAGE_RESOLUTION) IMAGE_PNG=doc/layout/brubru_ll_small.png \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/brubru_ll/image_small.log 2>&1
