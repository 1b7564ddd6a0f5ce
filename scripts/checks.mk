# PROJECT CHECKS
TCLSH ?= tclsh
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks

CHECK_ODB ?= $(FLOW_BUILD)/final.odb
CHECK_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
CHECK_RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CHECK_CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_SRAM_MODELS ?= tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v
CHECK_MODES ?= func shift
CHECK_CORNERS ?= SS FF

SLVT_LIMIT_PCT ?= 25
CLOCK_LATENCY_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS ?= 80
RF_WIRE_LIMIT_UM ?= 60
SCAN_CHAINS ?= 16

OWN_CHECKS := check-slvt check-clocks check-rf-wire check-scan-shift check-scan-capture check-reset-x

.PHONY: own-checks own-checks-fails $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS))

# Inputs inside the flow's folder are built first, which keeps a parallel
# make from reading a layout that is still being written. The chain report
# comes with the netlist. Inputs elsewhere are only read, and the scripts
# report a missing one.
check_inputs = $(filter $(FLOW_BUILD)/%,$(1))

# A check passes only on a zero exit with its PASS line and no FAIL line.
# Each check-NAME-fails target feeds it a bad input or a tightened limit and
# succeeds only when it fails for that reason.
# Arguments: command, log, check name, pattern of the expected FAIL line.
check_must_fail = $(1) > $(2) 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || grep -q '^PASS $(3)' $(2) || ! grep -qE '^FAIL $(3)$(4)' $(2); then \
    echo "$(3) did not fail as it must, see $(2)"; exit 1; \
  fi; \
  grep -m 1 -E '^FAIL $(3)$(4)' $(2)

own-checks: $(call check_inputs,$(CHECK_ODB) $(CHECK_NETLIST))
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

own-checks-fails: $(addsuffix -fails,$(OWN_CHECKS))

# SLVT SHARE
check-slvt: $(call check_inputs,$(CHECK_ODB))
	@mkdir -p $(CHECKS_BUILD)/slvt
	@log=$(CHECKS_BUILD)/slvt/check.log; \
	  CHECK_ODB=$(CHECK_ODB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(PNR) -no_init -no_splash -exit scripts/check_slvt.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(standard cells|PASS|FAIL)' $$log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q '^PASS slvt' $$log; then \
	    echo "FAIL slvt: exit $$status, see $$log"; exit 1; \
	  fi

check-slvt-fails: $(call check_inputs,$(CHECK_ODB))
	@mkdir -p $(CHECKS_BUILD)/slvt
	@$(call check_must_fail,CHECK_ODB=$(CHECK_ODB) SLVT_LIMIT_PCT=0 \
	  $(PNR) -no_init -no_splash -exit scripts/check_slvt.tcl,$(CHECKS_BUILD)/slvt/limit_zero.log,slvt,: .* limit 0%)
	@$(call check_must_fail,CHECK_ODB=$(CHECKS_BUILD)/slvt/missing.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(PNR) -no_init -no_splash -exit scripts/check_slvt.tcl,$(CHECKS_BUILD)/slvt/missing.log,slvt,: no database)
	@echo "check-slvt fails on a zero limit and on a missing database, as it must"

# CLOCK TREES
# Extraction and timing read one copy of the database, so that a flow run
# meanwhile cannot put them out of step.
CLOCKS_BUILD := $(CHECKS_BUILD)/clocks

# Arguments: folder.
clock_extract = rm -rf $(1) && mkdir -p $(1) && \
  if [ ! -f $(CHECK_ODB) ]; then echo "FAIL clocks: no database $(CHECK_ODB)"; exit 1; fi && \
  cp $(CHECK_ODB) $(1)/final.odb && \
  CHECK_ODB=$(1)/final.odb CHECK_RULES=$(CHECK_RC_RULES) CHECK_SPEF=$(1)/final.spef CHECK_THREADS=$(THREADS) \
  $(PNR) -no_init -no_splash -exit scripts/extract_parasitics.tcl > $(1)/extract.log 2>&1 \
  || { grep '^FAIL' $(1)/extract.log; echo "FAIL clocks: extraction, see $(1)/extract.log"; exit 1; }

# Arguments: folder, mode, corner, latency limit, skew limit.
clock_run = CHECK_ODB=$(1)/final.odb CHECK_SPEF=$(1)/final.spef CHECK_THREADS=$(THREADS) \
  CHECK_SDC=$$(test $(2) = shift && echo $(MODE_SDC_shift) || echo $(MODE_SDC_func)) CHECK_MODE=$(2) CHECK_CORNER=$(3) FLOW_HOME=$(FLOW_HOME) \
  LATENCY_LIMIT_PS=$(4) SKEW_LIMIT_PS=$(5) $(PNR) -no_init -no_splash -exit scripts/check_clocks.tcl

check-clocks: $(call check_inputs,$(CHECK_ODB))
	@$(call clock_extract,$(CLOCKS_BUILD))
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CLOCKS_BUILD)/$${mode}_$${corner}.log; \
	    $(call clock_run,$(CLOCKS_BUILD),$$mode,$$corner,$(CLOCK_LATENCY_LIMIT_PS),$(CLOCK_SKEW_LIMIT_PS)) > $$log 2>&1; \
	    status=$$?; \
	    sed -n '/^mode /,$$p' $$log | grep -vE '^(PASS|FAIL)'; \
	    if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q "^PASS clocks $$mode/$$corner" $$log; then \
	      grep '^FAIL' $$log | sort -u | head -n 5; echo "FAIL clocks $$mode/$$corner: exit $$status, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS clocks: every mode and corner within $(CLOCK_LATENCY_LIMIT_PS) ps latency and $(CLOCK_SKEW_LIMIT_PS) ps skew"

