# timing under the chip's fill: the kit's fill on a copy of the layout, its density, and extraction with the fill as ground
.PHONY: fill fill-layout fill-density fill-probe

FILL_FROM ?= $(or $(BACKEND),$(BUILD))/eco
FILL ?= $(BUILD)/fill
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# The kit's Activ and GatPoly fill ran out of 10 GB within three minutes on this die. It lies below the
# interconnect, so it is left out unless asked for.
FILL_ACTIV ?= 0
FILL_LAYERS := $(if $(filter 1,$(FILL_ACTIV)),Activ GatPoly) Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# Spacing between metal fill squares. The kit's batch default (1.5 um on Metal1 and Metal2, 2.0 um
# above) leaves Metal1 to Metal5 of this block under their minimum density. The closest spacing that the
# fill macro's own dialog allows (0.42 um, MnFil.b) puts the most fill beside the wires, so the timing
# taken with it bounds the chip's fill. Empty for the batch default.
FILL_SPACING ?= 0.42

# a net of the decision-table loop, routed on Metal2 to Metal4
FILL_PROBE_NET ?= _087891_

# the kit's fill scripts on a copy of the layout, and the fill rectangles for the database
$(FILL)/inputs: $(FILL_FROM)/$(DESIGN).gds flow/fill_layout.py FORCE
	$(call hash_inputs,$(FILL_ACTIV) $(FILL_SPACING))

$(FILL)/$(DESIGN)_filled.gds $(FILL)/fill_shapes.txt &: $(FILL)/inputs
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/fill_layout.py -rd top_name=$(DESIGN) \
		$(if $(filter 1,$(FILL_ACTIV)),-rd activ=1) $(if $(FILL_SPACING),-rd spacing=$(FILL_SPACING)) -rd output=$(FILL)/$(DESIGN)_filled.gds -rd shapes=$(FILL)/fill_shapes.txt \
		$(FILL_FROM)/$(DESIGN).gds > $(FILL)/fill_layout.log 2>&1; status=$$?; grep -E '^(fill|Metal|TopMetal|ERROR)' $(FILL)/fill_layout.log; \
	  [ $$status -eq 0 ] && ! grep -q '^ERROR' $(FILL)/fill_layout.log || { rm -f $(FILL)/$(DESIGN)_filled.gds $(FILL)/fill_shapes.txt; exit 1; }

fill-layout: $(FILL)/$(DESIGN)_filled.gds

# The density deck exits with an error while any layer is under its limits, so its verdict is read
# layer by layer from its log. The table is kept whatever it finds, and only a log that cannot be read
# stops here, so that the timing comparison is written in either case. Only the filled layers must pass.
$(FILL)/density.txt: $(FILL)/$(DESIGN)_filled.gds flow/fill_density.py
	rm -rf $(FILL)/density
	$(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=$(DESIGN) --density_only --mp=2 --density_thr=2 \
		--run_dir=$(FILL)/density > $(FILL)/density.log 2>&1 || true
	$(PYTHON) flow/fill_density.py --log $(FILL)/density.log --filled $(FILL_LAYERS) > $@.new; status=$$?; \
	  cat $@.new; [ $$status -le 1 ] && mv $@.new $@

fill-density: $(FILL)/density.txt
	@tail -1 $<; grep -q '^PASS' $<

# one net's capacitance without fill, with the fill beside it as database fill, and as VSS wires
$(FILL)/probe.txt: $(FILL_FROM)/$(DESIGN).odb $(FILL)/fill_shapes.txt flow/fill_probe.tcl flow/fill_shapes.tcl
	@mkdir -p $(FILL)
	FILL_FROM=$(FILL_FROM) FILL_SHAPES=$(FILL)/fill_shapes.txt FILL_PROBE_NET='$(FILL_PROBE_NET)' FILL_PROBE_REPORT=$@ \
		$(OPENROAD) -log $(FILL)/probe.log flow/fill_probe.tcl
	cat $@

fill-probe: $(FILL)/probe.txt

# extraction and timing of the routed database, without and with the fill
FILL_TIMING_INPUTS := $(FILL_FROM)/$(DESIGN).odb flow/fill_timing.tcl flow/fill_shapes.tcl flow/parasitics.tcl \
	flow/summary.tcl flow/libraries.tcl flow/handoff_loop.tcl $(SDC)

$(FILL)/without/classes.txt: $(FILL_TIMING_INPUTS)
	@mkdir -p $(@D)
	FILL_FROM=$(FILL_FROM) FILL_STAGE=$(@D) FILL_SHAPES= $(OPENROAD) -log $(@D)/timing.log flow/fill_timing.tcl

$(FILL)/with/classes.txt: $(FILL_TIMING_INPUTS) $(FILL)/fill_shapes.txt
	@mkdir -p $(@D)
	FILL_FROM=$(FILL_FROM) FILL_STAGE=$(@D) FILL_SHAPES=$(FILL)/fill_shapes.txt $(OPENROAD) -log $(@D)/timing.log flow/fill_timing.tcl

# the comparison, with the extraction without fill held to the stage's own figures
$(FILL)/fill_timing.txt: $(FILL)/without/classes.txt $(FILL)/with/classes.txt $(FILL)/density.txt $(FILL)/probe.txt flow/fill_compare.py
	$(PYTHON) flow/fill_compare.py --stage $(FILL_FROM) --def $(FILL_FROM)/$(DESIGN).def --without $(FILL)/without --with $(FILL)/with \
		--density $(FILL)/density.txt --probe $(FILL)/probe.txt --output $@ \
		--title "timing of $(FILL_FROM) under the kit's fill, metal fill spacing $(if $(FILL_SPACING),$(FILL_SPACING) um,of the batch default), $(RUN) (commit $(COMMIT)); written by flow/fill_compare.py"

# the comparison first, then the density verdict
fill: $(FILL)/fill_timing.txt
	@tail -1 $(FILL)/density.txt; grep -q '^PASS' $(FILL)/density.txt
