# timing under the chip's fill: the kit's fill on a copy of the layout, its density, and extraction with the fill as ground
.PHONY: fill fill-layout fill-density fill-probe fill-keepout fill-with-keepout fill-signed

FILL_FROM ?= $(or $(BACKEND),$(BUILD))/eco
FILL ?= $(BUILD)/fill
# the layout without the keep-out; the signed one ($(DESIGN).gds) is measured with fill-signed
FILL_GDS ?= $(FILL_FROM)/$(DESIGN)_streamed.gds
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

# a net of the decision-table loop, named by the register that drives it
FILL_PROBE_NET ?= u_decision_table.same_slot

# the kit's fill scripts on a copy of the layout, and the fill rectangles for the database
$(FILL)/inputs: $(FILL_GDS) flow/fill_layout.py FORCE
	$(call hash_inputs,$(FILL_ACTIV) $(FILL_SPACING))

$(FILL)/$(DESIGN)_filled.gds $(FILL)/fill_shapes.txt &: $(FILL)/inputs
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/fill_layout.py -rd top_name=$(DESIGN) \
		$(if $(filter 1,$(FILL_ACTIV)),-rd activ=1) $(if $(FILL_SPACING),-rd spacing=$(FILL_SPACING)) -rd output=$(FILL)/$(DESIGN)_filled.gds -rd shapes=$(FILL)/fill_shapes.txt \
		$(FILL_GDS) > $(FILL)/fill_layout.log 2>&1; status=$$?; grep -E '^(fill|Metal|TopMetal|ERROR)' $(FILL)/fill_layout.log; \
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
		--title "timing of $(FILL_FROM) under the kit's fill$(if $(filter-out $(FILL_FROM)/$(DESIGN)_streamed.gds,$(FILL_GDS)), on $(FILL_GDS)), metal fill spacing $(if $(FILL_SPACING),$(FILL_SPACING) um,of the batch default), $(RUN) (commit $(COMMIT)); written by flow/fill_compare.py"

# the comparison first, then the density verdict
fill: $(FILL)/fill_timing.txt
	@tail -1 $(FILL)/density.txt; grep -q '^PASS' $(FILL)/density.txt

# Fill keep-out of the block: nofill markers (N/23, which the kit's metal fill leaves empty) around the
# routed wires of every net below the slack threshold at the slow corner, timed with the grounded fill
# of FILL_KEEPOUT_TIMING, and of every net of the decision-table loop's paths.
FILL_KEEPOUT ?= $(FILL)/keepout
FILL_KEEPOUT_TIMING ?= $(FILL)/with
FILL_KEEPOUT_SLACK ?= 0.25

# With grounded fill at 0.42 um the extraction rules give Metal3 about twice its isolated edge
# capacitance, while a neighbour 2.1 um away adds only 5% of that increase. 2 um on each side removes
# the first column of 1 um fill squares and keeps the next out of that range.
FILL_KEEPOUT_DISTANCE ?= 2.0

# Metal1 is left open, since the kit's fill brings it only 0.8% above its density minimum and it
# carries little of the added capacitance.
FILL_KEEPOUT_LAYERS ?= Metal2 Metal3 Metal4 Metal5

# Each keep-out is drawn on the wire's own layer and on the metal layers directly above and below it,
# because fill over and under a wire adds more than fill beside it. On the routed block a keep-out on
# the wire's own layer alone took back 0.04 ns of the 0.39 ns that the fill cost the worst path, and
# one on all three layers 0.32 ns. FILL_KEEPOUT_NEIGHBOURS=0 marks the own layer only.
FILL_KEEPOUT_NEIGHBOURS ?= 1

$(FILL_KEEPOUT)/inputs: $(FILL_FROM)/$(DESIGN).odb $(FILL_GDS) $(FILL_KEEPOUT_TIMING)/classes.txt flow/fill_keepout.py \
		flow/parasitics.tcl flow/libraries.tcl flow/handoff_loop.tcl $(SDC) FORCE
	$(call hash_inputs,$(FILL_KEEPOUT_SLACK) $(FILL_KEEPOUT_DISTANCE) $(FILL_KEEPOUT_LAYERS) $(FILL_KEEPOUT_NEIGHBOURS) $(SLOW_LIBS) $(FAST_LIBS))

$(FILL_KEEPOUT)/$(DESIGN)_keepout.gds: $(FILL_KEEPOUT)/inputs
	$(OPENROAD_PYTHON) flow/fill_keepout.py --db $(FILL_FROM)/$(DESIGN).odb --gds $(FILL_GDS) \
		--parasitics $(FILL_KEEPOUT_TIMING) --slack $(FILL_KEEPOUT_SLACK) --distance $(FILL_KEEPOUT_DISTANCE) \
		--layers $(FILL_KEEPOUT_LAYERS) $(if $(filter 1,$(FILL_KEEPOUT_NEIGHBOURS)),--neighbours) \
		--output $@.new --nets $(FILL_KEEPOUT)/nets.txt --report $(FILL_KEEPOUT)/keepout.txt > $(FILL_KEEPOUT)/keepout.log 2>&1; \
	  status=$$?; grep -v STA-1010 $(FILL_KEEPOUT)/keepout.log | tail -12; [ $$status -eq 0 ] && mv $@.new $@

fill-keepout: $(FILL_KEEPOUT)/$(DESIGN)_keepout.gds

# the same fill, density and timing on the marked copy, in a folder of its own
fill-with-keepout: $(FILL_KEEPOUT)/$(DESIGN)_keepout.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FILL=$(FILL_KEEPOUT)/fill FILL_GDS=$< fill

# The same on a copy of the signed layout, which carries the stage's keep-out; the bundle takes its
# comparison. The copy keeps the signed file out of the inner make's keep-out rule, which would otherwise
# make it from itself. The inner make decides what is out of date.
FILL_SIGNED ?= $(FILL)/signed

$(FILL_SIGNED)/$(DESIGN).gds: $(FILL_FROM)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(FILL_SIGNED)/fill/fill_timing.txt: $(FILL_SIGNED)/$(DESIGN).gds FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FILL=$(FILL_SIGNED)/fill FILL_GDS=$< $@

fill-signed: $(FILL_SIGNED)/fill/fill_timing.txt
	@tail -1 $(FILL_SIGNED)/fill/density.txt; grep -q '^PASS' $(FILL_SIGNED)/fill/density.txt
