DESIGN := straw_trigger
BUILD := build
PYTHON ?= python3

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export CELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_SLOW_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export SLOW_LIBS := $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
export FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export PLATFORM_RC := $(PLATFORM)/setRC.tcl
export LAYER_RC := flow/layer_rc.tcl

# run settings
export THREADS := 8
export SDC := flow/$(DESIGN).sdc

# floorplan settings
export UTILIZATION := 0.52
export ASPECT := 1.3
export HALO := 20
export BAND_DENSITY := 0.62
export NETLIST ?= $(BUILD)/synth/$(DESIGN).v

# placement settings
export PLACE_DENSITY := 0.60

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_splash -threads $(THREADS)

# A stage reruns when the content of its inputs or settings changes, not their time:
# each stage's inputs file is rewritten only when its hashes differ.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan pins scan pdn place picture resize
FORCE:

# synthesis
DESIGN_JSON ?= design.json
DESIGN_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

$(BUILD)/synth/inputs: $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/abc_delay.script flow/count_cells.py FORCE
	$(call hash_inputs,$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs
	DESIGN_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl -l $(BUILD)/synth/synth.log > /dev/null
	$(PYTHON) flow/count_cells.py $@ | tee $(BUILD)/synth/cell_count.txt

synth: $(BUILD)/synth/$(DESIGN).v

# floorplan: outline, rows, tracks, then macros by data flow
$(BUILD)/floorplan/inputs: $(NETLIST) flow/floorplan.tcl flow/macros.py flow/libraries.tcl FORCE
	$(call hash_inputs,$(UTILIZATION) $(ASPECT) $(HALO) $(BAND_DENSITY) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl
	$(OPENROAD_PYTHON) -log $(BUILD)/floorplan/macros.log flow/macros.py

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# pins
$(BUILD)/pins/inputs: $(BUILD)/floorplan/$(DESIGN).odb flow/pins.tcl FORCE
	$(call hash_inputs,)

$(BUILD)/pins/$(DESIGN).odb: $(BUILD)/pins/inputs
	$(OPENROAD) -log $(BUILD)/pins/pins.log flow/pins.tcl

pins: $(BUILD)/pins/$(DESIGN).odb

# scan flops, before the grid
$(BUILD)/scan/inputs: $(BUILD)/pins/$(DESIGN).odb flow/scan.tcl flow/libraries.tcl FORCE
	$(call hash_inputs,$(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs
	$(OPENROAD) -log $(BUILD)/scan/scan.log flow/scan.tcl

scan: $(BUILD)/scan/$(DESIGN).odb

# power grid
$(BUILD)/pdn/inputs: $(BUILD)/scan/$(DESIGN).odb flow/pdn.tcl FORCE
	$(call hash_inputs,)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs
	$(OPENROAD) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl

pdn: $(BUILD)/pdn/$(DESIGN).odb

# placement
$(BUILD)/place/inputs: $(BUILD)/pdn/$(DESIGN).odb flow/constraints.tcl flow/place.tcl flow/libraries.tcl $(LAYER_RC) $(SDC) FORCE
	$(call hash_inputs,$(PLACE_DENSITY) $(SLOW_LIBS) $(FAST_LIBS) $(LAYER_RC))

# Placement starts only from constraints that name existing objects and leave no endpoint free.
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs
	$(OPENROAD) -log $(BUILD)/place/constraints.log flow/constraints.tcl
	@if grep "STA-[0-9]*\] .* not found" $(BUILD)/place/constraints.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

place: $(BUILD)/place/$(DESIGN).odb

# placement picture
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.py
	$(OPENROAD) -log $(BUILD)/place/def.log flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd design=$(BUILD)/place/$(DESIGN).def -rd png=$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd width=1300

picture: $(BUILD)/place/$(DESIGN).png

# setup repair at placement
$(BUILD)/resize/inputs: $(BUILD)/place/$(DESIGN).odb flow/resize.tcl flow/libraries.tcl $(LAYER_RC) $(SDC) FORCE
	$(call hash_inputs,$(SLOW_LIBS) $(FAST_LIBS) $(LAYER_RC))

$(BUILD)/resize/$(DESIGN).odb: $(BUILD)/resize/inputs
	$(OPENROAD) -log $(BUILD)/resize/resize.log flow/resize.tcl

resize: $(BUILD)/resize/$(DESIGN).odb

include flow/scan.mk

# stages after placement start from the stitched block
PLACED := $(BUILD)/stitch/$(DESIGN).odb
include flow/backend.mk
# the signed layout of the ECO stage carries the fill keep-out, so fill.mk comes first
include flow/fill.mk
include flow/eco.mk
include flow/handoff.mk
