# restart bench on Verilator: make -f tests/restart/restart.mk [RUNS="skew_restart read_reset"] [CORRUPT=1]

BUILD   := build/restart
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
                   -DFUNCTIONAL --top-module restart_tb

RUNS ?= skew_restart skew_run_enable skew_restart_map skew_run_enable_map read_reset

# CORRUPT=1 flips the candidate bit of every expected primitive that has one, so every skew run must fail
ifeq ($(CORRUPT),1)
VECTORS        := $(BUILD)/vectors_corrupt
GENERATE_FLAGS := --corrupt
else
VECTORS        := $(BUILD)/vectors
GENERATE_FLAGS :=
endif

.PHONY: all build vectors

# the runs named *_map take the map stream, whose map lanes run ahead of their queue lanes
all: $(BUILD)/restart_tb $(VECTORS)/expect.hex $(VECTORS)_map/expect.hex
	mkdir -p $(BUILD)/logs
	@status=0; for test in $(RUNS); do \
	  log=$(BUILD)/logs/$$test.log; \
	  case $$test in *_map) vectors=$(VECTORS)_map ;; *) vectors=$(VECTORS) ;; esac; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BUILD)/restart_tb +test=$$test +vectors=$$vectors > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(printf '%.1f' $$(echo "$$end - $$start" | bc)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "PASS $$test ($$seconds s)"; \
	  else \
	    status=1; \
	    first=$$(grep -m1 '^ERROR' $$log | cut -c1-200); \
	    echo "FAIL $$test ($$seconds s): $${first:-$${verdict:-no result line}}"; \
	  fi; \
	done; exit $$status

build: $(BUILD)/restart_tb

vectors: $(VECTORS)/expect.hex $(VECTORS)_map/expect.hex

$(BUILD)/restart_tb: $(RTL) tests/restart/restart_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o ../restart_tb $(KIT) $(RTL) tests/restart/restart_tb.sv \
	  > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)

$(VECTORS)/expect.hex: tests/restart/restart_vectors.py tests/gen_cases.py model/straw_model.py rtl/straw_pkg.sv
	$(PYTHON) tests/restart/restart_vectors.py --out $(VECTORS) $(GENERATE_FLAGS)

$(VECTORS)_map/expect.hex: tests/restart/restart_vectors.py tests/gen_cases.py model/straw_model.py rtl/straw_pkg.sv
	$(PYTHON) tests/restart/restart_vectors.py --out $(VECTORS)_map --stream map $(GENERATE_FLAGS)
