# lane-side unit benches: make -f tests/unit/frontend.mk [SIM=icarus] [CORRUPT=1]

BUILD   := build/unit_frontend
THREADS := 4
PYTHON  ?= python3

RTL := rtl/straw_pkg.sv \
       rtl/clock_gate.sv \
       rtl/drift_table.sv \
       rtl/drift_convert.sv \
       rtl/hit_window.sv \
       rtl/point_builder.sv \
       rtl/slot_align.sv \
       rtl/lane.sv

CELLS   := tests/unit/front_clock_cell.sv
BENCHES := front_drift_tb front_window_tb front_builder_tb front_align_tb lane_tb
SIM     ?= verilator

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# CORRUPT=1 alters one expected value in every case, so every case must fail
ifeq ($(CORRUPT),1)
CASES          := $(BUILD)/cases_corrupt
GENERATE_FLAGS := --corrupt
else
CASES          := $(BUILD)/cases
GENERATE_FLAGS :=
endif

.PHONY: all vectors

ifeq ($(SIM),icarus)
SIMULATORS := $(BENCHES:%=$(BUILD)/icarus/%.vvp)
RUN        := vvp -n $(BUILD)/icarus/$$bench.vvp
else
SIMULATORS := $(BENCHES:%=$(BUILD)/obj_%/sim)
RUN        := $(BUILD)/obj_$$bench/sim
endif

all: $(SIMULATORS) vectors
	@passed=0; failed=0; \
	while read bench folder; do \
	  log=$$folder/$$bench.$(SIM).log; \
	  if timeout 300 $(RUN) +case=$$folder > $$log 2>&1 \
	     && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    grep '^PASS' $$log; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -m 3 -e FAIL -e rror $$log || echo "FAIL $$folder: no result line"; \
	  fi; \
	done < $(CASES)/manifest.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

vectors:
	$(PYTHON) tests/unit/front_vectors.py --out $(CASES) $(GENERATE_FLAGS)

$(BUILD)/obj_%/sim: tests/unit/%.sv $(RTL) $(CELLS)
	mkdir -p $(BUILD)/obj_$*
	verilator $(VERILATOR_FLAGS) --top-module $* -Mdir $(BUILD)/obj_$* -o sim $(CELLS) $(RTL) $<

$(BUILD)/icarus/%.vvp: tests/unit/%.sv $(RTL) $(CELLS)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s $* -o $@ $(CELLS) $(RTL) $<