check-clocks-fails: $(call check_inputs,$(CHECK_ODB))
	@$(call clock_extract,$(CLOCKS_BUILD)_fails)
	@$(call check_must_fail,$(call clock_run,$(CLOCKS_BUILD)_fails,func,SS,150,$(CLOCK_SKEW_LIMIT_PS)),$(CLOCKS_BUILD)_fails/latency_150.log,clocks,)
	@$(call check_must_fail,$(call clock_run,$(CLOCKS_BUILD)_fails,func,SS,$(CLOCK_LATENCY_LIMIT_PS),20),$(CLOCKS_BUILD)_fails/skew_20.log,clocks,)
	@echo "check-clocks fails at 150 ps latency and at 20 ps skew, as it must"

# REGISTER FILE WIRES
check-rf-wire: $(call check_inputs,$(CHECK_ODB))
	@mkdir -p $(CHECKS_BUILD)/rf_wire
	@log=$(CHECKS_BUILD)/rf_wire/check.log; \
	  CHECK_ODB=$(CHECK_ODB) RF_WIRE_LIMIT_UM=$(RF_WIRE_LIMIT_UM) \
	  $(PNR) -no_init -no_splash -exit scripts/check_rf_wire.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^([0-9]+ storage flops|longest other)' $$log; \
	  sed -n '/^length_um/,$$p' $$log | grep -vE '^(PASS|FAIL)'; \
	  grep -E '^(PASS|FAIL)' $$log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q '^PASS rf_wire' $$log; then \
	    echo "FAIL rf_wire: exit $$status, see $$log"; exit 1; \
	  fi

check-rf-wire-fails: $(call check_inputs,$(CHECK_ODB))
	@mkdir -p $(CHECKS_BUILD)/rf_wire
	@$(call check_must_fail,CHECK_ODB=$(CHECK_ODB) RF_WIRE_LIMIT_UM=10 \
	  $(PNR) -no_init -no_splash -exit scripts/check_rf_wire.tcl,$(CHECKS_BUILD)/rf_wire/limit_10.log,rf_wire,: longest .* limit under 10 um)
	@$(call check_must_fail,CHECK_ODB=$(CHECKS_BUILD)/rf_wire/missing.odb RF_WIRE_LIMIT_UM=$(RF_WIRE_LIMIT_UM) \
	  $(PNR) -no_init -no_splash -exit scripts/check_rf_wire.tcl,$(CHECKS_BUILD)/rf_wire/missing.log,rf_wire,: no database)
	@echo "check-rf-wire fails at a 10 um limit and on a missing database, as it must"

# SCAN SHIFT
# The routed netlist runs on the kit's RVT models, with LVT and SLVT cells
# mapped onto them by wrappers that are written here at every run.
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
scan_files = tests/scan_shift_tb.sv $(1) $(2) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)

# Arguments: netlist, log.
scan_run = mkdir -p $(SCAN_BUILD) && { \
  $(TCLSH) scripts/cell_wrappers.tcl $(1) $(basename $(2))_cells.v $(CHECK_CELL_MODELS) && \
  { lengths=$$($(TCLSH) scripts/scan_plusargs.tcl $(CHECK_SCAN_REPORT) $(SCAN_CHAINS)) || { echo "$$lengths"; false; }; } && \
  echo "lengths $$lengths" && \
  $(call FOUR_STATE_RUN,$(call scan_files,$(1),$(basename $(2))_cells.v),,scan_shift_tb,1,$$lengths); } > $(2) 2>&1

