# POWER, AREA AND HOLD-BUFFER BREAKDOWN
OPENROAD ?= openroad
PYTHON ?= python3
BREAKDOWN_FLOW ?= $(FLOW_BUILD)
BREAKDOWN_SIGNOFF ?= $(SIGNOFF_OUT)
BREAKDOWN_BUILD ?= build/breakdown$(grade_tag)
BREAKDOWN_LIMITS ?= signoff/$(SIGNOFF_NAME).limits.toml
BREAKDOWN_THREADS ?= 4

.PHONY: breakdown breakdown-fails

# The clock-pin share of the flops is measured again on the sign-off power
# run's own inputs, which the Tcl step reads from that run's power script.
breakdown:
	@mkdir -p $(BREAKDOWN_BUILD)
	@BREAKDOWN_SIGNOFF=$(BREAKDOWN_SIGNOFF) BREAKDOWN_WORK=$(BREAKDOWN_BUILD) \
	  $(OPENROAD) -no_init -no_splash -threads $(BREAKDOWN_THREADS) -exit scripts/breakdown.tcl \
	  > $(BREAKDOWN_BUILD)/power.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^DONE breakdown power' $(BREAKDOWN_BUILD)/power.log; then \
	    grep -E '^(FAIL|Error)' $(BREAKDOWN_BUILD)/power.log; \
	    echo "FAIL breakdown: clock-pin power run, exit $$status, see $(BREAKDOWN_BUILD)/power.log"; exit 1; \
	  fi
	@$(PYTHON) scripts/breakdown.py --flow $(BREAKDOWN_FLOW) --signoff $(BREAKDOWN_SIGNOFF) \
	  --work $(BREAKDOWN_BUILD) --limits $(BREAKDOWN_LIMITS) $(if $(BREAKDOWN_BASE_FLOW),--base-flow $(BREAKDOWN_BASE_FLOW)) \
	  > $(BREAKDOWN_BUILD)/breakdown.txt; status=$$?; \
	  cat $(BREAKDOWN_BUILD)/breakdown.txt; exit $$status

# The tables must refuse a power table cut off in the middle of a line.
breakdown-fails:
	@test -s $(BREAKDOWN_BUILD)/registers.tsv || { echo "run make breakdown first"; exit 1; }
	@mkdir -p $(BREAKDOWN_BUILD)/fails/power
	@head -c 4000000 $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_BUILD)/fails/power/instances.tsv
	@if $(PYTHON) scripts/breakdown.py --flow $(BREAKDOWN_FLOW) --signoff $(BREAKDOWN_BUILD)/fails \
	    --work $(BREAKDOWN_BUILD) --limits $(BREAKDOWN_LIMITS) > $(BREAKDOWN_BUILD)/fails/breakdown.log 2>&1; then \
	  echo "breakdown accepted a truncated power table"; exit 1; \
	fi
	@grep -m 1 '^FAIL breakdown: .*instances.tsv' $(BREAKDOWN_BUILD)/fails/breakdown.log
