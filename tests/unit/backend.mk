# back-end unit benches: make -f tests/unit/backend.mk [CORRUPT=1]
# synthesis check of the same units: make -f tests/unit/backend.mk synth

BUILD   := build/unit_backend
THREADS := 4
PYTHON  ?= python3

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
LIBERTY     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

RTL_kick_unit      := rtl/straw_pkg.sv rtl/kick_carry_save.sv rtl/kick_multiplier.sv rtl/kick_square_sum.sv \
                      rtl/kick_divider.sv rtl/kick_unit.sv
RTL_decision_table := rtl/straw_pkg.sv rtl/clock_gate.sv rtl/decision_table.sv
RTL_arm_match      := rtl/straw_pkg.sv rtl/arm_match.sv
RTL_kick_arithmetic := rtl/kick_carry_save.sv rtl/kick_multiplier.sv rtl/kick_square_sum.sv rtl/kick_divider.sv

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# bench case seed
RUNS := kick_arithmetic:kick_arithmetic:1 \
        kick_unit:kick_corner:1 \
        kick_unit:kick_random:1 \
        decision_table:decision_table_loop:1 \
        decision_table:decision_table_random:1 \
        arm_match:arm_match_order:1 \
        arm_match:arm_match_order:2 \
        arm_match:arm_match_limits:1 \
        arm_match:arm_match_limits:2 \
        arm_match:arm_match_random:1 \
        arm_match:arm_match_random_cut:3

# CORRUPT=1 alters the first expected value of every case, so every run must fail
ifeq ($(CORRUPT),1)
CASES          := $(BUILD)/cases_corrupt
GENERATE_FLAGS := --corrupt
RUN_FLAGS      := +corrupt
else
CASES          := $(BUILD)/cases
GENERATE_FLAGS :=
RUN_FLAGS      :=
endif

UNITS := kick_unit decision_table arm_match

.PHONY: all vectors synth
.SECONDARY:

all: vectors
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  unit=$${run%%:*}; rest=$${run#*:}; name=$${rest%%:*}; seed=$${rest##*:}; \
	  sim=$(BUILD)/obj_$${unit}_tb/sim; log=$(BUILD)/$$name.$$seed.log; \
	  if $(MAKE) -s -f tests/unit/backend.mk $$sim > $(BUILD)/build_$$unit.log 2>&1 \
	     && timeout 300 $$sim +case=$(CASES)/$$name.txt +seed=$$seed $(RUN_FLAGS) > $$log 2>&1 \
	     && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    grep '^PASS' $$log; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -s -m 3 '^FAIL' $$log || echo "FAIL $$name seed $$seed: no result line (see $$log, $(BUILD)/build_$$unit.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

vectors:
	@mkdir -p $(CASES)
	$(PYTHON) tests/unit/kick_unit_vectors.py --out $(CASES) $(GENERATE_FLAGS)
	$(PYTHON) tests/unit/decision_table_vectors.py --out $(CASES) $(GENERATE_FLAGS)
	$(PYTHON) tests/unit/arm_match_vectors.py --out $(CASES) $(GENERATE_FLAGS)

.SECONDEXPANSION:
$(BUILD)/obj_%_tb/sim: tests/unit/%_tb.sv $$(RTL_$$*)
	verilator $(VERILATOR_FLAGS) --top-module $*_tb -Mdir $(BUILD)/obj_$*_tb -o sim \
	  $(CELL_MODELS) $(RTL_$*) tests/unit/$*_tb.sv

# slow corner, 5% late derate, 0.2 ns uncertainty; the mapper aims at 5 ns of logic per stage
synth: $(UNITS:%=$(BUILD)/synth/%.sta.log)
	@for unit in $(UNITS); do \
	  cells=$$(awk '/cells$$/ {print $$1; exit}' $(BUILD)/synth/$$unit.stat); \
	  buffers=$$(awk '/sg13g2_buf_/ {n += $$1} END {print n + 0}' $(BUILD)/synth/$$unit.stat); \
	  flops=$$(awk '/sg13g2_dfrbp/ {n += $$1} END {print n + 0}' $(BUILD)/synth/$$unit.stat); \
	  arrival=$$(awk '/Path Group: clk/ {group = 1} group && /data arrival time/ {print $$1; exit}' $(BUILD)/synth/$$unit.sta.log); \
	  slack=$$(awk '/^worst slack/ {print $$4}' $(BUILD)/synth/$$unit.sta.log); \
	  echo "$$unit: $$cells cells ($$buffers buffers, $$flops flip-flops), longest stage $$arrival ns, worst slack $$slack ns"; \
	done

$(BUILD)/synth/%.v: $$(RTL_$$*)
	@mkdir -p $(BUILD)/synth
	printf 'set_driving_cell sg13g2_buf_4\nset_load 0.01\n' > $(BUILD)/synth/abc.constr
	yosys -q -l $(BUILD)/synth/$*.yosys.log -p "read_liberty -lib $(LIBERTY); \
	  read_slang $(RTL_$*) --top $*; \
	  synth -top $* -flatten; \
	  dfflibmap -liberty $(LIBERTY); \
	  abc -D 5000 -constr $(BUILD)/synth/abc.constr -liberty $(LIBERTY); \
	  opt_clean; \
	  tee -q -o $(BUILD)/synth/$*.stat stat -liberty $(LIBERTY); \
	  write_verilog -noattr $@"

$(BUILD)/synth/%.sta.log: $(BUILD)/synth/%.v
	printf '%s\n' \
	  "read_liberty $(LIBERTY)" \
	  "read_verilog $<" \
	  "link_design $*" \
	  "create_clock -name clk -period 7.142 [get_ports clk]" \
	  "set_clock_uncertainty 0.2 [get_clocks clk]" \
	  "set_timing_derate -late 1.05" \
	  "set_timing_derate -early 0.95" \
	  "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]" \
	  "set_output_delay 0 -clock clk [all_outputs]" \
	  "report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 3" \
	  "report_worst_slack -max -digits 3" > $(BUILD)/synth/$*.sta.tcl
	sta -no_splash -exit $(BUILD)/synth/$*.sta.tcl > $@
