# core unit benches: make -f tests/unit/core.mk [CORRUPT=1]

BUILD   := build/unit_core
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

SEARCH_RTL := rtl/straw_pkg.sv \
              rtl/pairing_ram.sv \
              rtl/road_ram.sv \
              rtl/point_queue.sv \
              rtl/point_map.sv \
              rtl/road_search.sv

REGISTER_RTL := $(SEARCH_RTL) \
                rtl/sync_bit.sv \
                rtl/reset_sync.sv \
                rtl/clock_gate.sv \
                rtl/config_word.sv \
                rtl/register_port.sv \
                rtl/config_regs.sv

BENCHES := core_passthrough_tb core_road_search_tb_up core_road_search_tb_down core_register_tb

# the kit's SRAM models need FUNCTIONAL; the timing-check branch has no behaviour in Verilator
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   -DFUNCTIONAL

# CORRUPT=1 alters one expected value in every case, so every case must fail
ifeq ($(CORRUPT),1)
CASES          := $(BUILD)/cases_corrupt
GENERATE_FLAGS := --corrupt
else
CASES          := $(BUILD)/cases
GENERATE_FLAGS :=
endif

.PHONY: all vectors

all: $(BENCHES:%=$(BUILD)/obj_%/sim) vectors
	@passed=0; failed=0; \
	while read bench folder; do \
	  log=$$folder/$$bench.log; \
	  if timeout 600 $(BUILD)/obj_$$bench/sim +case=$$folder > $$log 2>&1 \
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
	$(PYTHON) tests/unit/core_vectors.py --out $(CASES) $(GENERATE_FLAGS)

$(BUILD)/obj_core_passthrough_tb/sim: tests/unit/core_passthrough_tb.sv rtl/passthrough.sv
	verilator $(VERILATOR_FLAGS) --top-module core_passthrough_tb -Mdir $(@D) -o sim rtl/passthrough.sv $<

$(BUILD)/obj_core_road_search_tb_up/sim: tests/unit/core_road_search_tb.sv $(SEARCH_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_road_search_tb -GUPSTREAM=1 -Mdir $(@D) -o sim \
	  $(KIT) $(SEARCH_RTL) $<

$(BUILD)/obj_core_road_search_tb_down/sim: tests/unit/core_road_search_tb.sv $(SEARCH_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_road_search_tb -GUPSTREAM=0 -Mdir $(@D) -o sim \
	  $(KIT) $(SEARCH_RTL) $<

$(BUILD)/obj_core_register_tb/sim: tests/unit/core_register_tb.sv $(REGISTER_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_register_tb -Mdir $(@D) -o sim \
	  $(KIT) $(REGISTER_RTL) $<
