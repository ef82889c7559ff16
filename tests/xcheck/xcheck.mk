# four-state run of the block from an unknown start on Icarus: make -f tests/xcheck/xcheck.mk [fault]

BUILD   ?= build/xcheck
RTL_DIR ?= rtl
CASES   ?= tests/cases/bench

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(CELL_MODELS)/sg13g2_udp.v \
       $(CELL_MODELS)/sg13g2_stdcell.v

RTL  := $(RTL_DIR)/straw_pkg.sv $(filter-out $(RTL_DIR)/straw_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
RUNS := power_up reset_datapath reset_config

# Icarus reports every edge-sensitive path of the cell library as unsupported; the cells' function is
# unaffected, so those lines are left out of the shown log
.PHONY: all fault
all:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	if test -z "$$PDK_ROOT" || ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(BUILD)/xcheck.vvp \
	     $(KIT) $(RTL) tests/xcheck/xcheck_tb.sv > $(BUILD)/build.log 2>&1; then \
	  grep -v -e 'ifnone with an edge' -e 'constant selects in always' $(BUILD)/build.log | head -20; \
	  echo "FAIL build (PDK_ROOT '$$PDK_ROOT', see $(BUILD)/build.log)"; \
	  failed=$(words $(RUNS)); \
	else \
	  for test in $(RUNS); do \
	    log=$(BUILD)/$$test.log; \
	    if timeout 900 vvp -n $(BUILD)/xcheck.vvp +test=$$test +cases=$(CASES) > $$log 2>&1 \
	       && grep -q "^PASS $$test" $$log && ! grep -q '^FAIL' $$log; then \
	      passed=$$((passed + 1)); \
	      grep "^PASS $$test" $$log; \
	    else \
	      failed=$$((failed + 1)); \
	      grep -m 5 '^FAIL' $$log || echo "FAIL $$test: no result line (see $$log)"; \
	    fi; \
	  done; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the same runs on a copy of the RTL in which the lane's slot-tracking state has lost its reset: every run must fail
fault:
	rm -rf $(BUILD)/fault_rtl
	mkdir -p $(BUILD)/fault_rtl
	cp rtl/*.sv $(BUILD)/fault_rtl/
	sed -i '/^      phase  *<= DISCARD;$$/d' $(BUILD)/fault_rtl/lane.sv
	! diff -q rtl/lane.sv $(BUILD)/fault_rtl/lane.sv > /dev/null
	-@$(MAKE) -s -f tests/xcheck/xcheck.mk RTL_DIR=$(BUILD)/fault_rtl BUILD=$(BUILD)/fault CASES=$(CASES) \
	  > $(BUILD)/fault.log 2>&1
	@cat $(BUILD)/fault.log
	@grep -q '^0 passed, $(words $(RUNS)) failed' $(BUILD)/fault.log && echo "fault seen in every run"
