# throughput of the whole block at its rate condition: make -f tests/throughput/throughput.mk [CORRUPT=1]

BUILD   := build/throughput
THREADS := 4
PYTHON  ?= python3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(CELL_MODELS)/sg13g2_udp.v \
       $(CELL_MODELS)/sg13g2_stdcell.v

RTL := rtl/straw_pkg.sv $(filter-out rtl/straw_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the kit's SRAM models need FUNCTIONAL; their timing-check branch has no behaviour in Verilator
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   -DFUNCTIONAL --top-module throughput_tb

# queued points per long slot of 101- and 11-word slots (map chambers with a point in every word from the
# fourth, or with a y pair per point), and per slot of a run of 11-word slots (with any downstream arms, or
# with at most one per slot)
LONG_BOUND       := 5
PAIRS_BOUND      := 24
SHORT_BOUND      := 2
SINGLE_ARM_BOUND := 4

# CORRUPT=1 moves every case one step beyond its bound, so the cases at the bound must fail
ifeq ($(CORRUPT),1)
CASES          := $(BUILD)/cases_corrupt
GENERATE_FLAGS := --corrupt
else
CASES          := $(BUILD)/cases
GENERATE_FLAGS :=
endif

.PHONY: all

# every case on the model and on the RTL; a case beyond its bound passes only when hit_ready falls
all: $(BUILD)/throughput_tb
	@failed=0; \
	$(PYTHON) tests/throughput/throughput_cases.py --out $(CASES) --long-bound $(LONG_BOUND) \
	  --pairs-bound $(PAIRS_BOUND) --short-bound $(SHORT_BOUND) --single-arm-bound $(SINGLE_ARM_BOUND) $(GENERATE_FLAGS) || failed=1; \
	passed=0; \
	while read name expected close_wait; do \
	  log=$(CASES)/$$name.log; \
	  if timeout 120 $(BUILD)/throughput_tb +case=$(CASES)/$$name +expect=$$expected +close_wait=$$close_wait \
	     > $$log 2>&1 && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    grep '^PASS' $$log; \
	  else \
	    failed=$$((failed + 1)); \
	    grep '^FAIL' $$log || echo "FAIL $$name: no result line"; \
	  fi; \
	  grep '^FIGURE' $$log; \
	done < $(CASES)/manifest.txt; \
	echo "$$passed passed on the RTL, $$failed failed (model and RTL)"; \
	test $$failed -eq 0

$(BUILD)/throughput_tb: $(RTL) tests/throughput/throughput_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o ../throughput_tb $(KIT) $(RTL) \
	  tests/throughput/throughput_tb.sv > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)
