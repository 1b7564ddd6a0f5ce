# IDLE POWER
# The routed netlist is simulated at rest on the kit's cell models, and its
# own activity replaces the workload's in the sign-off power run's setup.
TCLSH ?= tclsh
IDLE_FLOW ?= $(FLOW_BUILD)
IDLE_SIGNOFF ?= $(SIGNOFF_OUT)
IDLE_BUILD ?= build/idle$(grade_tag)
IDLE_THREADS ?= 4
IDLE_SCOPE ?= idle_tb/dut
IDLE_PLUSARGS ?=
IDLE_CORE_PERIOD_NS ?= $(GRADE_CORE_PERIOD_NS)
IDLE_CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
IDLE_SRAM_MODELS ?= tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v
IDLE_SIM := $(IDLE_BUILD)/sim

.PHONY: idle-power idle-power-fails

idle-power:
	@rm -rf $(IDLE_SIM) $(IDLE_BUILD)/power $(IDLE_BUILD)/idle.vcd $(IDLE_BUILD)/idle.txt
	@mkdir -p $(IDLE_SIM)
	@test -f $(IDLE_FLOW)/final.v || { echo "FAIL idle_power: missing $(IDLE_FLOW)/final.v"; exit 1; }
	@$(TCLSH) scripts/cell_wrappers.tcl $(IDLE_FLOW)/final.v $(IDLE_SIM)/cells.v $(IDLE_CELL_MODELS) \
	  > $(IDLE_SIM)/cells.log 2>&1 || { cat $(IDLE_SIM)/cells.log; echo "FAIL idle_power: cell models"; exit 1; }

# Simulation at rest
	@$(call FOUR_STATE_RUN,tests/idle_tb.sv $(IDLE_FLOW)/final.v $(IDLE_SIM)/cells.v $(IDLE_CELL_MODELS) $(IDLE_SRAM_MODELS),,idle_tb,1,+vcd=$(IDLE_SIM)/raw.vcd +core_period_ns=$(IDLE_CORE_PERIOD_NS) $(IDLE_PLUSARGS)) \
	  > $(IDLE_SIM)/sim.log 2>&1; status=$$?; \
	  grep -E '^(window|clocks stopped|IDLE)' $(IDLE_SIM)/sim.log | head -n 5; \
	  if [ $$status -ne 0 ] || ! grep -q '^IDLE PASS' $(IDLE_SIM)/sim.log || grep -q '^IDLE FAIL' $(IDLE_SIM)/sim.log; then \
	    echo "FAIL idle_power: simulation, exit $$status, see $(IDLE_SIM)/sim.log"; exit 1; \
	  fi

# Names for the timing database, and the nets left unknown
	@$(PYTHON) scripts/idle_vcd.py --scope $(IDLE_SCOPE) --x-nets $(IDLE_BUILD)/x_nets.txt \
	  $(IDLE_SIM)/raw.vcd $(IDLE_BUILD)/idle.vcd
	@rm -f $(IDLE_SIM)/raw.vcd

# Power by instance
	@IDLE_SIGNOFF=$(IDLE_SIGNOFF) IDLE_WORK=$(IDLE_BUILD) IDLE_VCD=$(IDLE_BUILD)/idle.vcd IDLE_SCOPE=$(IDLE_SCOPE) \
	  IDLE_X_NETS=$(IDLE_BUILD)/x_nets.txt IDLE_CORE_PERIOD_NS=$(IDLE_CORE_PERIOD_NS) \
	  $(OPENROAD) -no_init -no_splash -threads $(IDLE_THREADS) -exit scripts/idle_power.tcl > $(IDLE_BUILD)/power.log 2>&1; \
	  status=$$?; \
	  grep -E '^(Annotated|pins|sequential|clock|clk_|registers|other|nets|  |FAIL)' $(IDLE_BUILD)/power.log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(IDLE_BUILD)/power.log || ! grep -q '^DONE idle_power' $(IDLE_BUILD)/power.log; then \
	    grep -m 3 -E '^(Error|\[ERROR)' $(IDLE_BUILD)/power.log; \
	    grep -q '^FAIL' $(IDLE_BUILD)/power.log || echo "FAIL idle_power: power run, exit $$status, see $(IDLE_BUILD)/power.log"; \
	    exit 1; \
	  fi

# Power by class
	@$(PYTHON) scripts/breakdown.py --flow $(IDLE_FLOW) --signoff $(IDLE_SIGNOFF) --work $(IDLE_BUILD) \
	  --power $(IDLE_BUILD)/power/instances.tsv --power-only --title "Idle power by class (mW)" \
	  --limits signoff/$(SIGNOFF_NAME).limits.toml \
	  > $(IDLE_BUILD)/idle.txt; status=$$?; \
	  cat $(IDLE_BUILD)/idle.txt; exit $$status

# Two bad inputs must each stop idle-power with its own FAIL line: the file
# read under the testbench's scope instead of the block's, and a window with
# both clocks stopped.
IDLE_FAILS := $(IDLE_BUILD)/fails

# Arguments: case, make arguments, pattern of the FAIL line.
idle_must_fail = $(MAKE) --no-print-directory idle-power IDLE_FLOW=$(IDLE_FLOW) IDLE_SIGNOFF=$(IDLE_SIGNOFF) \
    IDLE_BUILD=$(IDLE_FAILS)/$(1) $(2) > $(IDLE_FAILS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || ! grep -qE '^FAIL idle_power: $(3)' $(IDLE_FAILS)/$(1).log; then \
    echo "idle-power did not fail on $(1) as it must, see $(IDLE_FAILS)/$(1).log"; exit 1; \
  fi; \
  grep -m 1 -E '^FAIL idle_power: $(3)' $(IDLE_FAILS)/$(1).log

idle-power-fails:
	@mkdir -p $(IDLE_FAILS)
	@$(call idle_must_fail,scope,IDLE_SCOPE=idle_tb,.* annotates 0 of [0-9]+ pins)
	@$(call idle_must_fail,clocks,IDLE_PLUSARGS=+stop_clocks,clk_core toggles at 0 per ns)
	@echo "idle-power fails on a file read under another scope and on stopped clocks, as it must"
