# FUNCTIONAL ECO: PAIR-CORRELATION LIMIT
# The frozen design's RTL, bench and layout scripts stay as they are. The
# patches below are applied to a copy, the copy is synthesized, and the
# ECO script changes each grade's routed release 1.3 database.
ECO_NAME := corr_limit
ECO_PATCHES := eco/corr_limit_rtl.patch eco/corr_limit_bench.patch
ECO_SOURCES := rtl model tb tests
ECO_SRC := build/eco/src
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH_DIR := build/synth_eco$(grade_tag)
ECO_BUILD := build/flow_eco$(grade_tag)
ECO_CHECKS_BUILD := build/checks_eco$(grade_tag)
ECO_SIGNOFF_NAME := gre$(grade_tag)_eco
ECO_SIGNOFF_CONFIG := signoff/$(ECO_SIGNOFF_NAME).toml
ECO_SIGNOFF_OUT := build/signoff/$(ECO_SIGNOFF_NAME)

.PHONY: eco-source eco-synth eco-flow eco-views eco-own-checks eco-signoff-run eco-views-check eco-check-pins eco-signoff eco-ci \
  eco-breakdown eco-idle-power eco-path-classes

# PATCHED SOURCES
# The copy is made again when a patch or a copied file changes. Each patch
# must apply without fuzz or offset drift, or the build stops.
$(ECO_SRC)/inputs.sha256: tools-always
	@mkdir -p $(@D)
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "$$patch is missing"; exit 1; }; done
	@{ echo $(ECO_PATCHES); cat $(ECO_PATCHES); find $(ECO_SOURCES) -type f | sort | xargs sha256sum; } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Both grades share the copy: the first make to get the lock applies the
# patches, and a make that waited finds the copy up to date.
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	flock $(ECO_SRC)/lock $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-apply

.PHONY: eco-apply
eco-apply:
	@if [ $(ECO_SRC)/applied -nt $(ECO_SRC)/inputs.sha256 ]; then exit 0; fi; \
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/applied; \
	cp -r $(ECO_SOURCES) $(ECO_SRC)/ || exit 1; \
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	  if grep -qE 'offset|fuzz|FAILED|rej' $(ECO_SRC)/patch.log; then \
	    cat $(ECO_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; \
	  fi; \
	done; \
	touch $(ECO_SRC)/applied

eco-source: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the grade's own netlist. This netlist is
# the reference of the equivalence check and the source of the ECO's logic.
eco-synth: $(ECO_SYNTH_DIR)/gre_synth.v

# The rules below build the ECO layout. The sub-makes that run the flow's
# views and checks on the ECO folder leave them out.
ifndef ECO_INNER

# GATE-LEVEL CHANGE
# The registers that the patch changes get their cones from the patched
# netlist, and the description adds the few edits that are smaller by hand.
ECO_CHANGE := $(ECO_BUILD)/eco_change.tcl
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .hash,$(1)))

$(ECO_STAMPS)/%.hash: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/gre_synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

$(ECO_CHANGE): $(call eco_stamp,scripts/eco_cones.py eco/$(ECO_NAME).eco $(SYNTH_DIR)/gre_synth.v $(ECO_SYNTH_DIR)/gre_synth.v $(FLOW_BUILD)/final.v)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --base $(SYNTH_DIR)/gre_synth.v --patched $(ECO_SYNTH_DIR)/gre_synth.v --routed $(FLOW_BUILD)/final.v \
	  --description eco/$(ECO_NAME).eco --prefix eco_$(ECO_NAME)_ --out $@

# ECO ON THE ROUTED DATABASE
# The start is the grade's routed release 1.3 database as make builds it.
eco_run = mkdir -p $(ECO_BUILD)/logs && FLOW_BUILD=$(ECO_BUILD) ECO_CHANGE=$(ECO_CHANGE) ECO_NAME=$(ECO_NAME) \
  $(PNR) -no_init -no_splash -exit $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(ECO_BUILD)/logs/$(2).log; echo "see $(ECO_BUILD)/logs/$(2).log"; exit 1; }

$(ECO_BUILD)/start.odb: $(call eco_stamp,$(FLOW_BUILD)/final.odb)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.def $(ECO_BUILD)/start.def
	cp $(FLOW_BUILD)/final.odb $@

