# core unit benches on Verilator and Icarus: make -f tests/unit/core.mk [CORRUPT=1]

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
              rtl/map_buffer.sv \
              rtl/point_map.sv \
              rtl/road_search.sv

REGISTER_RTL := $(SEARCH_RTL) \
                rtl/sync_bit.sv \
                rtl/reset_sync.sv \
                rtl/clock_gate.sv \
                rtl/config_word.sv \
                rtl/register_port.sv \
                rtl/config_regs.sv

BENCHES := core_passthrough_tb core_map_buffer_tb core_road_search_tb_up core_road_search_tb_down core_register_tb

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

ICARUS_FLAGS := -g2012 -DFUNCTIONAL
ICARUS_KIT := $(filter-out $(CELL_MODELS)/%,$(KIT)) tests/unit/core_clock_cell.sv

.PHONY: all vectors

# every case runs on Verilator and, four-state, on Icarus
all: $(BENCHES:%=$(BUILD)/obj_%/sim) $(BENCHES:%=$(BUILD)/icarus_%.vvp) vectors
	@passed=0; failed=0; \
	while read bench folder; do \
	  for simulator in verilator icarus; do \
	    log=$$folder/$$bench.$$simulator.log; \
	    if [ $$simulator = verilator ]; then \
	      command="$(BUILD)/obj_$$bench/sim +case=$$folder"; \
	    else \
	      command="vvp -n $(BUILD)/icarus_$$bench.vvp +case=$$folder"; \
	    fi; \
	    if timeout 600 $$command > $$log 2>&1 \
	       && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	      passed=$$((passed + 1)); \
	      echo "$$(grep '^PASS' $$log) ($$simulator)"; \
	    else \
	      failed=$$((failed + 1)); \
	      grep -m 3 -e FAIL -e rror $$log || echo "FAIL $$folder ($$simulator): no result line"; \
	    fi; \
	  done; \
	done < $(CASES)/manifest.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

vectors:
	$(PYTHON) tests/unit/core_vectors.py --out $(CASES) $(GENERATE_FLAGS)

$(BUILD)/obj_core_passthrough_tb/sim: tests/unit/core_passthrough_tb.sv rtl/passthrough.sv
	verilator $(VERILATOR_FLAGS) --top-module core_passthrough_tb -Mdir $(@D) -o sim rtl/passthrough.sv $<

MAP_BUFFER_RTL := rtl/straw_pkg.sv \
                  rtl/map_buffer.sv

$(BUILD)/obj_core_map_buffer_tb/sim: tests/unit/core_map_buffer_tb.sv $(MAP_BUFFER_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_map_buffer_tb -Mdir $(@D) -o sim $(MAP_BUFFER_RTL) $<

$(BUILD)/obj_core_road_search_tb_up/sim: tests/unit/core_road_search_tb.sv $(SEARCH_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_road_search_tb -GUPSTREAM=1 -Mdir $(@D) -o sim \
	  $(KIT) $(SEARCH_RTL) $<

$(BUILD)/obj_core_road_search_tb_down/sim: tests/unit/core_road_search_tb.sv $(SEARCH_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_road_search_tb -GUPSTREAM=0 -Mdir $(@D) -o sim \
	  $(KIT) $(SEARCH_RTL) $<

$(BUILD)/obj_core_register_tb/sim: tests/unit/core_register_tb.sv $(REGISTER_RTL)
	verilator $(VERILATOR_FLAGS) --top-module core_register_tb -Mdir $(@D) -o sim \
	  $(KIT) $(REGISTER_RTL) $<

$(BUILD)/icarus_core_passthrough_tb.vvp: tests/unit/core_passthrough_tb.sv rtl/passthrough.sv
	mkdir -p $(@D)
	iverilog $(ICARUS_FLAGS) -s core_passthrough_tb -o $@ rtl/passthrough.sv $<

$(BUILD)/icarus_core_map_buffer_tb.vvp: tests/unit/core_map_buffer_tb.sv $(MAP_BUFFER_RTL)
	mkdir -p $(@D)
	iverilog $(ICARUS_FLAGS) -s core_map_buffer_tb -o $@ $(MAP_BUFFER_RTL) $<

$(BUILD)/icarus_core_road_search_tb_up.vvp: tests/unit/core_road_search_tb.sv $(SEARCH_RTL)
	mkdir -p $(@D)
	iverilog $(ICARUS_FLAGS) -s core_road_search_tb -P core_road_search_tb.UPSTREAM=1 -o $@ \
	  $(ICARUS_KIT) $(SEARCH_RTL) $<

$(BUILD)/icarus_core_road_search_tb_down.vvp: tests/unit/core_road_search_tb.sv $(SEARCH_RTL)
	mkdir -p $(@D)
	iverilog $(ICARUS_FLAGS) -s core_road_search_tb -P core_road_search_tb.UPSTREAM=0 -o $@ \
	  $(ICARUS_KIT) $(SEARCH_RTL) $<

$(BUILD)/icarus_core_register_tb.vvp: tests/unit/core_register_tb.sv $(REGISTER_RTL) tests/unit/core_clock_cell.sv
	mkdir -p $(@D)
	iverilog $(ICARUS_FLAGS) -s core_register_tb -o $@ $(ICARUS_KIT) $(REGISTER_RTL) $<
