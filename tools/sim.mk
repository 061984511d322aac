sim_mk_goal := $(.DEFAULT_GOAL)

SIM_EXE ?= poppy
SIM_RUN ?= $(abspath tools/sim_run.sh)
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_DIR ?= build/simchecks
PYTHON ?= python3

# scan shift through every chain of a layout netlist
SCAN_NETLIST ?= $(FLOW_RESULTS)/placed.v
SCAN_REPORT ?= $(FLOW_WORK)/reports/ihp-sg13g2/conc_core/base/scan_chains.rpt
SCAN_LENGTHS ?= netlist

# unknown outputs after reset, synthesized netlist by default
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_CYCLES ?= 600

sim_env = SIM_EXE=$(SIM_EXE) SIM_RUN=$(SIM_RUN) SIM_THREADS=$(SIM_THREADS)

scan-shift:
	$(sim_env) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --lengths $(SCAN_LENGTHS) --seed $(SIM_SEED) --build $(SIM_DIR)/scan_shift

.SECONDEXPANSION:
reset-x: $$(RESET_X_NETLIST)
	$(sim_env) $(PYTHON) scripts/reset_x.py --netlist $(RESET_X_NETLIST) --cycles $(RESET_X_CYCLES) \
	  --seed $(SIM_SEED) --build $(SIM_DIR)/reset_x

.PHONY: scan-shift reset-x

.DEFAULT_GOAL := $(sim_mk_goal)
