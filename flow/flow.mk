FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
# The netlist keeps the includer's spelling, so the includer's rule that writes it applies.
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),$(FLOW_PROJECT)/build/synth/conc_core.v)
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/func.sdc
# Placement, the clock tree and global routing differ with the thread count, so it is pinned
# to the count that the recorded runs used.
FLOW_CORES ?= 6
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/conc_core/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/conc_core/base
OPENROAD ?= openroad

# The flow runs on the synthesized netlist. Its copies of the netlist and SDC are marked old
# (-o), so the flow never synthesizes again; a changed netlist or SDC clears the stages built
# from the old one instead.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

PLACED_DEF = $(FLOW_RESULTS)/placed.def
CTS_DEF = $(FLOW_RESULTS)/cts.def
ROUTED_DEF = $(FLOW_RESULTS)/routed.def


.PHONY: flow-scripts
.PHONY: flow-tools flow-settings floorplan place cts global-route route eco final layout-image

flow-tools:
	@test -n "$(PNR_EXE)" || { echo "flow.mk: PNR_EXE must name the place-and-route program (the project Makefile sets it)" >&2; exit 1; }
	@command -v "$(PNR_EXE)" > /dev/null || { echo "flow.mk: PNR_EXE=$(PNR_EXE) is not found" >&2; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "flow.mk: FLOW_HOME must point at OpenROAD-flow-scripts" >&2; exit 1; }

