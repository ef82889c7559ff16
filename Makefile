include flow/flow.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_FLAGS ?=

.PHONY: all ci unit scan-shift signoff signoff-ci signoff-early check-floorplan check-floorplan-faults clean doc-picture doc-routed-picture doc-keepout-picture power-sources path-excerpt

all: place

# unit tests of the model and of the units
unit:
	mkdir -p $(BUILD)/unit_frontend $(BUILD)/unit_core $(BUILD)/unit_backend
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_compare_manifest.py
	$(MAKE) -f tests/unit/frontend.mk
	$(MAKE) -f tests/unit/core.mk
	$(MAKE) -f tests/unit/backend.mk
	$(MAKE) -f tests/xcheck/xcheck.mk
	$(MAKE) -f tests/restart/restart.mk
	$(MAKE) -f tests/register_reset/register_reset.mk
	$(MAKE) -f tests/throughput/throughput.mk

# sign-off of sources, bench and mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# constraints and placement of the placed block
signoff-early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).odb --out $(BUILD)/signoff_early

# the placed block held to the floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD_PYTHON) tests/check_floorplan.py

# each deliberate fault must fail the item named after it ('+' stands for a space)
FLOORPLAN_FAULTS := flipped_memory=row+1 cell_in_halo=no+cell+inside+a+halo pin_on_wrong_edge=pin+sides \
	readout_out_skewed=readout_out[i]+level routing_above_metal5=signal+routing+layers halo_missing=halo+ \
	memory_off_grid=macro+ loose_supply=every+supply+pin+connected

check-floorplan-faults: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/floorplan_faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	  name=$${fault%%=*}; \
	  expected=$$(echo "$${fault#*=}" | tr + ' '); \
	  log=$(BUILD)/floorplan_faults/$$name.log; \
	  $(OPENROAD_PYTHON) tests/floorplan_faults.py $(BUILD)/place/$(DESIGN).odb $$name $(BUILD)/floorplan_faults/$$name.odb \
	    > $(BUILD)/floorplan_faults/$$name.seed.log 2>&1 || { echo "FAIL fault $$name could not be planted"; exit 1; }; \
	  if $(OPENROAD_PYTHON) tests/check_floorplan.py --placed $(BUILD)/floorplan_faults/$$name.odb > $$log 2>&1; then \
	    echo "FAIL fault $$name passed the floorplan check"; exit 1; \
	  fi; \
	  if ! grep -F -q "FAIL $$expected" $$log; then \
	    echo "FAIL fault $$name did not fail '$$expected'"; exit 1; \
	  fi; \
	  echo "PASS fault $$name: $$(grep -F -m1 "FAIL $$expected" $$log)"; \
	done

ci: unit signoff-ci place check-floorplan check-floorplan-faults signoff-early scan-shift

# every chain flushed in shift mode on the stitched block
scan-shift: $(BUILD)/stitch/$(DESIGN).odb
	$(MAKE) -f tests/scan/scan.mk STITCHED=$< BUILD=$(BUILD)/scan_shift

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pins $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
		$(BUILD)/floorplan_faults $(BUILD)/signoff_ci $(BUILD)/signoff_early

# the README's layout picture, from the latest placed database
doc-picture: $(BUILD)/place/$(DESIGN).png
	klayout -zz -r flow/picture.py -rd design=$(BUILD)/place/$(DESIGN).def -rd png=doc/layout.png \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd width=520

# the README's routed picture, from the signed GDS
doc-routed-picture: $(BUILD)/eco/$(DESIGN).gds flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd gds=$< -rd png=doc/layout_routed.png -rd width=1300

# the fill keep-out of the signed GDS, all four marker layers in one colour
doc-keepout-picture: $(BUILD)/eco/$(DESIGN).gds flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd gds=$< -rd keepout=1 -rd png=doc/keepout.png -rd width=1300

# the run record's excerpt of the worst setup and hold paths at the slow and fast corners, from the ECO
# round's own extraction
path-excerpt: $(BUILD)/eco/$(DESIGN).odb flow/path_excerpt.py
	$(PYTHON) flow/path_excerpt.py --title "$(RUN), commit $(COMMIT), worst paths after the ECO round's extraction" \
		--output runs/paths_$(RUN).txt setup_slow=$(BUILD)/eco/setup_slow.rpt hold_fast=$(BUILD)/eco/hold_fast.rpt \
		hold_slow=$(BUILD)/eco/hold_slow.rpt setup_fast=$(BUILD)/eco/setup_fast.rpt

# supply feed points for the drop analysis, at the chip's assumed TopMetal2 strap crossings
power-sources: $(BUILD)/eco/$(DESIGN).odb flow/power_sources.py
	$(OPENROAD_PYTHON) flow/power_sources.py --db $< --output signoff/power_sources.toml

# the whole block to GDS through the ECO round, its hand-off views and clock tree table, then sign-off and
# the project's own checks
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures)
signoff: eco handoff scan-shift power-sources tree-table
	$(MAKE) -f tests/xcheck/xcheck.mk
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
