# Testbench and reference model rules, included by the top-level Makefile.
# The four-state simulator's command line comes from the tools make include as
# FOUR_STATE_RUN, called with the sources, include folders, top, seed and plusargs.

BENCH_TOP := gre_tb
BENCH_FILES := model/gre_model_pkg.sv tb/gre_tb_pkg.sv tb/gre_tb.sv
BENCH_INCLUDES := tb/gre_tb_tests.svh
BENCH_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# test:seed, one bench run each
BENCH_RUNS := workload:1 correlation:2 range:3 cfg_reset:4 reset_phases:5 reset_length:6 \
              epochs:7 malformed:8 backpressure:9 random:10 codebook_replace:11 write_timing:12 \
              limit_reset:13 limit_zero:14 limit_edge:15 limit_triple:16 limit_repeat:17 \
              limit_change:18 limit_midset:19 limit_access:20
BENCH_PERIOD_NS := 1

BENCH_BUILD := build/tb
VERILATOR ?= verilator
BENCH_JOBS ?= 8

# Two-state runs start from random register and memory contents.
VERILATOR_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
                         --top-module $(BENCH_TOP) -Itb -j $(BENCH_JOBS)

.PHONY: bench bench-two-state bench-four-state model-test

bench: bench-two-state bench-four-state

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_MODELS) $(RTL_FILES)
	mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) -Mdir $(BENCH_BUILD)/verilator \
	  $(BENCH_FILES) $(RTL_FILES) $(BENCH_MODELS) > $(BENCH_BUILD)/verilator/build.log 2>&1

bench-two-state: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_BUILD)/verilator/$$test.$$seed.log; \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "pass  $$test seed $$seed"; \
	  else echo "FAIL  $$test seed $$seed ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

bench-four-state:
ifndef FOUR_STATE_RUN
	@echo "FOUR_STATE_RUN is not set by the tools make include"; exit 1
endif
	@mkdir -p $(BENCH_BUILD)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_BUILD)/four_state/$$test.$$seed.log; \
	  $(call FOUR_STATE_RUN,$(BENCH_FILES) $(RTL_FILES) $(BENCH_MODELS),tb,$(BENCH_TOP),$$seed,+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$test seed $$seed"; \
	  else echo "FAIL  $$test seed $$seed ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

model-test: $(BENCH_BUILD)/model/Vgre_model_test
	$(BENCH_BUILD)/model/Vgre_model_test > $(BENCH_BUILD)/model/model_test.log 2>&1
	@cat $(BENCH_BUILD)/model/model_test.log | grep -v "^- "
	@grep -q "^MODEL PASS$$" $(BENCH_BUILD)/model/model_test.log

$(BENCH_BUILD)/model/Vgre_model_test: model/gre_model_pkg.sv model/gre_model_test.sv
	mkdir -p $(BENCH_BUILD)/model
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module gre_model_test \
	  -Mdir $(BENCH_BUILD)/model model/gre_model_pkg.sv model/gre_model_test.sv > $(BENCH_BUILD)/model/build.log 2>&1
