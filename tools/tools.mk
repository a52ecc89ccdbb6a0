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
TOP_TOOL_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(TOP_ROUTE_HOOKS)

# Equivalence
EQUIV_EXE ?= eqcheck
include tools/equiv.mk

# Installed commands that CI needs
CI_COMMANDS := signoff gatesyn laypnr poppy eqcheck openroad verilator tclsh python3

.PHONY: check-tools
check-tools:
	@for tool in $(CI_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_COMMANDS)) installed commands found"
