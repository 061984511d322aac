SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
CONFIG := signoff/conc_core.toml
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include scripts/views.mk

PLACED_NETLIST = $(FLOW_RESULTS)/placed.v

.PHONY: all ci bench function equivalence-placed early check-floorplan clock-report own-checks pytest signoff clean

all: final

# testbench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,goals --out $(BUILD)/signoff/function

# the placed netlist against the RTL
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed

# constraints against the placed layout
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

# insertion delay and skew of clk_main on the clock tree's layout
clock-report: cts
	CLOCK_DEF=$(CTS_DEF) CLOCK_SETTINGS=$(FLOW_WORK)/settings.txt $(OPENROAD) -no_init -exit scripts/clock_report.tcl

pytest: cts
	$(PYTHON) -m pytest -q tests

ci: function place equivalence-placed early check-floorplan pytest

# the whole sign-off, then the project's own checks of the routed layout
FINAL_NETLIST = $(FLOW_RESULTS)/final.v

own-checks: final
	status=0; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) || status=1; \
	exit $$status

signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
