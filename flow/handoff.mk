HANDOFF_FROM ?= $(or $(BACKEND),$(BUILD))/eco
HANDOFF ?= $(BUILD)/handoff
HANDOFF_ESTIMATE ?= 0
# the run that the bundle and its manifest are named after, by default the checkout's folder
RUN ?= $(notdir $(CURDIR))
COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
export HANDOFF_FROM HANDOFF HANDOFF_ESTIMATE RUN COMMIT

.PHONY: handoff check-loop-exceptions check-loop-exceptions-fault check-pin-order-fault check-abstract-antenna \
	check-abstract-antenna-fault

# corners of the timing views and parasitics
HANDOFF_CORNERS := slow typ fast
export TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
export EXTRACTION_RULES := $(PLATFORM)/IHP_rcx_patterns.rules

HANDOFF_DATABASE := $(HANDOFF_FROM)/$(DESIGN).odb
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC := $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
HANDOFF_PINS := $(foreach edge,readout_west readout_east north south,$(HANDOFF)/$(edge)_pins.csv)
HANDOFF_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,setup hold clocks,$(HANDOFF)/timing/$(DESIGN)_$(corner)_$(kind).rpt))
HANDOFF_LOOP := $(HANDOFF)/timing/decision_loop_slow.rpt $(HANDOFF)/timing/decision_loop_$(RUN).txt
HANDOFF_EXCEPTIONS := $(HANDOFF)/timing/loop_exceptions_func.rpt $(HANDOFF)/timing/loop_exceptions_shift.rpt
HANDOFF_FILL := $(HANDOFF)/fill/keepout.txt $(HANDOFF)/fill/fill_timing.txt
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF_LIBERTY) \
	$(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_PINS) $(HANDOFF_REPORTS) $(HANDOFF_LOOP) $(HANDOFF_EXCEPTIONS) $(HANDOFF_FILL)

handoff: $(HANDOFF)/manifest.csv

# layout and netlist as the ECO stage wrote them
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# the fill keep-out drawn into the GDS, and the signed layout's timing under the kit's fill (flow/fill.mk)
$(HANDOFF)/fill/keepout.txt: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $(FILL_KEEPOUT)/keepout.txt $@

$(HANDOFF)/fill/fill_timing.txt: $(FILL_SIGNED)/fill/fill_timing.txt
	@mkdir -p $(@D)
	cp $< $@

# the ECO stage writes its netlist beside the database
$(HANDOFF_FROM)/$(DESIGN).v: $(HANDOFF_DATABASE) ;

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FROM)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# abstract with the supply pins on TopMetal1, then the antenna figures of every signal pin
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_DATABASE) flow/handoff_abstract.tcl flow/abstract_antenna.py
	@mkdir -p $(HANDOFF)/work
	$(OPENROAD) -log $(HANDOFF)/work/abstract.log flow/handoff_abstract.tcl
	$(OPENROAD_PYTHON) flow/abstract_antenna.py --database $(HANDOFF_DATABASE) --abstract $(HANDOFF)/work/$(DESIGN).lef \
		--output $@ > $(HANDOFF)/work/abstract_antenna.log; status=$$?; cat $(HANDOFF)/work/abstract_antenna.log; exit $$status

# antenna figures of the abstract, read back by OpenDB and held to the routed wires
ANTENNA_CHECK = $(OPENROAD_PYTHON) tests/check_abstract_antenna.py --database $(HANDOFF_DATABASE) --abstract $(1) \
	--raw $(HANDOFF)/work/$(DESIGN).lef > $(2) 2>&1

check-abstract-antenna: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_DATABASE) tests/check_abstract_antenna.py
	@$(call ANTENNA_CHECK,$<,$(HANDOFF)/work/abstract_antenna_check.log); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF)/work/abstract_antenna_check.log | tail -20; exit $$status