$(ECO_BUILD)/eco.odb: $(call eco_stamp,flow/eco_function.tcl flow/scan_lib.tcl $(FLOW_COMMON) $(ECO_CHANGE) $(ECO_BUILD)/start.odb) \
    $(call flow_sections,REGIONS ROUTING SCAN TIMING_REPAIR ECO FINISH)
	$(call eco_run,flow/eco_function.tcl,eco_function)

# The views, GDS and pictures below are made with the database taken as built,
# so a new database removes them first.
$(ECO_BUILD)/final.odb: $(call eco_stamp,flow/final.tcl $(FLOW_COMMON) $(ECO_BUILD)/eco.odb) $(call flow_sections,FINISH)
	rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/gre.gds $(ECO_BUILD)/gre_final.png $(ECO_BUILD)/gre_final_cells.png
	$(call eco_run,flow/final.tcl,final)

# Views, pictures and checks of the ECO layout reuse the flow's rules on the
# ECO folder, with its database taken as built. Make does not hand -o down to
# the makes that a recipe starts, so these targets must not start any.
eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_BUILD=$(ECO_BUILD) ECO_INNER=1 \
  FLOW_NETLIST=$(ECO_SYNTH_DIR)/gre_synth.v -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/eco.odb

eco-flow: $(ECO_BUILD)/final.odb
	$(eco_make) $(ECO_BUILD)/gre.gds $(ECO_BUILD)/gre_final.png $(ECO_BUILD)/gre_final_cells.png

eco-views: eco-flow
	$(eco_make) views

# The project's own checks on the ECO layout, with the patched RTL where a
# check reads RTL and the patched netlist as the scan capture's reference.
eco_check_make = $(eco_make) CHECKS_BUILD=$(ECO_CHECKS_BUILD) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# Each check runs in this one make, and every check runs before the verdict.
eco-own-checks: $(ECO_BUILD)/final.odb
	@status=0; $(eco_check_make) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-cone-check || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-pair-proof || status=1; \
	if [ $$status = 0 ]; then echo "PASS own checks"; else echo "FAIL own checks: see the lines above"; exit 1; fi

# The member-b product keeps release 1.3's cells in the ECO layout, and the
# patched RTL's synthesis builds it another way, which the sign-off
# equivalence check leaves undecided. Its registers' next states are
# compared here over every value of the cones' inputs, a complete proof at
# 29 inputs. The -fails target plants one wrong gate and must fail.
ECO_CONE_REGISTERS := u_group_eval/scaled_b_q\[
eco_cone_compare = $(PYTHON) scripts/cone_compare.py --reference $(ECO_SYNTH_DIR)/gre_synth.v \
  --netlist $(ECO_BUILD)/final.v --registers '$(ECO_CONE_REGISTERS)' --liberty $(SS_LIBS)

.PHONY: eco-cone-check eco-cone-check-fails
eco-cone-check: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_CHECKS_BUILD)
	$(eco_cone_compare) --out $(ECO_CHECKS_BUILD)/cone_compare.rpt

eco-cone-check-fails: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_CHECKS_BUILD)
	@if $(eco_cone_compare) --swap-master XOR2x:XNOR2x --out $(ECO_CHECKS_BUILD)/cone_compare_fails.rpt; then \
	  echo "the cone comparison passed a netlist with an XOR gate made XNOR"; exit 1; fi
	@grep -q '^DIFFERS' $(ECO_CHECKS_BUILD)/cone_compare_fails.rpt && echo "PASS eco-cone-check-fails: the planted gate is found"

# A ranked pair carries position c = 0: the evaluator hands a pair on with
# c = 0, and the ranker moves position and triple bit as one group (proofs by
# reachability, with a cover each that reaches a ranked pair). The result
# transmitter's triple bit then decides a pair's third UE only where c = 0,
# so its terms for the other positions cannot change a reply. The -fails
# target drops each of the ranker proof's two assumptions, and the
# evaluator's rule from the third proof, and each must fail.
# The third proof runs the ranker into the transmitter and into a copy of it
# with sign-off's mutant 26 (made below from the patched RTL), and finds the
# same result stream from both.
SBY ?= sby
ECO_FORMAL_DIR := build/formal
ECO_PAIR_TASKS := evaluator ranker reply evaluator_cover ranker_cover reply_cover
ECO_PAIR_FAULTS := fault_pair fault_short fault_reply
ECO_MUTANT_26 := $(ECO_FORMAL_DIR)/gre_res_tx_m26.sv

