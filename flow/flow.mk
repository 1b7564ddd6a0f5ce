# LAYOUT FLOW
# Stages run in order, each from the previous stage's database. A stage is
# redone when the content of one of its inputs changes: every input file and
# every section of the settings is seen through a stamp that holds its hash
# and is rewritten only when the hash changes.

OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT ?= klayout
CONVERT ?= convert

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/gre_synth.v
# The flow's SDC leaves scan_en and scan_mode free, so that scan_en gets a
# buffer tree and shift paths get hold repair; CI also reads the sign-off
# modes' SDCs.
FLOW_SDC ?= constraints/gre_flow.sdc
FLOW_CI_SDCS ?= $(FLOW_SDC) $(MODE_SDC_func) $(MODE_SDC_shift)
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_SETTINGS FLOW_THREADS

FLOW_STAMPS := $(FLOW_BUILD)/stamps
flow_stamp = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .hash,$(1)))
flow_sections = $(addprefix $(FLOW_STAMPS)/settings/,$(addsuffix .hash,KIT $(1)))
flow_run = mkdir -p $(FLOW_BUILD)/logs && $(PNR) -no_init -no_splash -exit $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/logs/$(2).log; echo "see $(FLOW_BUILD)/logs/$(2).log"; exit 1; }

.PHONY: flow flow-ci flow-outline flow-picture flow-check flow-check-fails flow-clean flow-gds FORCE
FORCE:

# CONTENT STAMPS
$(FLOW_STAMPS)/settings/%.hash: $(FLOW_SETTINGS) FORCE
	@mkdir -p $(dir $@)
	@awk -v name="$(subst _, ,$*)" '/^# [A-Z][A-Z ]*$$/ { inside = ($$0 == "# " name) } inside' $< | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/%.hash: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# The frozen pin placement, which the settings name, is an input of the floorplan.
FLOW_PINS := flow/gre_pins.tcl

# The flow's SDC sources the common one, so both count.
FLOW_COMMON := flow/lib.tcl $(FLOW_TOOL_HOOK) $(FLOW_SDC) $(dir $(FLOW_SDC))gre_common.sdc