# The metal area of trig_valid on its lowest layer raised by 0.01 um2 must fail the check on that pin.
check-abstract-antenna-fault: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_DATABASE) tests/check_abstract_antenna.py
	@mkdir -p $(HANDOFF)/work/antenna_fault
	@awk '$$1 == "PIN" { pin = $$2 } \
	  pin == "trig_valid" && !done && $$1 == "ANTENNAPARTIALMETALAREA" { \
	    sub(/ANTENNAPARTIALMETALAREA [0-9.]+/, "ANTENNAPARTIALMETALAREA " sprintf("%.6f", $$2 + 0.01)); done = 1 } \
	  { print }' $< > $(HANDOFF)/work/antenna_fault/$(DESIGN).lef
	@! cmp -s $< $(HANDOFF)/work/antenna_fault/$(DESIGN).lef || { echo "FAIL the fault could not be planted on trig_valid"; exit 1; }
	@if $(call ANTENNA_CHECK,$(HANDOFF)/work/antenna_fault/$(DESIGN).lef,$(HANDOFF)/work/antenna_fault/check.log); then \
	  echo "FAIL the planted area passed the antenna check"; exit 1; fi
	@grep -q '^FAIL trig_valid: ANTENNAPARTIALMETALAREA on .* in the abstract text' $(HANDOFF)/work/antenna_fault/check.log || \
	  { echo "FAIL the antenna check failed, but not on trig_valid"; exit 1; }
	@echo "PASS planted area caught: $$(grep -m1 '^FAIL trig_valid: ANTENNAPARTIALMETALAREA' $(HANDOFF)/work/antenna_fault/check.log)"

# one extraction, scaled for the slow and fast corners as sign-off scales it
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

# extracted timing under the hand-off constraints, one session for each corner
$(HANDOFF)/timing/$(DESIGN)_%_setup.rpt $(HANDOFF)/timing/$(DESIGN)_%_hold.rpt $(HANDOFF)/timing/$(DESIGN)_%_clocks.rpt: \
		$(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_DATABASE) flow/handoff_reports.tcl flow/routed.tcl
	@mkdir -p $(HANDOFF)/timing
	CORNER=$* $(OPENROAD) -log $(HANDOFF)/work/reports_$*.log flow/handoff_reports.tcl

# the decision-table loop at the slow corner, in full and as an excerpt for the run records
$(HANDOFF_LOOP) &: $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_DATABASE) \
		flow/loop_report.tcl flow/handoff_loop.tcl flow/routed.tcl
	@mkdir -p $(HANDOFF)/timing
	$(OPENROAD) -log $(HANDOFF)/work/loop_report.log flow/loop_report.tcl

# every exception of each mode, none of which may reach the loop
LOOP_DATABASE ?= $(HANDOFF_DATABASE)
export LOOP_DATABASE
LOOP_CHECK = $(OPENROAD) tests/check_loop_exceptions.tcl > $(1) 2>&1

$(HANDOFF)/timing/loop_exceptions_%.rpt: $(LOOP_DATABASE) tests/check_loop_exceptions.tcl flow/handoff_loop.tcl $(SDC) \
		flow/$(DESIGN)_shift.sdc
	@mkdir -p $(HANDOFF)/timing $(HANDOFF)/work
	MODE=$* MODE_SDC=$(if $(filter func,$*),$(SDC),flow/$(DESIGN)_shift.sdc) \
		$(call LOOP_CHECK,$(HANDOFF)/work/loop_exceptions_$*.log); status=$$?; \
	  grep -E '^(exception|timed|planted|PASS|FAIL)' $(HANDOFF)/work/loop_exceptions_$*.log > $@; \
	  tail -1 $@; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

check-loop-exceptions: $(HANDOFF_EXCEPTIONS)

