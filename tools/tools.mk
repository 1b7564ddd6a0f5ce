# TOOLS
GATESYN ?= gatesyn
PNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

.PHONY: synth synth-timing equivalence eqcheck tools-always
tools-always:

# SOURCES
NUM_CANDIDATES ?= 16
TOP ?= gre
RTL_FILES ?= $(or $(shell test -f design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

# SLOW CORNER VIEWS
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
SS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# SYNTHESIS
# The netlist is rebuilt when the content of an input changes: the stamp holds their hash and is
# rewritten only on a change.
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/gre_func.sdc
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) constraints/gre_common.sdc

synth: $(SYNTH_DIR)/$(TOP)_synth.v

$(SYNTH_DIR)/inputs.sha256: tools-always
	@mkdir -p $(@D)
	@{ echo $(TOP) $(NUM_CANDIDATES) $(SYNTH_SDC) $(RTL_FILES); cat $(SYNTH_INPUTS); $(GATESYN) --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(TOP)_synth.v: $(SYNTH_DIR)/inputs.sha256
	$(GATESYN) tools/synth.tcl top=$(TOP) num_candidates=$(NUM_CANDIDATES) sdc=$(SYNTH_SDC) out=$(SYNTH_DIR) \
	  threads=$(THREADS) platform=$(PLATFORM_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/report.txt

# Slow-corner paths of the synthesized netlist under the sign-off constraints, with ideal clocks and no wires.
TIMING_SDC ?= $(SYNTH_SDC)
synth-timing: $(SYNTH_DIR)/$(TOP)_synth.v
	TIMING_LEFS="$(SS_LEFS)" TIMING_LIBS="$(SS_LIBS) $(MACRO_LIBS)" TIMING_NETLIST=$< TIMING_TOP=$(TOP) \
	  TIMING_SDC=$(TIMING_SDC) TIMING_OUT=$(SYNTH_DIR)/timing \
	  $(OPENROAD) -no_init -no_splash -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/timing.log; exit 1; }
	@grep -E '^(worst|tns)' $(SYNTH_DIR)/timing.log

# EQUIVALENCE
# The checker runs in the real folder (no symbolic link on the way) with its inputs one folder below.
# Scan outputs leave the reference and a copy of the netlist, and scan_en is held at 0. The netlist must
# agree with every value of an x in the reference. EQ_GOLDEN_X=dont_care lets any value pass there instead,
# which ref.findings justifies only where it names an x that the RTL writes or reads past an end.
EQ_NETLIST ?= $(FLOW_BUILD)/place_gp.v
EQ_DIR ?= build/eq$(grade_tag)
EQ_BUDGET ?= 3600
EQ_GOLDEN_X ?= free

equivalence: eqcheck

eqcheck: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP)_synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(TOP) -G NUM_CANDIDATES=$(NUM_CANDIDATES) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQ_NETLIST) --folder $(EQ_DIR) --top $(TOP) --drop-port scan_out \
	  --clock clk_core --clock clk_cfg --constant 'scan_en: 0' \
	  --golden-x $(EQ_GOLDEN_X) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --budget $(EQ_BUDGET) --threads $(THREADS)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 20 run.log; exit $$status

# SIMULATION
# The four-state simulator, called with the sources, include folders, top, seed and plusargs.
FOUR_STATE_RUN = $(POPPY) sim --threads 1 $(addprefix -I,$(2)) $(1) --top $(3) --seed $(4) $(5)

# Timing checks of a run with SDF: the options that list every violation in a
# report, and the count of violations that the run's log gives (empty if the
# log has no count).
FOUR_STATE_TIMING_CHECKS = -tchk_report $(1)
four_state_violations = sed -n 's/^\[tchk\] timing checks [^:]*: \([0-9][0-9]*\) violation.*/\1/p' $(1)

# LAYOUT HOOK
FLOW_TOOL_HOOK ?= tools/pnr_hook.tcl
export FLOW_TOOL_HOOK

# TOOL CHECK
# Every command that the build calls must be installed; a missing one fails.
TOOL_COMMANDS := $(GATESYN) $(PNR) $(POPPY) $(EQCHECK) $(OPENROAD) verilator yosys yosys-abc sby yices-smt2 klayout signoff python3
.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null 2>&1 || { echo "$$command is not installed"; exit 1; }; \
	done
	@echo "every tool is installed"