$(ECO_MUTANT_26): $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@tmp=$@.$$$$; \
	sed -e "s/^module gre_res_tx #(/module gre_res_tx_m26 #(/" \
	  -e "s/if (rank_triple\[g\] && pos_c == 4'(k)) begin/if (((g == 2 \&\& k == 13) ? 1'b1 : rank_triple[g]) \&\& pos_c == 4'(k)) begin/" \
	  $(ECO_SRC)/rtl/gre_res_tx.sv > $$tmp; \
	test "$$(diff $(ECO_SRC)/rtl/gre_res_tx.sv $$tmp | grep -c '^>')" = 2 || { rm -f $$tmp; echo "mutant 26 does not apply"; exit 1; }; \
	mv $$tmp $@

eco_pair_run = $(SBY) -f eco/formal/pair_position.sby $(1) -d $(ECO_FORMAL_DIR)/pair_position_$(1) \
  > $(ECO_FORMAL_DIR)/pair_position_$(1).log 2>&1

.PHONY: eco-pair-proof eco-pair-proof-fails
# The tasks run side by side, each on one core.
eco-pair-proof: $(ECO_SRC)/applied $(ECO_MUTANT_26)
	@mkdir -p $(ECO_FORMAL_DIR)
	@for task in $(ECO_PAIR_TASKS); do ( $(call eco_pair_run,$$task) ) & done; wait; \
	status=0; for task in $(ECO_PAIR_TASKS); do \
	  if grep -q '^PASS' $(ECO_FORMAL_DIR)/pair_position_$$task/status 2>/dev/null; then echo "pass  $$task"; \
	  else echo "FAIL  $$task ($(ECO_FORMAL_DIR)/pair_position_$$task.log)"; status=1; fi; \
	done; exit $$status

eco-pair-proof-fails: $(ECO_SRC)/applied $(ECO_MUTANT_26)
	@mkdir -p $(ECO_FORMAL_DIR)
	@for task in $(ECO_PAIR_FAULTS); do ( $(call eco_pair_run,$$task) ) & done; wait; \
	status=0; for task in $(ECO_PAIR_FAULTS); do \
	  if grep -q '^FAIL' $(ECO_FORMAL_DIR)/pair_position_$$task/status 2>/dev/null \
	     && grep -q 'Assert failed' $(ECO_FORMAL_DIR)/pair_position_$$task.log; then echo "pass  $$task fails the proof"; \
	  else echo "FAIL  $$task did not fail the proof ($(ECO_FORMAL_DIR)/pair_position_$$task.log)"; status=1; fi; \
	done; exit $$status

eco-views-check: $(ECO_BUILD)/final.odb
	$(eco_check_make) VIEWS_CHECK_DIR=build/views_check_eco$(grade_tag) views-check

# The ECO layout keeps the release 1.3 layout's size, pins and macro places.
eco-check-pins: $(ECO_BUILD)/final.odb
	$(eco_check_make) check-grades grade_lefs="$(FLOW_BUILD)/views/gre.lef $(ECO_BUILD)/views/gre.lef" \
	  grade_defs="$(FLOW_BUILD)/final.def $(ECO_BUILD)/final.def"

eco-signoff-run: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)

# The ECO's sign-off: the grade's release 1.3 layout first, then the ECO.
eco-signoff: flow views eco-flow eco-views eco-own-checks eco-signoff-run eco-views-check eco-check-pins

# Power, area and hold buffers, power at rest, and the failing paths by class
# of the ECO layout, from its sign-off run, beside the release 1.3 layout's.
eco-breakdown:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) breakdown BREAKDOWN_FLOW=$(ECO_BUILD) \
	  BREAKDOWN_SIGNOFF=$(ECO_SIGNOFF_OUT) BREAKDOWN_BUILD=build/breakdown_eco$(grade_tag) BREAKDOWN_BASE_FLOW=$(FLOW_BUILD)

eco-idle-power:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) idle-power IDLE_FLOW=$(ECO_BUILD) \
	  IDLE_SIGNOFF=$(ECO_SIGNOFF_OUT) IDLE_BUILD=build/idle_eco$(grade_tag)

eco-path-classes:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes CLASSES_DEF=$(ECO_BUILD)/final.def \
	  CLASSES_SIGNOFF=$(ECO_SIGNOFF_OUT) CHECKS_BUILD=$(ECO_CHECKS_BUILD)

# CI: the patched bench with the lock and the design's checks.
eco-ci: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_eco$(grade_tag)

endif