# A grade's settings: the common file with the grade's own appended.
ifneq ($(GRADE_SETTINGS),)
$(FLOW_SETTINGS): flow/settings.tcl $(GRADE_SETTINGS) FORCE
	@mkdir -p $(@D)
	@cat flow/settings.tcl $(GRADE_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

$(FLOW_BUILD)/floorplan.odb: $(call flow_stamp,flow/floorplan.tcl $(FLOW_PINS) $(FLOW_COMMON) $(FLOW_NETLIST)) \
    $(call flow_sections,FLOORPLAN MACROS REGIONS PINS TAPS POWER_GRID ROUTING)
	$(call flow_run,flow/floorplan.tcl,floorplan)

$(FLOW_BUILD)/scan.odb: $(call flow_stamp,flow/scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb) \
    $(call flow_sections,SCAN REGIONS ROUTING)
	$(call flow_run,flow/scan.tcl,scan)

$(FLOW_BUILD)/place_gp.odb: $(call flow_stamp,flow/place_gp.tcl flow/scan_stitch.tcl flow/scan_lib.tcl $(FLOW_COMMON) $(FLOW_BUILD)/scan.odb) \
    $(call flow_sections,PLACEMENT SCAN REGIONS ROUTING TIMING_REPAIR)
	$(call flow_run,flow/place_gp.tcl,place_gp)

$(FLOW_BUILD)/place.odb: $(call flow_stamp,flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place_gp.odb) \
    $(call flow_sections,PLACEMENT REGIONS ROUTING TIMING_REPAIR)
	$(call flow_run,flow/place.tcl,place)

$(FLOW_BUILD)/cts.odb: $(call flow_stamp,flow/cts.tcl flow/clock_gates.tcl flow/scan_reorder.tcl flow/scan_lib.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place.odb) \
    $(call flow_sections,CLOCK_TREE CLOCK_GATES SCAN PINS REGIONS ROUTING TIMING_REPAIR)
	$(call flow_run,flow/cts.tcl,cts)

$(FLOW_BUILD)/grt.odb: $(call flow_stamp,flow/grt.tcl $(FLOW_COMMON) $(FLOW_BUILD)/cts.odb) \
    $(call flow_sections,REGIONS ROUTING TIMING_REPAIR)
	$(call flow_run,flow/grt.tcl,grt)

$(FLOW_BUILD)/recover.odb: $(call flow_stamp,flow/recover.tcl $(FLOW_COMMON) $(FLOW_BUILD)/grt.odb) \
    $(call flow_sections,REGIONS ROUTING TIMING_REPAIR RECOVERY)
	$(call flow_run,flow/recover.tcl,recover)

$(FLOW_BUILD)/route.odb: $(call flow_stamp,flow/route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/recover.odb) \
    $(call flow_sections,ROUTING FINISH)
	$(call flow_run,flow/route.tcl,route)

$(FLOW_BUILD)/eco.odb: $(call flow_stamp,flow/eco.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route.odb) \
    $(call flow_sections,REGIONS ROUTING TIMING_REPAIR ECO FINISH)
	$(call flow_run,flow/eco.tcl,eco)

$(FLOW_BUILD)/final.odb: $(call flow_stamp,flow/final.tcl $(FLOW_COMMON) $(FLOW_BUILD)/eco.odb) \
    $(call flow_sections,FINISH)
	$(call flow_run,flow/final.tcl,final)

FLOW_STAGES := floorplan scan place_gp place cts grt recover route eco final
.PHONY: $(addprefix flow-,$(FLOW_STAGES))
$(foreach stage,$(FLOW_STAGES),$(eval flow-$(stage): $(FLOW_BUILD)/$(stage).odb))

flow: $(FLOW_BUILD)/gre.gds $(FLOW_BUILD)/gre_final.png $(FLOW_BUILD)/gre_final_cells.png flow-check

# OUTLINE FROM A NETLIST
flow-outline: $(FLOW_NETLIST)
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR) -no_init -no_splash -exit flow/outline.tcl > $(FLOW_BUILD)/logs/outline.log 2>&1
	@grep -E '^(netlist|set|utilization)' $(FLOW_BUILD)/logs/outline.log

# FROZEN PINS
# The pins of a routed layout, written as the floorplan's pin placement for
# every grade. Only a new outline calls for it; PIN_SOURCE names the run.
.PHONY: pin-placement
pin-placement: $(FLOW_BUILD)/final.odb
	$(if $(PIN_SOURCE),,$(error PIN_SOURCE must name the layout run))
	$(PYTHON) scripts/pin_placement.py $(FLOW_BUILD)/final.def $(FLOW_PINS) --source "$(PIN_SOURCE)"

# GDS
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef
FLOW_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_BUILD))

# The SRAM models have no layout: their cells stay empty in the GDS.
$(FLOW_BUILD)/gre.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=gre -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/gre_merge.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	$(KLAYOUT) -zz -rd gds=$(FLOW_BUILD)/gre_merge.gds -rd def_file=$(FLOW_BUILD)/final.def -r flow/gds_pins.py
	mv $(FLOW_BUILD)/gre_merge.gds $@

flow-gds: $(FLOW_BUILD)/gre.gds

# PICTURES
# The open OpenROAD draws them from DEF, without a display.
$(FLOW_BUILD)/gre_%.png: $(FLOW_BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/picture_$*.log; exit 1; }

$(FLOW_BUILD)/gre_%_cells.png: $(FLOW_BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PICTURE_WIRES=0 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_$*_cells.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/picture_$*_cells.log; exit 1; }

# The committed pictures in doc/ are made by this rule, one a grade, in 48
# colours to keep them small.
doc/gre_layout$(grade_tag).png: $(FLOW_BUILD)/gre_final_cells.png
	$(CONVERT) $< -alpha off -colors 48 PNG8:$@

flow-picture: $(FLOW_BUILD)/gre_final.png $(FLOW_BUILD)/gre_final_cells.png

