SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
CONFIG := signoff/conc_core.toml
SIGNOFF_OUT ?= $(BUILD)/signoff/full
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include scripts/views.mk

PLACED_NETLIST = $(FLOW_RESULTS)/placed.v

.PHONY: all ci bench function equivalence-placed early check-floorplan clock-report own-checks pytest \
  signoff signoff-level compare-floorplans compare-routed compare-release release-placed pin-table reset-domains views \
  views-check clean

all: final twoclass-final

# testbench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)-bench

# The die goals are measured on the layout, here the placed one.
function: place
	cp $(PLACED_DEF) $(FLOW_WORK)/results/placed.def
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,placement,goals -D layout=placed \
	  --out $(SIGNOFF_OUT)-function

# the placed netlist against the RTL
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=$(EQ_NAME_PREFIX)placed

# constraints against the placed layout
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)-early

# The north band's 50% holds where the floorplan starts, the base revision, so that the drop's
# logic fits; the two-class revision's north band takes that logic and is held to its
# utilization limit.
NORTH_LIMIT ?= --north-limit 50

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(NORTH_LIMIT) $(PLACED_DEF)

# insertion delay and skew of clk_main on the clock tree's layout
clock-report: cts
	CLOCK_DEF=$(CTS_DEF) CLOCK_SETTINGS=$(FLOW_WORK)/settings.txt $(OPENROAD) -no_init -exit scripts/clock_report.tcl

# The spare list and the window check serve the ECO stages in eco/, which the build no longer runs.
pytest: cts
	$(PYTHON) -m pytest -q tests --ignore=tests/test_spare_list.py --ignore=tests/test_window_use.py

# every flip-flop's asynchronous reset comes from its own domain's reset pin
RESET_DOMAINS_NETLIST ?= $(SYNTH_NETLIST)

.SECONDEXPANSION:
reset-domains: $$(RESET_DOMAINS_NETLIST)
	$(PYTHON) scripts/reset_domains.py --domain clk_main=rst_main_n --domain clk_ctl=rst_ctl_n \
	  $(RESET_DOMAINS_NETLIST)

# second revision
# The two-class drop is built from the same sources with its own design file, and laid out
# by the same scripts in the base's floorplan, with the same pin table.
BASE_PLACED_DEF := $(abspath $(PLACED_DEF))
TWOCLASS_WORK := $(abspath $(BUILD))/flow_twoclass
TWOCLASS_PLACED_DEF := $(TWOCLASS_WORK)/results/ihp-sg13g2/conc_core/base/placed.def
TWOCLASS_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=design_twoclass.json \
  SYNTH_DIR=$(BUILD)/synth_twoclass FLOW_WORK=$(TWOCLASS_WORK) CONFIG=signoff/conc_core_twoclass.toml \
  SIGNOFF_OUT=$(BUILD)/signoff/twoclass VIEWS_NAME=conc_core_twoclass EQ_NAME_PREFIX=twoclass_ \
  NORTH_LIMIT="--north-limit 60"

twoclass-%:
	$(TWOCLASS_MAKE) $*

# hand-off views of both revisions, and their check against the layouts
views: revision-views twoclass-revision-views

views-check: revision-views-check twoclass-revision-views-check

# outline, rows, macros, pins and grid of the two revisions, placed and routed
compare-floorplans: place twoclass-place
	$(PYTHON) scripts/compare_layouts.py $(BASE_PLACED_DEF) $(TWOCLASS_PLACED_DEF)

compare-routed: final twoclass-final
	$(PYTHON) scripts/compare_layouts.py $(abspath $(FLOW_WORK))/results/final.def $(TWOCLASS_WORK)/results/final.def

# Release 1.0 is placed again from its own commit in a work tree of its own, and both revisions'
# placed layouts must keep its outline, rows, macros, pins and grid.
RELEASE_1_0 := f465072
RELEASE_WORK := $(abspath $(BUILD))/release_1_0
RELEASE_PLACED_DEF := $(RELEASE_WORK)/build/flow/results/ihp-sg13g2/conc_core/base/placed.def

