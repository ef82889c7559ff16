# top-level bench: make -f tb/bench.mk [build|run|corrupt|cases] [RUNS="workload views"]

BUILD   := build/bench
THREADS := 4
PYTHON  ?= python3
PERIOD  := 7.142

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(CELL_MODELS)/sg13g2_udp.v \
       $(CELL_MODELS)/sg13g2_stdcell.v

# whatever rtl/ holds, package first
RTL := rtl/straw_pkg.sv $(filter-out rtl/straw_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the kit's SRAM models need FUNCTIONAL; their timing-check branch has no behaviour in Verilator
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   -DFUNCTIONAL --top-module straw_trigger_tb

RUNS ?= workload candidates registers reset_datapath reset_config run_enable backpressure malformed views \
        overflow random

plusargs = +test=$(1) $(if $(filter random,$(1)),+seed=1) +period_ns=$(PERIOD)

.PHONY: build run corrupt cases
build: $(BUILD)/straw_trigger_tb

$(BUILD)/straw_trigger_tb: $(RTL) tb/straw_trigger_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o ../straw_trigger_tb $(KIT) $(RTL) tb/straw_trigger_tb.sv \
	  > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)

# every run from the project root, as the sign-off bench check runs them
run: $(BUILD)/straw_trigger_tb
	mkdir -p $(BUILD)/logs
	@status=0; for test in $(RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BUILD)/straw_trigger_tb $(call plusargs,$$test) > $(BUILD)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/logs/$$test.log | tail -1); \
	  printf '%-16s %-11s %6.2f s\n' $$test "$${verdict:-CRASH}" $$(echo "$$end - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# one expected value altered in every phase: every run must fail
corrupt: $(BUILD)/straw_trigger_tb
	$(PYTHON) tests/gen_cases.py --corrupt --out $(BUILD)/cases_corrupt > /dev/null
	mkdir -p $(BUILD)/logs_corrupt
	@status=0; for test in $(RUNS); do \
	  $(BUILD)/straw_trigger_tb $(call plusargs,$$test) +cases=$(BUILD)/cases_corrupt \
	    > $(BUILD)/logs_corrupt/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/logs_corrupt/$$test.log | tail -1); \
	  first=$$(grep -m1 '^ERROR' $(BUILD)/logs_corrupt/$$test.log | cut -c1-110); \
	  printf '%-16s %-11s %s\n' $$test "$${verdict:-CRASH}" "$$first"; \
	  [ "$$verdict" = "BENCH FAIL" ] || status=1; \
	done; exit $$status

cases:
	$(PYTHON) tests/gen_cases.py
