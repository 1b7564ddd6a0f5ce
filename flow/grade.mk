# SPEED GRADES
# One RTL and one floorplan give two layouts of gre: GRADE=1g0 with clk_core
# at 1.0 GHz (the default) and GRADE=1g2 at 1.2 GHz. A grade has its own
# functional constraints, settings, build folders and sign-off configuration.
# Scan shift is the same in both.
GRADE ?= 1g0
GRADES := 1g0 1g2
ifeq ($(filter $(GRADES),$(GRADE)),)
$(error GRADE must be one of $(GRADES))
endif
grade_tag := $(if $(filter 1g0,$(GRADE)),,_$(GRADE))
GRADE_CORE_PERIOD_NS := $(if $(filter 1g2,$(GRADE)),0.8333,1.0)

SYNTH_DIR ?= build/synth$(grade_tag)
SYNTH_SDC ?= constraints/gre$(grade_tag)_func.sdc
FLOW_BUILD ?= build/flow$(grade_tag)
FLOW_NETLIST ?= $(SYNTH_DIR)/gre_synth.v
FLOW_SDC ?= constraints/gre$(grade_tag)_flow.sdc
MODE_SDC_func := constraints/gre$(grade_tag)_func.sdc
MODE_SDC_shift := constraints/gre_shift.sdc

# The 1.0 GHz grade takes flow/settings.tcl as it is. Another grade's file
# flow/grade_NAME.tcl is appended to it, so that its values come last and each
# of its sections counts in the stamp of the section of that name.
GRADE_SETTINGS := $(if $(grade_tag),flow/grade$(grade_tag).tcl)
FLOW_SETTINGS ?= $(if $(grade_tag),$(FLOW_BUILD)/settings.tcl,flow/settings.tcl)

SIGNOFF_NAME := gre$(grade_tag)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
CHECKS_BUILD ?= build/checks$(grade_tag)