# The copies follow the content, not the time stamps, so an older netlist than the last
# run's still replaces it.
define flow_copy
	mkdir -p $(FLOW_RESULTS)
	cmp -s $(1) $(2) || { rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/*.def; \
	  cp $(1) $(2); }
endef

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) flow-tools
	$(call flow_copy,$<,$@)

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) flow-tools
	$(call flow_copy,$<,$@)

# The flow's own settings and hooks count by content too: a change to any of them clears every
# stage from the floorplan on.
FLOW_SCRIPTS = $(sort $(wildcard $(FLOW_PROJECT)/flow/*.mk $(FLOW_PROJECT)/flow/*.tcl $(FLOW_PROJECT)/flow/*.csv))

flow-scripts: flow-tools
	mkdir -p $(FLOW_RESULTS)
	cat $(FLOW_SCRIPTS) | sha256sum > $(FLOW_WORK)/scripts.tmp
	cmp -s $(FLOW_WORK)/scripts.tmp $(FLOW_WORK)/scripts.sha || { \
	  rm -f $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/*.def; \
	  mv $(FLOW_WORK)/scripts.tmp $(FLOW_WORK)/scripts.sha; }
	rm -f $(FLOW_WORK)/scripts.tmp

FLOW_INPUTS = flow-tools flow-settings flow-scripts $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# Each stage keeps the flow's databases (2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_1_grt.odb,
# 5_route.odb, 6_final.odb) and a DEF of its own, since other OpenROAD builds cannot read these
# databases.
define flow_def
	ODB_FILE=$(1) DEF_FILE=$(2) THREADS=$(FLOW_CORES) $(PNR_EXE) -exit $(FLOW_PROJECT)/flow/write_def.tcl \
	  > $(FLOW_LOGS)/$(notdir $(2)).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(notdir $(2)).log; exit 1; }
endef

floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan
	$(call flow_def,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_RESULTS)/floorplan.def)

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place
	$(call flow_def,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/placed.def)

cts: place
	$(FLOW_MAKE) cts
	$(call flow_def,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_RESULTS)/cts.def)

global-route: cts
	$(FLOW_MAKE) grt

route: cts
	$(FLOW_MAKE) route
	$(call flow_def,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/routed.def)

# ECO on the routed layout
# Extraction drops the router's patches from the database that it runs in, so each layout is
# extracted from its DEF in a session of its own. The ECO repairs against the parasitics of the
# routed layout, routes what it changed and fills, and its database then stands for the routed
# stage, from which the finishing stage makes the final layout.
ECO_ODB = $(FLOW_RESULTS)/5_4_eco.odb
FLOW_SCRIPT = $(FLOW_MAKE) --eval='script-%: ; $$(SCRIPT_EXE) -no_init -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/flow/$$*.tcl'

define eco_extract
	ECO_DEF=$(FLOW_RESULTS)/$(1).def ECO_SPEF=$(FLOW_RESULTS)/$(1).spef $(FLOW_SCRIPT) SCRIPT_EXE=$(OPENROAD) \
	  script-eco_extract > $(FLOW_LOGS)/$(1)_extract.log 2>&1
endef

# Each round repairs what the extraction of the last one shows, since the rerouted nets of a
# round can miss again by a few picoseconds or femtofarads.
ECO_ROUNDS ?= 2

eco: route
	test $(ECO_ODB) -nt $(FLOW_RESULTS)/5_2_route.odb || { \
	  rm -f $(ECO_ODB); \
	  input=5_2_route; \
	  for round in $$(seq $(ECO_ROUNDS)); do \
	    $(call flow_def,$(FLOW_RESULTS)/$$input.odb,$(FLOW_RESULTS)/$$input.def); \
	    $(call eco_extract,$${input}) || { tail -20 $(FLOW_LOGS)/$${input}_extract.log; exit 1; }; \
	    sed -n '/^extracted/,$$p' $(FLOW_LOGS)/$${input}_extract.log; \
	    ECO_IN=$$input.odb ECO_SPEF=$(FLOW_RESULTS)/$$input.spef ECO_OUT=$(FLOW_RESULTS)/5_4_eco_$$round.odb \
	      $(FLOW_SCRIPT) SCRIPT_EXE=$(PNR_EXE) script-eco > $(FLOW_LOGS)/5_4_eco_$$round.log 2>&1 \
	      || { tail -20 $(FLOW_LOGS)/5_4_eco_$$round.log; exit 1; }; \
	    input=5_4_eco_$$round; \
	  done; \
	  $(call flow_def,$(FLOW_RESULTS)/$$input.odb,$(FLOW_RESULTS)/5_4_eco.def); \
	  $(call eco_extract,5_4_eco) || { tail -20 $(FLOW_LOGS)/5_4_eco_extract.log; exit 1; }; \
	  sed -n '/^extracted/,$$p' $(FLOW_LOGS)/5_4_eco_extract.log; \
	  cp $(FLOW_RESULTS)/$$input.odb $(ECO_ODB); }
	cmp -s $(ECO_ODB) $(FLOW_RESULTS)/5_route.odb || { cp $(ECO_ODB) $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/5_4_eco.def $(ROUTED_DEF); cp $(FLOW_RESULTS)/5_4_eco.v $(basename $(ROUTED_DEF)).v; }

# sign-off reads the final layout here
final: eco
	$(FLOW_MAKE) finish
	$(call flow_def,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/final.def)
	cp $(FLOW_RESULTS)/final.def $(FLOW_WORK)/results/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/results/final.gds

# the flow's settings, as the floorplan and clock checks and the picture read them
FLOW_CHECKED = CORE_AREA DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO \
  FLOORPLAN_SOUTH_BAND FLOORPLAN_STUB_SOUTH_BAND FLOORPLAN_CHANNEL FLOORPLAN_COLUMN_GAP FLOORPLAN_NORTH_DENSITY \
  CLOCK_PIN_CORNER CHECK_MAX_UTILIZATION SCAN_IN_PORT SCAN_OUT_PORT SCAN_ENABLE_PORT \
  SCAN_OWN_CLOCKS SCAN_MAX_FANOUT TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES

flow-settings: flow-tools
	mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) --eval='setting-%: ; @echo "$$*=$$($$*)"' $(addprefix setting-,$(FLOW_CHECKED)) \
	  > $(FLOW_WORK)/settings.tmp
	cmp -s $(FLOW_WORK)/settings.tmp $(FLOW_WORK)/settings.txt || mv $(FLOW_WORK)/settings.tmp $(FLOW_WORK)/settings.txt
	rm -f $(FLOW_WORK)/settings.tmp

FLOW_STAGE_DEF ?= $(PLACED_DEF)

layout-image: flow-settings
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_STAGE_DEF) IMAGE_FILE=$(FLOW_WORK)/layout.png \
	  SETTINGS_FILE=$(FLOW_WORK)/settings.txt $(OPENROAD) -no_init -exit $(FLOW_PROJECT)/scripts/layout_image.tcl