# A multicycle planted on the loop must fail the check.
check-loop-exceptions-fault: $(LOOP_DATABASE) tests/check_loop_exceptions.tcl tests/cases/loop_multicycle.sdc
	@mkdir -p $(HANDOFF)/work
	@if MODE=func MODE_SDC=$(SDC) LOOP_FAULT_SDC=tests/cases/loop_multicycle.sdc \
	    $(call LOOP_CHECK,$(HANDOFF)/work/loop_exceptions_fault.log); then \
	  echo "FAIL the planted multicycle passed the loop exception check"; exit 1; fi
	@grep -q '^FAIL func: .*set_multicycle_path .* reaches the decision-table loop' $(HANDOFF)/work/loop_exceptions_fault.log || \
	  { echo "FAIL the loop exception check failed, but not on the planted multicycle"; exit 1; }
	@echo "PASS planted multicycle caught: $$(grep -m1 '^FAIL func: .*set_multicycle_path' $(HANDOFF)/work/loop_exceptions_fault.log | cut -c1-160)"

# pin order along every edge, and readout_out[i] level with readout_in[i]
$(HANDOFF_PINS) &: $(HANDOFF_DATABASE) flow/pin_order.py
	@mkdir -p $(HANDOFF)/work
	$(OPENROAD_PYTHON) flow/pin_order.py --database $< --output $(HANDOFF) > $(HANDOFF)/work/pin_order.log; \
	  status=$$?; cat $(HANDOFF)/work/pin_order.log; exit $$status

# readout_out[7] moved 50 um up must fail the level check and leave no pin list
check-pin-order-fault: $(HANDOFF_DATABASE) flow/pin_order.py tests/floorplan_faults.py
	@mkdir -p $(HANDOFF)/work/pin_fault
	@rm -f $(HANDOFF)/work/pin_fault/*.csv
	$(OPENROAD_PYTHON) tests/floorplan_faults.py $< readout_out_skewed $(HANDOFF)/work/pin_fault/$(DESIGN).odb \
	  > $(HANDOFF)/work/pin_fault/plant.log 2>&1
	@if $(OPENROAD_PYTHON) flow/pin_order.py --database $(HANDOFF)/work/pin_fault/$(DESIGN).odb \
	    --output $(HANDOFF)/work/pin_fault > $(HANDOFF)/work/pin_fault/pin_order.log 2>&1; then \
	  echo "FAIL the planted offset passed the pin-order check"; exit 1; fi
	@grep -q '^FAIL readout_out\[7\] at y' $(HANDOFF)/work/pin_fault/pin_order.log || \
	  { echo "FAIL the pin-order check failed, but not on readout_out[7]"; exit 1; }
	@! ls $(HANDOFF)/work/pin_fault/*.csv > /dev/null 2>&1 || { echo "FAIL pin lists written despite the fault"; exit 1; }
	@rm -f $(HANDOFF)/work/pin_fault/$(DESIGN).odb
	@echo "PASS planted offset caught: $$(grep -m1 '^FAIL readout_out\[7\]' $(HANDOFF)/work/pin_fault/pin_order.log)"

# every file of the bundle with its size and hash, after the abstract's antenna figures have passed their
# check and every check has been seen to fail on a fault
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) flow/manifest.py check-abstract-antenna check-loop-exceptions-fault \
		check-pin-order-fault check-abstract-antenna-fault FORCE
	$(PYTHON) flow/manifest.py --handoff $(HANDOFF) --run $(RUN) --output $@ $(HANDOFF_FILES)

# The bundle's views rebuilt from the same layout in fresh sessions, into a folder of their own, and
# compared file by file with the bundle's manifest.
.PHONY: handoff-compare
handoff-compare: $(HANDOFF)/manifest.csv flow/compare_manifest.py
	$(MAKE) handoff HANDOFF=$(BUILD)/handoff_repeat
	$(PYTHON) flow/compare_manifest.py --manifest $(HANDOFF)/manifest.csv --rebuilt $(BUILD)/handoff_repeat \
		--original $(HANDOFF) > $(BUILD)/handoff_repeat/compare.txt; status=$$?; \
	  cat $(BUILD)/handoff_repeat/compare.txt; exit $$status