# CLOCK STRUCTURE
# Gates, copies, tree buffers and the arrival at every clock sink of a stage,
# at SS and at FF. After the tree and global routing the stage's own estimate
# is read; at the final stage the layout's extracted parasitics, so that the
# figures are the clocks check's.
STRUCTURE_STAGE ?= final
STRUCTURE_DIR ?= build/clock_structure$(grade_tag)/$(STRUCTURE_STAGE)
.PHONY: clock-structure clock-picture
clock-structure: $(FLOW_BUILD)/$(STRUCTURE_STAGE).odb
	@mkdir -p $(STRUCTURE_DIR)
	@for corner in ss ff; do \
	  STRUCTURE_STAGE=$(STRUCTURE_STAGE) STRUCTURE_CORNER=$$corner STRUCTURE_OUT=$(STRUCTURE_DIR) \
	    STRUCTURE_SPEF=$(if $(filter final,$(STRUCTURE_STAGE)),$(FLOW_BUILD)/gre.spef) \
	    $(PNR) -no_init -no_splash -exit scripts/clock_structure.tcl > $(STRUCTURE_DIR)/$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ] || ! grep -q '^DONE clock structure' $(STRUCTURE_DIR)/ss.log || \
	    ! grep -q '^DONE clock structure' $(STRUCTURE_DIR)/ff.log; then \
	  grep -h -E 'ERROR|Error' $(STRUCTURE_DIR)/ss.log $(STRUCTURE_DIR)/ff.log | head -n 5; \
	  echo "FAIL clock-structure: see $(STRUCTURE_DIR)"; exit 1; \
	fi
	@set -o pipefail; for corner in ss ff; do echo "$$corner:"; $(PYTHON) scripts/clock_structure.py $(STRUCTURE_DIR)/$$corner --groups 12 \
	  | tee $(STRUCTURE_DIR)/$$corner.txt || exit 1; done

clock-picture: clock-structure
	$(PYTHON) scripts/clock_picture.py $(STRUCTURE_DIR)/ss $(FLOW_BUILD)/gre_clock_tree.png \
	  --title "gre$(grade_tag): clock tree of the $(STRUCTURE_STAGE) layout"

# The committed clock-tree picture, one a grade.
doc/gre_clock_tree$(grade_tag).png: $(FLOW_BUILD)/gre_clock_tree.png
	$(CONVERT) $< -alpha off -colors 48 PNG8:$@

# CHECKS
# CI places the design and fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an open supply pin, then holds the
# placement to the floorplan and scan targets.
flow-ci: $(FLOW_BUILD)/place_gp.odb
	@for sdc in $(FLOW_CI_SDCS); do \
	  name=ci_check_$$(basename $$sdc .sdc); \
	  echo "CI checks with $$sdc"; \
	  CHECK_SDC=$$sdc $(PNR) -no_init -no_splash -exit flow/ci_check.tcl > $(FLOW_BUILD)/logs/$$name.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|FLOW)' $(FLOW_BUILD)/logs/$$name.log; \
	  if [ $$status -ne 0 ]; then echo "see $(FLOW_BUILD)/logs/$$name.log"; exit 1; fi; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-check FLOW_CHECK_STAGE=place_gp

FLOW_CHECK_STAGE ?= final
flow-check: $(FLOW_BUILD)/$(FLOW_CHECK_STAGE).odb
	CHECK_DEF=$(FLOW_BUILD)/$(FLOW_CHECK_STAGE).def CHECK_SETTINGS=$(FLOW_SETTINGS) \
	  CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/floorplan.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_check.tcl

# The same check on a settings copy whose outline is 1.5 to 1 must fail.
flow-check-fails: $(FLOW_BUILD)/place_gp.odb
	@mkdir -p $(FLOW_BUILD)/check_fails
	sed -e 's/^set target_aspect .*/set target_aspect 1.5/' $(FLOW_SETTINGS) > $(FLOW_BUILD)/check_fails/settings.tcl
	@if CHECK_DEF=$(FLOW_BUILD)/place_gp.def CHECK_SETTINGS=$(FLOW_BUILD)/check_fails/settings.tcl \
	    CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/floorplan.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_check.tcl > $(FLOW_BUILD)/check_fails/check.log 2>&1; then \
	  echo "floorplan check passed a wrong aspect"; exit 1; \
	fi
	@grep -E '^FAIL aspect' $(FLOW_BUILD)/check_fails/check.log
	@echo "floorplan check fails on a wrong aspect, as it must"

flow-clean:
	rm -rf $(FLOW_BUILD)