check-scan-shift: $(call check_inputs,$(CHECK_NETLIST))
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_run,$(CHECK_NETLIST),$(SCAN_BUILD)/check.log); status=$$?; \
	  sed -n '/^chain  expected/,/^SCAN/p' $(SCAN_BUILD)/check.log; \
	  grep '^FAIL' $(SCAN_BUILD)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_BUILD)/check.log || grep -q 'SCAN FAIL' $(SCAN_BUILD)/check.log; then \
	    echo "FAIL scan_shift: exit $$status, see $(SCAN_BUILD)/check.log"; exit 1; \
	  fi; \
	  echo "PASS scan_shift: $(SCAN_CHAINS) chains of $(CHECK_NETLIST) shift their reported lengths"

# The bad input is a copy of the netlist with scan_in[3] tied low.
check-scan-shift-fails: $(call check_inputs,$(CHECK_NETLIST))
	@mkdir -p $(SCAN_BUILD)
	@sed -e "s/(scan_in\[3\])/(1'b0)/" $(CHECK_NETLIST) > $(SCAN_BUILD)/broken.v
	@if cmp -s $(CHECK_NETLIST) $(SCAN_BUILD)/broken.v; then echo "scan_in[3] not found in $(CHECK_NETLIST)"; exit 1; fi
	@$(call scan_run,$(SCAN_BUILD)/broken.v,$(SCAN_BUILD)/broken.log); status=$$?; \
	  if [ $$status -eq 0 ] || grep -q '^SCAN PASS' $(SCAN_BUILD)/broken.log || ! grep -qE '^ +3 .*none .*FAIL' $(SCAN_BUILD)/broken.log; then \
	    echo "check-scan-shift did not fail on chain 3, see $(SCAN_BUILD)/broken.log"; exit 1; \
	  fi
	@grep -E '^ +3 .*FAIL|^SCAN FAIL' $(SCAN_BUILD)/broken.log
	@echo "check-scan-shift fails with scan_in[3] tied low, as it must"

# UNKNOWN CONTROL OUTPUTS AFTER RESET
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
reset_x_files = tests/reset_x_tb.sv $(RTL_FILES) $(CHECK_SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_L.v

# Arguments: plusargs, log.
reset_x_run = mkdir -p $(RESET_X_BUILD) && $(call FOUR_STATE_RUN,$(reset_x_files),,reset_x_tb,1,$(1)) > $(2) 2>&1

check-reset-x:
	@$(call reset_x_run,,$(RESET_X_BUILD)/check.log); status=$$?; \
	  grep -E '^(cycle|RESET-X)' $(RESET_X_BUILD)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET-X PASS' $(RESET_X_BUILD)/check.log || grep -q 'RESET-X FAIL' $(RESET_X_BUILD)/check.log; then \
	    echo "FAIL reset_x: exit $$status, see $(RESET_X_BUILD)/check.log"; exit 1; \
	  fi; \
	  echo "PASS reset_x: no control output unknown after reset"

check-reset-x-fails:
	@for domain in core cfg; do \
	  log=$(RESET_X_BUILD)/skip_$$domain.log; \
	  $(call reset_x_run,+skip_reset=$$domain,$$log); status=$$?; \
	  if [ $$status -eq 0 ] || grep -q '^RESET-X PASS' $$log || ! grep -q '^RESET-X FAIL' $$log; then \
	    echo "check-reset-x did not fail without the $$domain reset, see $$log"; exit 1; \
	  fi; \
	  printf "without the %s reset: " $$domain; grep -m 1 "^RESET-X FAIL" $$log; \
	done
	@echo "check-reset-x fails when either reset is left out, as it must"

# FLOW AGAINST SIGN-OFF
# The flow's routed timing view (its own extraction, both corners in one
# session, the layout SDC) against a sign-off run's, endpoint by endpoint.
COMPARE_SIGNOFF ?= $(SIGNOFF_OUT)
.PHONY: compare-views
compare-views: $(call check_inputs,$(CHECK_ODB))
	@mkdir -p $(CHECKS_BUILD)/compare
	SLACK_ODB=$(CHECK_ODB) SLACK_SPEF=$(FLOW_BUILD)/gre.spef SLACK_SDC=$(FLOW_SDC) SLACK_CORNERS="ss ff" \
	  SLACK_OUT=$(CHECKS_BUILD)/compare/flow.tsv SLACK_THREADS=$(THREADS) \
	  $(PNR) -no_init -no_splash -exit scripts/endpoint_slacks.tcl > $(CHECKS_BUILD)/compare/flow.log 2>&1 \
	  || { tail -n 20 $(CHECKS_BUILD)/compare/flow.log; exit 1; }
	$(PYTHON) scripts/compare_slacks.py $(CHECKS_BUILD)/compare/flow.tsv $(COMPARE_SIGNOFF)

# WORST PATHS
# The worst endpoints of a sign-off run by path type, and the full paths at
# SS (setup) and FF (hold) in func mode on that run's parasitics.
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECKS_BUILD)/paths
	$(PYTHON) scripts/path_groups.py $(COMPARE_SIGNOFF) | tee $(CHECKS_BUILD)/paths/groups.txt
	@for corner in SS FF; do \
	  PATHS_DEF=$(FLOW_BUILD)/final.def PATHS_SPEF=$(COMPARE_SIGNOFF)/parasitics/$$corner.spef \
	    PATHS_SDC=$(MODE_SDC_func) PATHS_CORNER=$$corner PATHS_OUT=$(CHECKS_BUILD)/paths/func_$$corner.tsv \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/worst_paths.tcl \
	    > $(CHECKS_BUILD)/paths/func_$$corner.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/paths/func_$$corner.log; exit 1; }; \
	  echo "full paths in $(CHECKS_BUILD)/paths/func_$$corner.tsv.rpt"; \
	done

