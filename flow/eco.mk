# ECO round on the extracted final database: resizing (the slow corner under the chip's fill), hold buffers,
# incremental routing, fill and extraction
.PHONY: eco

export ECO_HOLD_MARGIN := 0.1
# the setup repair aims this far above zero, since the drift lookups' paths stopped at -0.003 ns in run6
export ECO_SETUP_MARGIN := 0.05
# nets within this fraction of a slew or capacitance limit get a stronger driver or pin buffers
export ECO_ELECTRICAL_MARGIN := 0.1
# register clock pins over this slew at the slow corner get a buffer (sign-off: 150 ps at typical)
export ECO_CLOCK_PIN_SLEW := 0.18

$(BACKEND)/final/$(DESIGN).spef $(BACKEND)/final/$(DESIGN)_slow.spef $(BACKEND)/final/$(DESIGN)_fast.spef: $(BACKEND)/final/$(DESIGN).odb ;

# The finished layout under the chip's fill, for the round's slow corner: its stream, the kit's fill at the
# closest spacing, the keep-out by the signed layout's own rule, and the fill again on the marked copy,
# extracted with the fill as ground (flow/fill.mk, in a folder of its own). The inner makes decide what is
# out of date.
ECO_FILL := $(BACKEND)/eco_fill
export ECO_FILL_PARASITICS := $(ECO_FILL)/keepout/fill/with

$(ECO_FILL_PARASITICS)/$(DESIGN)_slow.spef: $(BACKEND)/final/$(DESIGN).gds FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FILL_FROM=$(BACKEND)/final FILL_GDS=$< FILL=$(ECO_FILL) \
		$(ECO_FILL)/keepout/$(DESIGN)_keepout.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FILL_FROM=$(BACKEND)/final FILL_GDS=$(ECO_FILL)/keepout/$(DESIGN)_keepout.gds \
		FILL=$(ECO_FILL)/keepout/fill $(ECO_FILL_PARASITICS)/classes.txt

$(BACKEND)/eco/inputs: $(BACKEND)/final/$(DESIGN).odb $(BACKEND)/final/$(DESIGN)_slow.spef $(BACKEND)/final/$(DESIGN)_fast.spef \
		$(ECO_FILL_PARASITICS)/$(DESIGN)_slow.spef flow/eco.tcl flow/eco_route.tcl flow/eco_late.tcl flow/eco_long_nets.tcl flow/eco_electrical.tcl \
		flow/parasitics.tcl flow/clock_table.tcl flow/summary.tcl \
		flow/libraries.tcl $(LAYER_RC) $(SDC) FORCE
	$(call hash_inputs,$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ELECTRICAL_MARGIN) $(ECO_CLOCK_PIN_SLEW) $(SETUP_REPAIR_TNS) $(SETUP_REPAIR_ITERATIONS) $(HOLD_REPAIR_ITERATIONS) \
		$(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) $(RCX_RULES) $(SLOW_LIBS) $(FAST_LIBS) $(LAYER_RC))

# repair, legalisation of the changed cells, incremental routing, fill, extracted timing; then the pass
# that repairs a slew or capacitance violation of a net that the routing lengthened
$(BACKEND)/eco/$(DESIGN).odb: $(BACKEND)/eco/inputs
	$(OPENROAD) -log $(BACKEND)/eco/eco.log flow/eco.tcl && $(OPENROAD) -log $(BACKEND)/eco/eco_late.log flow/eco_late.tcl \
		|| { rm -f $@; exit 1; }

$(BACKEND)/eco/$(DESIGN)_streamed.gds: $(BACKEND)/eco/$(DESIGN).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(BACKEND)/eco/$(DESIGN).def -rd top_name=$(DESIGN) \
		-rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd output=$@

# The signed layout: the stream with nofill markers around the slowest wires (flow/fill.mk), since the
# chip's fill at its closest spacing would otherwise take the block's setup margin.
$(BACKEND)/eco/$(DESIGN).gds: $(FILL_KEEPOUT)/$(DESIGN)_keepout.gds
	cp $< $@

eco: $(BACKEND)/eco/$(DESIGN).gds

# clock arrival by register group and tree level at the three corners, from the round's extraction
.PHONY: tree-table
TREE_FROM ?= $(BACKEND)/eco

$(TREE_FROM)/tree_corners.txt: $(TREE_FROM)/$(DESIGN).odb flow/tree_table.tcl flow/clock_table.tcl
	TREE_DB=$< TREE_SPEF=$(TREE_FROM)/$(DESIGN) TREE_TABLE=$@ TREE_TITLE="$(RUN), commit $(COMMIT), $(TREE_FROM); written by flow/tree_table.tcl" \
		$(OPENROAD) -log $(TREE_FROM)/tree_corners.log flow/tree_table.tcl

tree-table: $(TREE_FROM)/tree_corners.txt
