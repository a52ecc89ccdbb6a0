# Simulator commands of the testbench

SIM_EXE ?= poppy
SIM_THREADS ?= 4

# compile and run in one step: file list, top, seed, plusargs
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --cache $(TB_BUILD)/four_state/cache $(4)

# gate-level run with specify blocks off: file list, top, seed, plusargs, cache folder
sim_netlist_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --cache $(5) -nospecify $(4)
