# register port around cfg_rst_n on Verilator: make -f tests/register_reset/register_reset.mk [RUNS="sweep_id"]
# [RTL_DIR=dir] [CORRUPT=1]; the model also takes +verbose (a line per case), +print=N (ERROR lines shown) and
# +steps=N (sweep steps)

BUILD   ?= build/register_reset
RTL_DIR ?= rtl
THREADS := 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(CELL_MODELS)/sg13g2_udp.v \
       $(CELL_MODELS)/sg13g2_stdcell.v

RTL := $(RTL_DIR)/straw_pkg.sv $(filter-out $(RTL_DIR)/straw_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# the kit's SRAM models need FUNCTIONAL; their timing-check branch has no behaviour in Verilator
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   -DFUNCTIONAL --top-module register_reset_tb

RUNS ?= sampled_before sweep_id sweep_pair_sum sweep_write

# CORRUPT=1 expects PAIR_SUM to read back with its lowest bit flipped, so every case must fail
ifeq ($(CORRUPT),1)
PLUSARGS := +corrupt
else
PLUSARGS :=
endif

.PHONY: all build

all: $(BUILD)/register_reset_tb
	mkdir -p $(BUILD)/logs
	@status=0; for test in $(RUNS); do \
	  log=$(BUILD)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BUILD)/register_reset_tb +test=$$test $(PLUSARGS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(printf '%.1f' $$(echo "$$end - $$start" | bc)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "PASS $$test ($$seconds s)"; \
	  else \
	    status=1; \
	    first=$$(grep -m1 '^ERROR' $$log | cut -c1-300); \
	    echo "FAIL $$test ($$seconds s): $${first:-$${verdict:-no result line}}"; \
	  fi; \
	done; exit $$status

build: $(BUILD)/register_reset_tb

# the file list changes with RTL_DIR, so that a model built from other RTL is never reused
$(BUILD)/register_reset_tb: $(RTL) tests/register_reset/register_reset_tb.sv $(BUILD)/rtl_files.txt
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o ../register_reset_tb $(KIT) $(RTL) \
	  tests/register_reset/register_reset_tb.sv > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)

$(BUILD)/rtl_files.txt: FORCE
	mkdir -p $(BUILD)
	@echo "$(abspath $(RTL))" | cmp -s - $@ || echo "$(abspath $(RTL))" > $@

.PHONY: FORCE
FORCE:
