HANDOFF_FROM ?= $(or $(BACKEND),$(BUILD))/eco
HANDOFF ?= $(BUILD)/handoff
HANDOFF_ESTIMATE ?= 0
export HANDOFF_FROM HANDOFF HANDOFF_ESTIMATE

.PHONY: handoff

# corners of the timing views and parasitics
HANDOFF_CORNERS := slow typ fast
export TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
export EXTRACTION_RULES := $(PLATFORM)/IHP_rcx_patterns.rules

HANDOFF_DATABASE := $(HANDOFF_FROM)/$(DESIGN).odb
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_PINS := $(foreach edge,readout_west readout_east north south,$(HANDOFF)/$(edge)_pins.csv)

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) \
	$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF_PINS)

# layout and netlist as the ECO stage wrote them
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# the ECO stage writes its netlist beside the database
$(HANDOFF_FROM)/$(DESIGN).v: $(HANDOFF_DATABASE) ;

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FROM)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# abstract with the supply pins on TopMetal1
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_DATABASE) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF)/work
	$(OPENROAD) -log $(HANDOFF)/work/abstract.log flow/handoff_abstract.tcl

# one extraction, written for every corner
$(HANDOFF_SPEF) &: $(HANDOFF_DATABASE) flow/handoff_parasitics.tcl flow/routed.tcl
	@mkdir -p $(HANDOFF)/work
	$(OPENROAD) -log $(HANDOFF)/work/parasitics.log flow/handoff_parasitics.tcl

# The timing views are written from a copy of the functional constraints without set_driving_cell,
# since write_timing_model would count the outside driver into every arc.
$(HANDOFF)/work/timing_model.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# functional mode, one session for each corner so that no view takes another corner's clock-to-output
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/work/timing_model.sdc $(HANDOFF_DATABASE) \
		flow/handoff_timing.tcl flow/routed.tcl
	CORNER=$* SIGNOFF_MODE=1 $(OPENROAD) -log $(HANDOFF)/work/timing_$*.log flow/handoff_timing.tcl

# constraints of both modes, written out with the reference registers of this layout
$(HANDOFF)/$(DESIGN)_func.sdc: $(SDC) $(HANDOFF_SPEF) $(HANDOFF_DATABASE) flow/handoff_constraints.tcl flow/routed.tcl
	MODE=func MODE_SDC=$(SDC) SIGNOFF_MODE=1 $(OPENROAD) -log $(HANDOFF)/work/constraints_func.log \
		flow/handoff_constraints.tcl

$(HANDOFF)/$(DESIGN)_shift.sdc: flow/$(DESIGN)_shift.sdc $(HANDOFF_SPEF) $(HANDOFF_DATABASE) flow/handoff_constraints.tcl flow/routed.tcl
	MODE=shift MODE_SDC=flow/$(DESIGN)_shift.sdc $(OPENROAD) -log $(HANDOFF)/work/constraints_shift.log \
		flow/handoff_constraints.tcl

# pin order along every edge, and readout_out[i] level with readout_in[i]
$(HANDOFF_PINS) &: $(HANDOFF_DATABASE) flow/pin_order.py
	@mkdir -p $(HANDOFF)/work
	$(OPENROAD_PYTHON) flow/pin_order.py --database $< --output $(HANDOFF) > $(HANDOFF)/work/pin_order.log; \
	  status=$$?; cat $(HANDOFF)/work/pin_order.log; exit $$status