# Every stage writes its netlist beside its database.
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb ;

# HAND-OFF VIEWS
# GDS, LEF, netlist, a SPEF for each corner, and a Liberty model and an SDC
# for each mode and corner. Every model is written in a session of its own,
# with one corner loaded and the mode's SDC. The SDCs read on their own, since
# their port delays hold the routed layout's clock arrivals as numbers.
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEW_DIR := $(FLOW_BUILD)/views
view_role = $(if $(filter ss,$(1)),slow,fast)

# The views' parasitics come from OpenROAD's extractor with the kit's rules
# and via resistances, as in sign-off. Unread inputs have no net in the
# netlist, so their port entries leave the SPEF. One set of rules serves both
# corners.
$(VIEW_DIR)/extracted.spef: $(FLOW_BUILD)/final.odb scripts/views_extract.tcl scripts/views_spef.py
	mkdir -p $(VIEW_DIR)
	VIEW_DEF=$(FLOW_BUILD)/final.def VIEW_SPEF=$(VIEW_DIR)/extracted_all.spef VIEW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/views_extract.tcl > $(FLOW_BUILD)/logs/views_extract.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/views_extract.log; exit 1; }
	$(PYTHON) scripts/views_spef.py $(VIEW_DIR)/extracted_all.spef $@
	rm $(VIEW_DIR)/extracted_all.spef

$(VIEW_DIR)/gre_%.spef: $(VIEW_DIR)/extracted.spef
	cp $< $@

# LIBERTY MODELS
# The LEF and the netlist come from the first session. Arguments: mode, corner.
define view_model_rule
$(VIEW_DIR)/gre_$(1)_$(2).lib: $(FLOW_BUILD)/final.odb $(VIEW_DIR)/gre_$(2).spef flow/views.tcl flow/lib.tcl \
    scripts/views_kit.tcl $(MODE_SDC_$(1)) constraints/gre_common.sdc
	CHECK_SDC=$(MODE_SDC_$(1)) VIEW_MODE=$(1) VIEW_CORNER=$(2) SIGNOFF_ROLE=$(call view_role,$(2)) \
	  VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(PNR) -no_init -no_splash -exit flow/views.tcl > $(FLOW_BUILD)/logs/views_model_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/views_model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(mode),$(corner)))))

$(VIEW_DIR)/gre.lef $(VIEW_DIR)/gre.v: $(VIEW_DIR)/gre_$(firstword $(VIEW_MODES))_$(firstword $(VIEW_CORNERS)).lib ;

# STANDALONE SDC
# Arguments: mode, corner.
view_sdc = CHECK_SDC=$(MODE_SDC_$(1)) VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) SIGNOFF_ROLE=$(call view_role,$(2)) \
  $(OPENROAD) -no_init -no_splash -exit scripts/views_sdc.tcl > $(FLOW_BUILD)/logs/views_$(1)_$(2).log 2>&1 \
  || { tail -n 20 $(FLOW_BUILD)/logs/views_$(1)_$(2).log; exit 1; }; \
  grep '^committed constraints' $(FLOW_BUILD)/logs/views_$(1)_$(2).log
VIEW_SDC_INPUTS := $(FLOW_BUILD)/final.odb flow/lib.tcl scripts/views_sdc.tcl scripts/views_kit.tcl constraints/gre_common.sdc

$(VIEW_DIR)/gre_func_%.sdc: $(VIEW_DIR)/gre_%.spef $(VIEW_SDC_INPUTS) $(MODE_SDC_func)
	$(call view_sdc,func,$*)

$(VIEW_DIR)/gre_shift_%.sdc: $(VIEW_DIR)/gre_%.spef $(VIEW_SDC_INPUTS) $(MODE_SDC_shift)
	$(call view_sdc,shift,$*)

$(VIEW_DIR)/gre.gds: $(FLOW_BUILD)/gre.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

VIEW_FILES := gre.gds gre.lef gre.v $(foreach corner,$(VIEW_CORNERS),gre_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),gre_$(mode)_$(corner).lib gre_$(mode)_$(corner).sdc))

.NOTINTERMEDIATE: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))

.PHONY: views
views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	ls -l $(VIEW_DIR)
