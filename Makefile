# Atitlan-GRE block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/grade.mk
include tools/tools.mk
include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/breakdown.mk
-include scripts/idle.mk
-include scripts/scan_capture.mk
-include formal/formal.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: help test ci ci-signoff ci-early signoff signoff-run own-checks clean

help:
	@echo "GRADE=1g2       any target below for the 1.2 GHz grade (default GRADE=1g0, 1.0 GHz)"
	@echo "make test       CI: sign-off of lock, design, bench and coverage, flow to global placement, equivalence, early checks, proofs"
	@echo "make bench      every bench run in the simulator and in Verilator"
	@echo "make synth      synthesis of gre"
	@echo "make flow       layout from the synthesized netlist to GDS"
	@echo "make views      hand-off views: GDS, LEF, netlist, SPEF at SS and FF, a Liberty model and an SDC for each mode and corner"
	@echo "make views-check  reads every hand-off view back as the SoC will, against the routed DEF and the sign-off run"
	@echo "make signoff    everything from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make pair-proof  proofs that a ranked pair carries position c = 0 (pair-proof-fails: each fault fails them)"

# CI
# The bench of revision B takes about ten minutes to compile, so the runs
# of the sign-off command in CI (bench at each grade's period, coverage) are
# started beside the layout steps; .ci/run starts them so. The mutants check
# compiles the bench again for each of its 50 mutants and runs only in
# make signoff.
test: ci

ci: ci-signoff ci-grade-signoff ci-coverage flow-ci flow-check-fails equivalence ci-early ci-grade pair-proof pair-proof-fails

# The 1.2 GHz grade in CI: its bench at its own period (ci-grade-signoff),
# its synthesis and its layout to global placement with the flow's checks
# and the early sign-off. The flow's folder names are exported to the
# layout tools, so the grade's make starts without them in its environment
# and sets its own.
.PHONY: ci-grade ci-grade-signoff ci-coverage
ci-grade:
	env -u FLOW_BUILD -u FLOW_NETLIST -u FLOW_SDC -u FLOW_SETTINGS \
	  $(MAKE) --no-print-directory GRADE=1g2 flow-ci ci-early

ci-grade-signoff:
	$(MAKE) --no-print-directory GRADE=1g2 ci-signoff

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci$(grade_tag)

ci-coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/ci_coverage$(grade_tag)

ci-early: $(FLOW_BUILD)/place_gp.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/place_gp.def --out build/signoff/early$(grade_tag)

# SIGN-OFF
# Each grade holds its views to release 1.3's slot (size, pins and macro
# places); the 1.2 GHz grade also to the 1.0 GHz grade's views, which must be
# built first.
signoff: flow views own-checks pair-proof signoff-run views-check check-slot $(if $(grade_tag),check-grades)

# The IR-drop feed points follow the routed M7 straps; regenerate after a
# change of the power grid and commit the result.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.def signoff/gre_power.toml

# The pin table of the integration notes follows the routed pins. Regenerate
# it after a layout run, with PIN_RUN naming that run, and commit it.
.PHONY: pin-table pin-table-fails
pin-table: $(FLOW_BUILD)/final.odb
	$(if $(PIN_RUN),,$(error PIN_RUN must name the layout run, for example PIN_RUN="sixth sign-off, commit f2c447f"))
	$(PYTHON) scripts/pin_table.py $(FLOW_BUILD)/final.def doc/gre_pins.rst --run "$(PIN_RUN)"

# The table must refuse a layout with cmd_ready moved 5 um off the east edge.
pin-table-fails: $(FLOW_BUILD)/final.odb
	mkdir -p $(CHECKS_BUILD)/pin_table
	awk '/^ *- cmd_ready /{pin = 1} pin && /PLACED/ {$$4 = $$4 - 5000; pin = 0} {print}' \
	  $(FLOW_BUILD)/final.def > $(CHECKS_BUILD)/pin_table/off_edge.def
	@if $(PYTHON) scripts/pin_table.py $(CHECKS_BUILD)/pin_table/off_edge.def $(CHECKS_BUILD)/pin_table/gre_pins.rst --run test \
	    2> $(CHECKS_BUILD)/pin_table/error.log; then \
	  echo "pin table accepted a pin off the edge"; exit 1; \
	fi
	@grep 'cmd_ready .* is on 0 die edges' $(CHECKS_BUILD)/pin_table/error.log

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

clean:
	rm -rf build/*
