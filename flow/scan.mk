# These defaults apply only where flow/flow.mk has not set them.
BUILD ?= build
DESIGN ?= straw_trigger
THREADS ?= 4
OPENROAD_PYTHON ?= openroad -python -exit -no_splash -threads $(THREADS)

.PHONY: stitch

# scan chains, stitched by location on the placed and repaired block
$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/resize/$(DESIGN).odb flow/scan_stitch.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) flow/scan_stitch.py --input $< --output $@ \
		--report $(@D)/chains.txt --order $(@D)/chain_order.txt > $(@D)/stitch.log
	@cat $(@D)/stitch.log

stitch: $(BUILD)/stitch/$(DESIGN).odb
