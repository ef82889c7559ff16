PLACED ?= $(BUILD)/place/$(DESIGN).odb
BACKEND ?= $(BUILD)
export PLACED BACKEND

.PHONY: cts grt route final gds

# clock tree settings
export MEMORY_CLOCK_LEAD := 0.5
# a clock gate and the buffer beside it count as two levels of the tree
export CLOCK_GATE_LEVELS := 2

# repair settings
# Extracted hold at the slow corner came out up to 0.1 ns below the global-route figure on the
# memories' address inputs, and extracted setup some tenths of a nanosecond below it.
export HOLD_MARGIN := 0.1
export SETUP_MARGIN := 0.1
export ELECTRICAL_MARGIN := 20
export SETUP_REPAIR_TNS ?= 100
export SETUP_REPAIR_ITERATIONS ?= -1
export HOLD_REPAIR_ITERATIONS ?= -1

# clock tree and repair at both corners
$(BACKEND)/cts/inputs: $(PLACED) flow/cts.tcl flow/clock_tree.tcl flow/clock_table.tcl flow/summary.tcl flow/libraries.tcl $(LAYER_RC) $(SDC) FORCE
	$(call hash_inputs,$(HALO) $(MEMORY_CLOCK_LEAD) $(CLOCK_GATE_LEVELS) $(HOLD_MARGIN) $(SETUP_MARGIN) $(ELECTRICAL_MARGIN) \
		$(SETUP_REPAIR_TNS) $(SETUP_REPAIR_ITERATIONS) $(HOLD_REPAIR_ITERATIONS) $(SLOW_LIBS) $(FAST_LIBS) $(LAYER_RC))

$(BACKEND)/cts/$(DESIGN).odb: $(BACKEND)/cts/inputs
	$(OPENROAD) -log $(BACKEND)/cts/cts.log flow/cts.tcl

cts: $(BACKEND)/cts/$(DESIGN).odb

# global route settings
export GRT_ADJUST_METAL2 := 0.65
export GRT_ADJUST_METAL3 := 0.5
export GRT_ADJUST_UPPER := 0.15

# global route, repair with its parasitics, antenna diodes
$(BACKEND)/grt/inputs: $(BACKEND)/cts/$(DESIGN).odb flow/grt.tcl flow/clock_table.tcl flow/summary.tcl flow/libraries.tcl $(LAYER_RC) $(SDC) FORCE
	$(call hash_inputs,$(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) $(HOLD_MARGIN) $(SETUP_MARGIN) $(ELECTRICAL_MARGIN) \
		$(SETUP_REPAIR_TNS) $(SETUP_REPAIR_ITERATIONS) $(HOLD_REPAIR_ITERATIONS) $(SLOW_LIBS) $(FAST_LIBS) $(LAYER_RC))

$(BACKEND)/grt/$(DESIGN).odb: $(BACKEND)/grt/inputs
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BACKEND)/grt/grt.log flow/grt.tcl

grt: $(BACKEND)/grt/$(DESIGN).odb

# detailed route
$(BACKEND)/route/inputs: $(BACKEND)/grt/$(DESIGN).odb flow/route.tcl FORCE
	$(call hash_inputs,)

$(BACKEND)/route/$(DESIGN).odb: $(BACKEND)/route/inputs
	$(OPENROAD) -log $(BACKEND)/route/route.log flow/route.tcl

route: $(BACKEND)/route/$(DESIGN).odb

# fill, final views and extracted timing at both corners
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

$(BACKEND)/final/inputs: $(BACKEND)/route/$(DESIGN).odb flow/finish.tcl flow/parasitics.tcl flow/clock_table.tcl flow/summary.tcl flow/libraries.tcl $(LAYER_RC) $(SDC) FORCE
	$(call hash_inputs,$(RCX_RULES) $(SLOW_LIBS) $(FAST_LIBS))

$(BACKEND)/final/$(DESIGN).odb: $(BACKEND)/final/inputs
	$(OPENROAD) -log $(BACKEND)/final/final.log flow/finish.tcl || { rm -f $@; exit 1; }

final: $(BACKEND)/final/$(DESIGN).odb

# stream out with the cells' and memories' own layouts
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

$(BACKEND)/final/$(DESIGN).gds: $(BACKEND)/final/$(DESIGN).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(BACKEND)/final/$(DESIGN).def -rd top_name=$(DESIGN) \
		-rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd output=$@

gds: $(BACKEND)/final/$(DESIGN).gds
