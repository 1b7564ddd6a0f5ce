# HAND-OFF VIEWS READ BACK
# Each view is read as the SoC will read it, in a fresh session, with the
# kit's files and the views alone. The routed DEF is the reference for the
# LEF's pins and the sign-off reports for the worst slacks.
VIEWS_CHECK_DIR ?= build/views_check$(grade_tag)
VIEWS_SIGNOFF_REPORTS ?= $(SIGNOFF_OUT)/timing
VIEWS_OUTLINE_UM ?= 175.176 x 126.360
VIEWS_MACROS ?= fakeram_256x128=2 fakeram7_256x32=2
# The views' SPEF comes from the same extractor, rules and via resistances
# as sign-off's, and the reports round to 0.1 ps.
VIEWS_SETUP_TOLERANCE_PS ?= 1
VIEWS_HOLD_TOLERANCE_PS ?= 1

VIEWS_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-timing-$(mode)-$(corner)))
VIEWS_MODEL := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-model-$(mode)-$(corner)))

.PHONY: views-check views-check-fails views-check-lef views-check-gds $(VIEWS_TIMING) $(VIEWS_MODEL)

views-check: views-check-lef $(VIEWS_TIMING) $(VIEWS_MODEL) views-check-gds
	@echo "PASS views-check"

# A part passes only on a zero exit with its PASS line, no FAIL line and no
# warning of the timer beyond the kit Liberty's own (STA-1212).
# Arguments: command, log, name of the PASS line.
views_check_run = @mkdir -p $(VIEWS_CHECK_DIR); \
  $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(FAIL|PASS|lef|gds|timing|model|group|report_stream|command|results|axi4_lite|scan_core|scan_cfg) ' $(2); \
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
# Arguments: views folder, work folder, mode, corner.
views_check_model = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(1) VIEWS_WORK=$(2) VIEWS_MODE=$(3) VIEWS_CORNER=$(4) \
  $(OPENROAD) -no_init -no_splash -exit scripts/views_model.tcl

define views_check_model_rule
views-check-model-$(1)-$(2): $(VIEW_DIR)/gre_$(1)_$(2).lib $(VIEW_DIR)/gre.lef $(VIEW_DIR)/gre.v $(VIEW_DIR)/gre_$(1)_$(2).sdc
	$$(call views_check_run,$(call views_check_model,$(VIEW_DIR),$(VIEWS_CHECK_DIR)/model_$(1)_$(2),$(1),$(2)),$(VIEWS_CHECK_DIR)/model_$(1)_$(2).log,model $(1) $(call uppercase,$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_check_model_rule,$(mode),$(corner)))))

# GDS
views-check-gds: $(VIEW_DIR)/gre.gds $(VIEW_DIR)/gre.lef
	$(call views_check_run,$(PYTHON) scripts/views_gds.py --gds $< --lef $(VIEW_DIR)/gre.lef \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --macro ,$(VIEWS_MACROS)),$(VIEWS_CHECK_DIR)/gds.log,gds)

# FAILING INPUTS
# Each check must fail, with its own FAIL line, on a broken copy of a view:
# the LEF without rpt_tvalid, without SYMMETRY and with SYMMETRY X Y, and the
# shift model at SS without the arcs of scan_in[3]. The functional model
# would not do for the last, since its scan ports have the same arcs.
# Arguments: command, log, expected FAIL line, name of the case.
views_check_fails_run = @if $(1) > $(2) 2>&1; then echo "check passed $(4)"; exit 1; fi; \
  grep -E '^$(3)' $(2) || { echo "check failed $(4) without the expected line, see $(2)"; exit 1; }; \
  echo "check fails $(4), as it must"

VIEWS_FAILS := $(VIEWS_CHECK_DIR)/fails
model_fails_line = FAIL model shift SS: scan_in\[3\] has no max path
lef_fails_case = $(call views_check_fails_run,$(call views_check_lef,$(VIEWS_FAILS)/$(1).lef),$(VIEWS_FAILS)/$(1).log,$(2),$(3))

views-check-fails: $(VIEW_DIR)/gre.lef $(FLOW_BUILD)/final.def $(VIEW_DIR)/gre.v \
    $(VIEW_DIR)/gre_shift_ss.lib $(VIEW_DIR)/gre_shift_ss.sdc
	@mkdir -p $(VIEWS_FAILS)/model
	awk '/^  PIN rpt_tvalid$$/ { skip = 1 } !skip { print } /^  END rpt_tvalid$$/ { skip = 0 }' $< > $(VIEWS_FAILS)/no_pin.lef
	grep -v '^ *SYMMETRY ' $< > $(VIEWS_FAILS)/no_symmetry.lef
	sed -e 's/^\( *SYMMETRY\) Y ;$$/\1 X Y ;/' $< > $(VIEWS_FAILS)/symmetry_x_y.lef
	@for copy in no_pin no_symmetry symmetry_x_y; do \
	  if cmp -s $< $(VIEWS_FAILS)/$$copy.lef; then echo "$$copy.lef is the LEF unchanged"; exit 1; fi; \
	done
	cp $(VIEW_DIR)/gre.lef $(VIEW_DIR)/gre.v $(VIEW_DIR)/gre_shift_ss.sdc $(VIEWS_FAILS)/model
	awk '/^    pin\("scan_in\[3\]"\)/ { inside = 1 } inside && /^      timing\(\)/ { skip = 1 } !skip { print } \
	  skip && /^      }$$/ { skip = 0 } inside && /^    }$$/ { inside = 0 }' $(VIEW_DIR)/gre_shift_ss.lib > $(VIEWS_FAILS)/model/gre_shift_ss.lib
	$(call lef_fails_case,no_pin,FAIL lef: pin rpt_tvalid of the routed DEF is missing,on a LEF without rpt_tvalid)
	$(call lef_fails_case,no_symmetry,FAIL lef: macro gre has no SYMMETRY statement,on a LEF without SYMMETRY)
	$(call lef_fails_case,symmetry_x_y,FAIL lef: macro gre states SYMMETRY X Y,on a LEF with SYMMETRY X Y)
	$(call views_check_fails_run,$(call views_check_model,$(VIEWS_FAILS)/model,$(VIEWS_FAILS)/model/work,shift,ss),$(VIEWS_FAILS)/model.log,$(model_fails_line),on a shift model without the arcs of scan_in[3])
