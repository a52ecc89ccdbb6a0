# Tool commands

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT_TCL ?= tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT_TCL)

# Place and route; the stock flow's Makefile runs it in place of openroad
OPENROAD_EXE ?= $(shell command -v laypnr)
PNR_TOOL ?= laypnr
export OPENROAD_EXE PNR_TOOL

# Settings of the layout tool at the top, given to the stock flow as hooks
TOP_ROUTE_HOOKS := tools/route_settings.tcl
TOP_TOOL_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(abspath $(call input,$(TOP_ROUTE_HOOKS)))

# Equivalence
EQUIV_EXE ?= eqcheck
include tools/equiv.mk


# Installed commands that CI needs (make check-tools)
CI_COMMANDS := signoff gatesyn laypnr poppy eqcheck openroad verilator tclsh python3
