# SCAN CAPTURE
# The routed netlist, with its SDF at SS and at FF, is loaded through every
# chain, captures once and is unloaded. The expected state comes from the
# synthesized netlist, zero delay, loaded directly by name and clocked once.
CAPTURE_NETLIST ?= $(FLOW_BUILD)/final.v
CAPTURE_DEF ?= $(FLOW_BUILD)/final.def
CAPTURE_SPEF_SS ?= $(FLOW_BUILD)/views/gre_ss.spef
CAPTURE_SPEF_FF ?= $(FLOW_BUILD)/views/gre_ff.spef
CAPTURE_SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
CAPTURE_REFERENCE ?= $(SYNTH_DIR)/gre_synth.v
CAPTURE_BUILD = $(CHECKS_BUILD)/scan_capture
CAPTURE_CHAINS ?= 16
CAPTURE_SEED ?= 1
CAPTURE_UNKNOWN_LIMIT_PCT ?= 1
CAPTURE_FAULT_GATE ?= u_beam_rf.g_word_gate.0.

# Unread inputs and unloaded adder outputs have no parasitics (78 drivers on
# the 1.0 GHz layout). The limit catches a SPEF that misses part of the layout.
CAPTURE_UNANNOTATED_LIMIT ?= 200

# Setup and clock-to-output at SS take the late column of the SDF, hold at FF
# the early one. Both corners' files have no typical column.
CAPTURE_DELAYS_SS := MAXIMUM
CAPTURE_DELAYS_FF := MINIMUM

CAPTURE_INPUTS = $(CAPTURE_NETLIST) $(CAPTURE_DEF) $(CAPTURE_SPEF_SS) $(CAPTURE_SPEF_FF) $(CAPTURE_SCAN_REPORT)

.PHONY: check-scan-capture check-scan-capture-fails

# The kit has simulation models for its RVT cells only. Copies of the netlist
# and of each SDF name every LVT and SLVT cell by its RVT model, which has the
# same pins and timing arcs, so the SDF keeps the LVT and SLVT delays. The
# reference copy takes the testbench's own flop, which can be written by name,
# and the project's clock-gate model.
# Arguments: folder, routed netlist.
capture_prepare = mkdir -p $(1) && \
  $(PYTHON) scripts/scan_capture_chains.py chains --netlist $(2) --report $(CAPTURE_SCAN_REPORT) \
    --reference $(CAPTURE_REFERENCE) --chains $(CAPTURE_CHAINS) --out $(1) > $(1)/chains.log 2>&1 \
  || { cat $(1)/chains.log; echo "FAIL scan_capture: chain table, see $(1)/chains.log"; exit 1; } && \
  sed -E 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL)\s/\1_ASAP7_75t_R /' $(2) > $(1)/routed.v && \
  sed -E -e 's/^(\s*)DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)\s/\1scan_capture_flop /' \
    -e '/^\s*ICGx1_ASAP7_75t_L\s/!s/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL)\s/\1_ASAP7_75t_R /' \
    $(CAPTURE_REFERENCE) > $(1)/reference.v && \
  $(call FOUR_STATE_RUN,tests/scan_capture_tb.sv $(1)/reference.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
    tb/models/ICGx1_ASAP7_75t_L.v,$(1),scan_capture_reference_tb,$(CAPTURE_SEED),+expected=$(1)/expected.txt) \
    > $(1)/reference.log 2>&1 && grep -q '^reference: state of' $(1)/reference.log \
  || { tail -n 20 $(1)/reference.log; echo "FAIL scan_capture: reference run, see $(1)/reference.log"; exit 1; }