# CLOCK GATES
# Each gate's clock arrival, its lead over its flops' mean, the setup and hold
# slack at ENA and SE, and the slew at GCLK, under the layout flow's SDC,
# which times scan_en at the core clock, on the own extraction of the clock
# check. A report, not a check: sign-off times every enable.
.PHONY: clock-gates gate-duty
clock-gates: $(call check_inputs,$(CHECK_ODB))
	@test -f $(CLOCKS_BUILD)/final.spef || { echo "run make check-clocks first"; exit 1; }
	@for corner in SS FF; do \
	  CHECK_ODB=$(CLOCKS_BUILD)/final.odb CHECK_SPEF=$(CLOCKS_BUILD)/final.spef CHECK_SDC=$(FLOW_SDC) \
	    CHECK_CORNER=$$corner GATES_REPORT=$(CHECKS_BUILD)/clock_gates_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	    CHECK_THREADS=$(THREADS) $(PNR) -no_init -no_splash -exit scripts/clock_gates.tcl \
	    > $(CHECKS_BUILD)/clock_gates_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(lead|ENA|SE|GCLK|FAIL)' $(CHECKS_BUILD)/clock_gates_$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^DONE clock_gates $$corner" $(CHECKS_BUILD)/clock_gates_$$corner.log; then \
	    echo "FAIL clock-gates $$corner: exit $$status, see $(CHECKS_BUILD)/clock_gates_$$corner.log"; exit 1; \
	  fi; \
	done

# Enable duty of every RTL gate in a sign-off run's workload activity.
gate-duty:
	@$(PYTHON) scripts/gate_duty.py $(COMPARE_SIGNOFF)/activity/activity.tcl

# SPEED GRADES
# Both grades' layouts must fit one slot: the same LEF size and pins, and the
# macros in the same places. Each grade's views are built by its own make
# views; a missing one fails.
GRADE_BUILDS ?= build/flow build/flow_1g2
grade_lefs = $(addsuffix /views/gre.lef,$(GRADE_BUILDS))
grade_defs = $(addsuffix /final.def,$(GRADE_BUILDS))

.PHONY: check-grades check-grades-fails
check-grades:
	@mkdir -p $(CHECKS_BUILD)/grades
	@$(PYTHON) scripts/compare_grades.py --lef $(grade_lefs) --def $(grade_defs) > $(CHECKS_BUILD)/grades/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/grades/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS grades' $(CHECKS_BUILD)/grades/check.log; then exit 1; fi

# The bad input is the second LEF with cmd_ready 0.054 um further north.
check-grades-fails:
	@mkdir -p $(CHECKS_BUILD)/grades
	@awk '/^  PIN cmd_ready$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.054; $$5 += 0.054; pin = 0 } { print }' \
	  $(lastword $(grade_lefs)) > $(CHECKS_BUILD)/grades/moved_pin.lef
	@if cmp -s $(lastword $(grade_lefs)) $(CHECKS_BUILD)/grades/moved_pin.lef; then echo "cmd_ready not found"; exit 1; fi
	@$(call check_must_fail,$(PYTHON) scripts/compare_grades.py --lef $(firstword $(grade_lefs)) $(CHECKS_BUILD)/grades/moved_pin.lef \
	  --def $(grade_defs),$(CHECKS_BUILD)/grades/moved_pin.log,grades,: pin cmd_ready differs)
	@echo "check-grades fails with cmd_ready moved in one LEF, as it must"

