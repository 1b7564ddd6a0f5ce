# HAND-OFF VIEWS READ BACK
# Each view is read as the SoC will read it, in a fresh session, with the
# kit's files and the views alone. The routed DEF is the reference for the
# LEF's pins and the sign-off reports for the worst slacks.
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_SIGNOFF_REPORTS ?= build/signoff/gre/timing
VIEWS_OUTLINE_UM ?= 175.176 x 126.360
VIEWS_MACROS ?= fakeram_256x128=2 fakeram7_256x32=2
# The views' SPEF comes from the same extractor, rules and via resistances
# as sign-off's, and the reports round to 0.1 ps.
VIEWS_SETUP_TOLERANCE_PS ?= 1
VIEWS_HOLD_TOLERANCE_PS ?= 1

VIEWS_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-timing-$(mode)-$(corner)))
VIEWS_MODEL := $(addprefix views-check-model-,$(VIEW_CORNERS))

.PHONY: views-check views-check-fails views-check-lef views-check-gds $(VIEWS_TIMING) $(VIEWS_MODEL)

views-check: views-check-lef $(VIEWS_TIMING) $(VIEWS_MODEL) views-check-gds
	@echo "PASS views-check"

# A part passes only on a zero exit with its PASS line, no FAIL line and no
# warning of the timer beyond the kit Liberty's own (STA-1212).
# Arguments: command, log, name of the PASS line.
views_check_run = @mkdir -p $(VIEWS_CHECK_DIR); \
  $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(FAIL|PASS|lef|gds|timing|model|group|report_stream|command|results|axi4_lite) ' $(2); \
  if grep '^\[WARNING STA-' $(2) | grep -v 'STA-1212'; then status=1; fi; \
  if [ $$status -ne 0 ] || grep -q '^FAIL' $(2) || ! grep -q '^PASS $(3)$$' $(2); then \
    echo "FAIL views-check $(3): exit $$status, see $(2)"; exit 1; \
  fi

# LEF
views_check_lef = FLOW_HOME=$(FLOW_HOME) VIEWS_LEF=$(1) REFERENCE_DEF=$(FLOW_BUILD)/final.def \
  OUTLINE_UM="$(VIEWS_OUTLINE_UM)" $(OPENROAD) -no_init -no_splash -exit scripts/views_lef.tcl

views-check-lef: $(VIEW_DIR)/gre.lef $(FLOW_BUILD)/final.def
	$(call views_check_run,$(call views_check_lef,$<),$(VIEWS_CHECK_DIR)/lef.log,lef)

# NETLIST, SPEF AND SDC
uppercase = $(shell echo '$(1)' | tr a-z A-Z)

define views_check_timing_rule
views-check-timing-$(1)-$(2): $(VIEW_DIR)/gre.v $(VIEW_DIR)/gre_$(2).spef $(VIEW_DIR)/gre_$(1)_$(2).sdc
	$$(call views_check_run,FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEW_DIR) VIEWS_WORK=$(VIEWS_CHECK_DIR)/timing_$(1)_$(2) \
	  VIEWS_MODE=$(1) VIEWS_CORNER=$(2) SIGNOFF_REPORTS=$(VIEWS_SIGNOFF_REPORTS) \
	  SETUP_TOLERANCE_PS=$(VIEWS_SETUP_TOLERANCE_PS) HOLD_TOLERANCE_PS=$(VIEWS_HOLD_TOLERANCE_PS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/views_timing.tcl,$(VIEWS_CHECK_DIR)/timing_$(1)_$(2).log,timing $(1) $(call uppercase,$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_check_timing_rule,$(mode),$(corner)))))

# LIBERTY IN A WRAPPER
define views_check_model_rule
views-check-model-$(1): $(VIEW_DIR)/gre_$(1).lib $(VIEW_DIR)/gre.lef $(VIEW_DIR)/gre.v $(VIEW_DIR)/gre_func_$(1).sdc
	$$(call views_check_run,FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEW_DIR) VIEWS_WORK=$(VIEWS_CHECK_DIR)/model_$(1) \
	  VIEWS_CORNER=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/views_model.tcl,$(VIEWS_CHECK_DIR)/model_$(1).log,model $(call uppercase,$(1)))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_check_model_rule,$(corner))))

# GDS
views-check-gds: $(VIEW_DIR)/gre.gds $(VIEW_DIR)/gre.lef
	$(call views_check_run,$(PYTHON) scripts/views_gds.py --gds $< --lef $(VIEW_DIR)/gre.lef \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --macro ,$(VIEWS_MACROS)),$(VIEWS_CHECK_DIR)/gds.log,gds)

# The LEF check on a copy of the LEF without rpt_tvalid must fail.
views-check-fails: $(VIEW_DIR)/gre.lef $(FLOW_BUILD)/final.def
	@mkdir -p $(VIEWS_CHECK_DIR)/fails
	awk '/^  PIN rpt_tvalid$$/ { skip = 1 } !skip { print } /^  END rpt_tvalid$$/ { skip = 0 }' $< > $(VIEWS_CHECK_DIR)/fails/gre.lef
	@if $(call views_check_lef,$(VIEWS_CHECK_DIR)/fails/gre.lef) > $(VIEWS_CHECK_DIR)/fails/lef.log 2>&1; then \
	  echo "LEF check passed a LEF without rpt_tvalid"; exit 1; \
	fi
	@grep -E '^FAIL lef: pin rpt_tvalid of the routed DEF is missing' $(VIEWS_CHECK_DIR)/fails/lef.log
	@echo "LEF check fails on a LEF without rpt_tvalid, as it must"