# Arguments: folder, corner, SPEF.
capture_sdf = CAPTURE_DEF=$(CAPTURE_DEF) CAPTURE_SPEF=$(3) CAPTURE_CORNER=$(2) CAPTURE_SDF=$(1)/gre_$(2)_kit.sdf \
    CAPTURE_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
    $(OPENROAD) -no_init -no_splash -exit scripts/scan_capture_sdf.tcl > $(1)/sdf_$(2).log 2>&1 \
  && grep -q "^DONE scan_capture sdf $(2) " $(1)/sdf_$(2).log \
  || { tail -n 20 $(1)/sdf_$(2).log; echo "FAIL scan_capture $(2): no SDF, see $(1)/sdf_$(2).log"; exit 1; } && \
  unannotated=$$(sed -n 's/^Found \([0-9]*\) unannotated drivers\.$$/\1/p' $(1)/sdf_$(2).log) && \
  partial=$$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers\.$$/\1/p' $(1)/sdf_$(2).log) && \
  echo "parasitics $(2): $$unannotated drivers without, $$partial in part" && \
  { [ -n "$$unannotated" ] && [ -n "$$partial" ] && [ $$unannotated -le $(CAPTURE_UNANNOTATED_LIMIT) ] && [ $$partial -eq 0 ] \
    || { echo "FAIL scan_capture $(2): parasitics missing on drivers, see $(1)/sdf_$(2).log"; exit 1; }; } && \
  sed -E 's/^(\s*\(CELLTYPE "[A-Za-z0-9]+)_ASAP7_75t_(L|SL)"/\1_ASAP7_75t_R"/' $(1)/gre_$(2)_kit.sdf > $(1)/gre_$(2).sdf && \
  rm $(1)/gre_$(2)_kit.sdf

# Arguments: folder, corner, delay column.
capture_run = $(call FOUR_STATE_RUN,tests/scan_capture_tb.sv $(1)/routed.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),$(1),scan_capture_tb,$(CAPTURE_SEED),\
  +corner=$(2) +sdf=$(1)/gre_$(2).sdf +delays=$(3) +chains=$(1)/chains.txt \
  +expected=$(1)/expected.txt +unknown_limit_pct=$(CAPTURE_UNKNOWN_LIMIT_PCT) $(call FOUR_STATE_TIMING_CHECKS,$(1)/violations_$(2).txt))

# A timed run passes only with a count of timing-check violations, and that
# count 0. Arguments: log, corner.
capture_violations = violations=$$($(call four_state_violations,$(1))); \
  echo "timing checks $(2): $${violations:-no count} violations"; \
  [ -n "$$violations" ] && [ "$$violations" -eq 0 ]

check-scan-capture: $(call check_inputs,$(CAPTURE_INPUTS))
	@rm -rf $(CAPTURE_BUILD)
	@$(call capture_prepare,$(CAPTURE_BUILD),$(CAPTURE_NETLIST))
	@head -n 1 $(CAPTURE_BUILD)/chains.log
	@failed=0; \
	for corner in SS FF; do \
	  spef=$(CAPTURE_SPEF_SS); delays=$(CAPTURE_DELAYS_SS); \
	  if [ $$corner = FF ]; then spef=$(CAPTURE_SPEF_FF); delays=$(CAPTURE_DELAYS_FF); fi; \
	  log=$(CAPTURE_BUILD)/check_$$corner.log; \
	  start=$$(date +%s); \
	  ( $(call capture_sdf,$(CAPTURE_BUILD),$${corner},$${spef}) ) || { failed=1; continue; }; \
	  $(call capture_run,$(CAPTURE_BUILD),$${corner},$${delays}) > $$log 2>&1; status=$$?; \
	  grep -E '^(capture|delay) ' $$log; grep -m 5 '^FAIL' $$log; \
	  echo "run time $$corner: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q "^PASS scan_capture $$corner$$" $$log; then \
	    echo "FAIL scan_capture $$corner: exit $$status, see $$log"; failed=1; \
	  elif ! { $(call capture_violations,$$log,$$corner); }; then \
	    echo "FAIL scan_capture $$corner: timing-check violations or no count, see $$log"; failed=1; \
	  else \
	    echo "PASS scan_capture $$corner"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	ss=$$(sed -n 's/^delay SS: clock to scan_out \([0-9.]*\) to .*/\1/p' $(CAPTURE_BUILD)/check_SS.log); \
	ff=$$(sed -n 's/^delay FF: clock to scan_out \([0-9.]*\) to .*/\1/p' $(CAPTURE_BUILD)/check_FF.log); \
	if [ -z "$$ss" ] || [ -z "$$ff" ] || ! awk -v ss=$$ss -v ff=$$ff 'BEGIN { exit !(ss > ff) }'; then \
	  echo "FAIL scan_capture: SS clock to scan_out ($$ss ns) is not slower than FF ($$ff ns)"; exit 1; \
	fi

# The bad input is a copy of the netlist in which one clock gate's test enable
# is tied low, so the flops behind it load only when their functional enable
# is on. The check must fail at SS on a chain that holds such a flop.
CAPTURE_FAULT_BUILD = $(CAPTURE_BUILD)_fault

check-scan-capture-fails: $(call check_inputs,$(CAPTURE_INPUTS))
	@rm -rf $(CAPTURE_FAULT_BUILD) && mkdir -p $(CAPTURE_FAULT_BUILD)
	@$(PYTHON) scripts/scan_capture_chains.py plant --netlist $(CAPTURE_NETLIST) --gate '$(CAPTURE_FAULT_GATE)' \
	  --out $(CAPTURE_FAULT_BUILD)/planted.v | tee $(CAPTURE_FAULT_BUILD)/plant.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	@$(call capture_prepare,$(CAPTURE_FAULT_BUILD),$(CAPTURE_FAULT_BUILD)/planted.v)
	@$(call capture_sdf,$(CAPTURE_FAULT_BUILD),SS,$(CAPTURE_SPEF_SS))
	@$(call check_must_fail,$(call capture_run,$(CAPTURE_FAULT_BUILD),SS,$(CAPTURE_DELAYS_SS)),$(CAPTURE_FAULT_BUILD)/check_SS.log,scan_capture,[ ]SS: chain [0-9]+ bit [0-9]+ )
	@gate=$$(sed -n 's/^planted: SE of clock gate \(.*\) tied low$$/\1/p' $(CAPTURE_FAULT_BUILD)/plant.log); \
	  behind=$$(awk -v gate="$$gate" '$$5 == gate { print $$1 }' $(CAPTURE_FAULT_BUILD)/chains.txt | sort -nu); \
	  failing=$$(sed -n '/^chain  length/,/^capture/p' $(CAPTURE_FAULT_BUILD)/check_SS.log | awk '$$1 ~ /^[0-9]+$$/ && $$5 > 0 { print $$1 }'); \
	  echo "chains behind $$gate:" $$behind; echo "chains with mismatches:" $$failing; \
	  [ -n "$$behind" ] || { echo "no chained flop is clocked by $$gate"; exit 1; }; \
	  for chain in $$behind; do \
	    grep -m 1 -E "^FAIL scan_capture SS: chain $$chain bit " $(CAPTURE_FAULT_BUILD)/check_SS.log \
	    || { echo "check-scan-capture did not fail on chain $$chain behind $$gate"; exit 1; }; \
	  done; \
	  echo "check-scan-capture fails with the test enable of $$gate tied low, as it must"
	@sed -E 's/^(\[tchk\] timing checks [^:]*: )0 violation/\13 violation/' $(CAPTURE_FAULT_BUILD)/check_SS.log \
	  > $(CAPTURE_FAULT_BUILD)/violations_3.log
	@if cmp -s $(CAPTURE_FAULT_BUILD)/check_SS.log $(CAPTURE_FAULT_BUILD)/violations_3.log; then \
	  echo "no timing-check count in $(CAPTURE_FAULT_BUILD)/check_SS.log"; exit 1; fi
	@if $(call capture_violations,$(CAPTURE_FAULT_BUILD)/violations_3.log,SS); then \
	  echo "check-scan-capture passed a run with 3 timing-check violations"; exit 1; fi
	@echo "check-scan-capture fails on a run with 3 timing-check violations, as it must"