# RELEASE 1.3'S SLOT
# Each grade's layout keeps release 1.3's size, pins and macro places, held
# against an extract of release 1.3's LEF and routed DEF (1.0 GHz grade; the
# 1.2 GHz grade's equals it by check-grades). The extract is made by
# make slot-extract SLOT_LEF=... SLOT_DEF=... SLOT_SOURCE="..." from release
# 1.3's build, and committed.
SLOT_EXTRACT := flow/slot_release_1.3.json
.PHONY: check-slot check-slot-fails slot-extract
check-slot: $(FLOW_BUILD)/views/gre.lef $(FLOW_BUILD)/final.def
	@mkdir -p $(CHECKS_BUILD)/slot
	@$(PYTHON) scripts/compare_grades.py --reference $(SLOT_EXTRACT) --lef $(FLOW_BUILD)/views/gre.lef \
	  --def $(FLOW_BUILD)/final.def > $(CHECKS_BUILD)/slot/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/slot/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS grades' $(CHECKS_BUILD)/slot/check.log; then exit 1; fi

# The bad input is the grade's LEF with cmd_ready 0.054 um further north.
check-slot-fails: $(FLOW_BUILD)/views/gre.lef $(FLOW_BUILD)/final.def
	@mkdir -p $(CHECKS_BUILD)/slot
	@awk '/^  PIN cmd_ready$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.054; $$5 += 0.054; pin = 0 } { print }' \
	  $(FLOW_BUILD)/views/gre.lef > $(CHECKS_BUILD)/slot/moved_pin.lef
	@if cmp -s $(FLOW_BUILD)/views/gre.lef $(CHECKS_BUILD)/slot/moved_pin.lef; then echo "cmd_ready not found"; exit 1; fi
	@$(call check_must_fail,$(PYTHON) scripts/compare_grades.py --reference $(SLOT_EXTRACT) --lef $(CHECKS_BUILD)/slot/moved_pin.lef \
	  --def $(FLOW_BUILD)/final.def,$(CHECKS_BUILD)/slot/moved_pin.log,grades,: pin cmd_ready differs)
	@echo "check-slot fails with cmd_ready moved, as it must"

slot-extract:
	$(if $(and $(SLOT_LEF),$(SLOT_DEF),$(SLOT_SOURCE)),,$(error SLOT_LEF, SLOT_DEF and SLOT_SOURCE must name release 1.3's LEF, DEF and build))
	$(PYTHON) scripts/compare_grades.py --extract $(SLOT_EXTRACT) --lef $(SLOT_LEF) --def $(SLOT_DEF) --source "$(SLOT_SOURCE)"

# FAILING PATHS BY CLASS
# Every endpoint of a layout under its setup bound at SS and its hold bound at
# FF, on a sign-off run's parasitics and this grade's functional constraints,
# grouped by the design's path classes. A report, not a check.
CLASSES_DEF ?= $(FLOW_BUILD)/final.def
CLASSES_SIGNOFF ?= $(SIGNOFF_OUT)
CLASSES_BOUND_PS ?= 0
.PHONY: path-classes
path-classes:
	@mkdir -p $(CHECKS_BUILD)/classes
	@for corner in SS FF; do \
	  PATHS_DEF=$(CLASSES_DEF) PATHS_SPEF=$(CLASSES_SIGNOFF)/parasitics/$$corner.spef PATHS_SDC=$(MODE_SDC_func) \
	    PATHS_CORNER=$$corner PATHS_BOUND_PS=$(CLASSES_BOUND_PS) PATHS_OUT=$(CHECKS_BUILD)/classes/func_$$corner.tsv \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/failing_paths.tcl \
	    > $(CHECKS_BUILD)/classes/func_$$corner.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/classes/func_$$corner.log; exit 1; }; \
	  grep '^failing paths' $(CHECKS_BUILD)/classes/func_$$corner.log || exit 1; \
	  $(PYTHON) scripts/path_classes.py $(CHECKS_BUILD)/classes/func_$$corner.tsv \
	    --title "$(CLASSES_DEF), func $$corner, under $(CLASSES_BOUND_PS) ps" || exit 1; \
	done