release-placed:
	test -d $(RELEASE_WORK) || git worktree add --detach $(RELEASE_WORK) $(RELEASE_1_0)
	test "$$(git -C $(RELEASE_WORK) rev-parse --short=7 HEAD)" = $(RELEASE_1_0)
	$(MAKE) --no-print-directory -C $(RELEASE_WORK) place

# the pin table, made again from release 1.0's placement
pin-table: release-placed
	$(PYTHON) scripts/pin_table.py $(RELEASE_PLACED_DEF) flow/pins_release_1_0.csv \
	  --source "the placed layout of release 1.0 (commit $(RELEASE_1_0))"

compare-release: release-placed place twoclass-place
	status=0; \
	$(PYTHON) scripts/compare_layouts.py $(RELEASE_PLACED_DEF) $(BASE_PLACED_DEF) || status=1; \
	$(PYTHON) scripts/compare_layouts.py $(RELEASE_PLACED_DEF) $(TWOCLASS_PLACED_DEF) || status=1; \
	exit $$status

# continuous integration, for both revisions
# The two-class checks are made by one make of their own, so that its layout is written once
# and never while a check reads it.
CI_CHECKS = function place equivalence-placed early check-floorplan reset-domains

# The flow's makefile writes some files as a side effect of others, so make -j breaks it. The
# layout stages that CI makes run it one job at a time.
place cts: MAKE := $(MAKE) -j1

.PHONY: ci-twoclass ci-compare-floorplans

ci: ci-twoclass $(CI_CHECKS) pytest ci-compare-floorplans

ci-twoclass: place
	$(TWOCLASS_MAKE) $(CI_CHECKS)

ci-compare-floorplans: place ci-twoclass
	$(PYTHON) scripts/compare_layouts.py $(BASE_PLACED_DEF) $(TWOCLASS_PLACED_DEF)

# the whole sign-off, then the project's own checks of the routed layout
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
FINAL_NETLIST = $(FLOW_RESULTS)/final.v

# The clock report runs on the clock tree's layout and again on the final one, whose ECO may
# have delayed a register's clock for useful skew.
own-checks: final
	status=0; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	CLOCK_DEF=$(FLOW_WORK)/results/final.def CLOCK_SETTINGS=$(FLOW_WORK)/settings.txt \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-domains RESET_DOMAINS_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(NORTH_LIMIT) $(PLACED_DEF) || status=1; \
	exit $$status

signoff-level: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# both revisions, their sign-off and their comparison
# The layouts are made one after another, since the flow's makefile writes shared files as a side
# effect. The sign-off runs then go side by side, while no layout is written, and the project's
# own checks follow.
SIGNOFF_JOBS ?= 2
SIGNOFF_RUNS = base twoclass
SIGNOFF_CONFIG_base = $(CONFIG)
SIGNOFF_CONFIG_twoclass = signoff/conc_core_twoclass.toml
SIGNOFF_OUT_base = $(SIGNOFF_OUT)
SIGNOFF_OUT_twoclass = $(BUILD)/signoff/twoclass

.PHONY: signoff-layouts signoff-runs $(addprefix signoff-run-,$(SIGNOFF_RUNS))

signoff-layouts:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory twoclass-final
	$(MAKE) --no-print-directory release-placed

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_RUNS))

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$*) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT_$*) > $(BUILD)/signoff/$*.log 2>&1 \
	  || { tail -5 $(BUILD)/signoff/$*.log; exit 1; }
	tail -1 $(BUILD)/signoff/$*.log

signoff:
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	if [ $$status = 0 ]; then \
	  mkdir -p $(BUILD)/signoff; \
	  $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-runs || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory twoclass-own-checks || status=1; \
	  $(MAKE) --no-print-directory compare-floorplans || status=1; \
	  $(MAKE) --no-print-directory compare-routed || status=1; \
	  $(MAKE) --no-print-directory compare-release || status=1; \
	fi; \
	echo "make signoff: status $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
