tools_mk_goal := $(.DEFAULT_GOAL)

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PYTHON ?= python3

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/conc_core.v
SYNTH_THREADS ?= 8

# clock tree options that only the place-and-route program has, added to the flow's CTS_ARGS
export CTS_TOOL_ARGS = -max_skew 0.5 -no_tree_balance -no_timing

# lists from design.json; defines may be a list or a table
design_list = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value if isinstance(value, list) else [f"{k}={v}" for k, v in value.items()]))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDE := $(call design_list,inc)
RTL_DEFINES := $(call design_list,defines)

# synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_SDC) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl $(RTL_FILES) >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL; for a layout: make equivalence EQ_NETLIST=... EQ_NAME=...
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_WALL_S ?= 3600

# the netlist is expanded late, so that a makefile included after this one can still name another
.SECONDEXPANSION:
equivalence: $$(EQ_NETLIST)
	$(PYTHON) tools/equivalence.py --netlist $(EQ_NETLIST) --name $(EQ_NAME) --design $(DESIGN_JSON) \
	  --stages $(SYNTH_DIR)/stages --wall $(EQ_WALL_S) --synth-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE)

.PHONY: synth equivalence
.DELETE_ON_ERROR:

.DEFAULT_GOAL := $(tools_mk_goal)
