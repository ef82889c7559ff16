# scan shift simulation of the stitched block: make -f tests/scan/scan.mk [STITCHED=...] [faults]

STITCHED ?= build/stitch/straw_trigger.odb
CHAINS   ?= $(dir $(STITCHED))chains.txt
ORDER    ?= $(dir $(STITCHED))chain_order.txt
BUILD    ?= build/scan_dev/shift
THREADS  ?= 4
PYTHON   ?= python3

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# broken copies: a chain cut open, and a chain with one flop left out
FAULTS := cut bypass
FAULT_CHAIN ?= 3

.PHONY: all faults $(FAULTS)
.SECONDARY:

all: $(BUILD)/intact/shift.vvp
	$(PYTHON) tests/scan/run_shift.py --chains $(CHAINS) --netlist $(BUILD)/intact/straw_trigger.v --vvp $<

faults: $(FAULTS)

# Each broken copy must fail on its broken chain alone.
$(FAULTS): %: $(BUILD)/%/shift.vvp
	@if $(PYTHON) tests/scan/run_shift.py --chains $(CHAINS) --netlist $(BUILD)/$*/straw_trigger.v --vvp $< \
	    > $(BUILD)/$*/run.log 2>&1; then \
	  cat $(BUILD)/$*/run.log; echo "FAIL the $* copy passed"; exit 1; \
	fi
	@cat $(BUILD)/$*/run.log
	@grep -q "^FAIL chain $(FAULT_CHAIN):" $(BUILD)/$*/run.log \
	  && test "$$(grep -c '^FAIL' $(BUILD)/$*/run.log)" -eq 1 \
	  || { echo "FAIL the $* copy did not fail on chain $(FAULT_CHAIN) alone"; exit 1; }
	@echo "PASS the $* copy fails on chain $(FAULT_CHAIN) alone"

$(BUILD)/intact/straw_trigger.v: $(STITCHED) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	STITCHED=$< NETLIST=$@ openroad -exit -no_init -no_splash -threads $(THREADS) tests/scan/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1

$(FAULTS:%=$(BUILD)/%/straw_trigger.v): $(BUILD)/intact/straw_trigger.v $(ORDER) tests/scan/break_chain.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/break_chain.py $< $@ --order $(ORDER) --chain $(FAULT_CHAIN) --fault $(notdir $(@D))

$(BUILD)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/cell_models.py $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

$(BUILD)/%/shift.vvp: $(BUILD)/%/straw_trigger.v $(BUILD)/cells.v tests/scan/scan_shift_tb.sv
	iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $@ $(SRAM_MODELS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(BUILD)/cells.v $< tests/scan/scan_shift_tb.sv
