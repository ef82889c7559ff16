include flow/flow.mk
.DEFAULT_GOAL := correlation

# the block to compare, its global-routed database against its routed one and that one's SPEF
CORRELATION_BACKEND ?= $(BACKEND)
CORRELATION ?= $(BUILD)/correlation

# wire values to estimate with, as label=file pairs, all against the same extraction
CORRELATION_VALUES ?= current=$(LAYER_RC)

.PHONY: correlation

correlation: flow/correlation.tcl flow/correlation.py flow/parasitics.tcl flow/libraries.tcl $(SDC)
	@mkdir -p $(CORRELATION)
	CORRELATION_SIDE=extraction CORRELATION_DB=$(CORRELATION_BACKEND)/final/$(DESIGN).odb \
	  CORRELATION_SPEF=$(CORRELATION_BACKEND)/final CORRELATION_OUT=$(CORRELATION)/extraction \
	  $(OPENROAD) -log $(CORRELATION)/extraction.log flow/correlation.tcl
	@set -e; for pair in $(CORRELATION_VALUES); do \
	  label=$${pair%%=*}; values=$${pair#*=}; \
	  for side in global_route placement; do \
	    CORRELATION_SIDE=$$side CORRELATION_DB=$(CORRELATION_BACKEND)/grt/$(DESIGN).odb LAYER_RC=$$values \
	      CORRELATION_OUT=$(CORRELATION)/$$label $(OPENROAD) -log $(CORRELATION)/$$label.$$side.log flow/correlation.tcl; \
	  done; \
	done
	$(PYTHON) flow/correlation.py $(foreach pair,$(CORRELATION_VALUES),--estimate $(firstword $(subst =, ,$(pair)))=$(CORRELATION)/$(firstword $(subst =, ,$(pair)))) \
	  --extraction $(CORRELATION)/extraction --spef $(CORRELATION_BACKEND)/final --out $(CORRELATION)/report
