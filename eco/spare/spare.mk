SPARE_WORK := $(BUILD)/eco/spare

.PHONY: spare-layout spare-signoff spare-views

# spare cells
# Each revision's spares go into free sites of its front-end mask layout. Nothing else of that
# layout changes, and the new tie and clock nets are routed round its wires as the mask ECO's.
SPARE_RADIUS_UM := 180

SPARE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(abspath $(SPARE_WORK))/flow_$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(FE_MASK_WORK))/synth_$(1)/conc_core.v SDC_FILE=$(abspath $(FLOW_SDC))
SPARE_SCRIPT = $(call SPARE_FLOW,$(1)) \
  --eval='spare-%: ; $$(SCRIPT_EXE) -no_init -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/eco/spare/$$*.tcl'
SPARE_RESULTS = $(abspath $(SPARE_WORK))/flow_$(1)/results/ihp-sg13g2/conc_core/base
SPARE_LOGS = $(abspath $(SPARE_WORK))/flow_$(1)/logs/ihp-sg13g2/conc_core/base
SPARE_REPORTS = $(abspath $(SPARE_WORK))/flow_$(1)/reports/ihp-sg13g2/conc_core/base
SPARE_STAGE_INPUTS = eco/spare/spare.mk eco/spare/insert.tcl scripts/spare_sites.py $(FE_MASK_STAGE_INPUTS)
SPARE_LEFS = --lef $(PLATFORM_LEF_DIR)/sg13g2_tech.lef --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
  $(foreach lef,$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef),--lef $(lef))
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PDK_ROOT ?= /opt/pdk
SPARE_MOUTH_DEPTH = $(shell sed -n 's/^export FLOORPLAN_MOUTH_DEPTH *= *//p' flow/config.mk)

define spare_def
	ODB_FILE=$(2) DEF_FILE=$(3) THREADS=$(FLOW_CORES) $(PNR_EXE) -exit $(FLOW_PROJECT)/flow/write_def.tcl \
	  > $(call SPARE_LOGS,$(1))/$(notdir $(3)).log 2>&1 || { tail -20 $(call SPARE_LOGS,$(1))/$(notdir $(3)).log; exit 1; }
endef

# $(1): revision
define spare_layout
	mkdir -p $(call SPARE_RESULTS,$(1)) $(call SPARE_LOGS,$(1)) $(call SPARE_REPORTS,$(1))
	cat $(call FE_MASK_RESULTS,$(1))/6_final.odb $(SPARE_STAGE_INPUTS) | sha256sum \
	  > $(SPARE_WORK)/flow_$(1)/inputs.tmp
	if cmp -s $(SPARE_WORK)/flow_$(1)/inputs.tmp $(SPARE_WORK)/flow_$(1)/inputs.sha \
	  && test -s $(SPARE_WORK)/flow_$(1)/results/final.def; then \
	  echo "spare layout of $(1) is up to date"; \
	else \
	  set -e; rm -f $(SPARE_WORK)/flow_$(1)/inputs.sha $(call SPARE_RESULTS,$(1))/*; \
	  cp $(call FE_MASK_RESULTS,$(1))/6_final.odb $(call SPARE_RESULTS,$(1))/5_eco_start.odb; \
	  cp $(call FE_MASK_RESULTS,$(1))/6_final.sdc $(call SPARE_RESULTS,$(1))/5_1_grt.sdc; \
	  $(PYTHON) scripts/spare_sites.py --def $(FE_MASK_WORK)/flow_$(1)/results/final.def $(SPARE_LEFS) \
	    --radius $(SPARE_RADIUS_UM) --mouth-depth $(SPARE_MOUTH_DEPTH) \
	    --out $(call SPARE_RESULTS,$(1))/spare_sites.txt; \
	  ECO_IN=5_eco_start.odb ECO_OUT=$(call SPARE_RESULTS,$(1))/5_4_spare.odb \
	    SPARE_SITES=$(call SPARE_RESULTS,$(1))/spare_sites.txt \
	    $(call SPARE_SCRIPT,$(1)) SCRIPT_EXE=$(PNR_EXE) spare-insert \
	    > $(call SPARE_LOGS,$(1))/5_4_spare.log 2>&1 || { tail -30 $(call SPARE_LOGS,$(1))/5_4_spare.log; exit 1; }; \
	  grep -E "FLW-00(6[0-9]|7[0-9])" $(call SPARE_LOGS,$(1))/5_4_spare.log | grep -v FLW-0065 || true; \
	  cp $(call SPARE_RESULTS,$(1))/5_4_spare.odb $(call SPARE_RESULTS,$(1))/6_1_fill.odb; \
	  cp $(call SPARE_RESULTS,$(1))/5_1_grt.sdc $(call SPARE_RESULTS,$(1))/6_1_fill.sdc; \
	  cp $(call SPARE_RESULTS,$(1))/5_1_grt.sdc $(call SPARE_RESULTS,$(1))/6_final.sdc; \
	  $(call SPARE_FLOW,$(1)) do-6_report do-gds; \
	  $(call spare_def,$(1),$(call SPARE_RESULTS,$(1))/6_final.odb,$(call SPARE_RESULTS,$(1))/final.def); \
	  cp $(call SPARE_RESULTS,$(1))/final.def $(SPARE_WORK)/flow_$(1)/results/final.def; \
	  cp $(call SPARE_RESULTS,$(1))/6_final.gds $(SPARE_WORK)/flow_$(1)/results/final.gds; \
	  cp $(call SPARE_RESULTS,$(1))/6_final.v $(SPARE_WORK)/flow_$(1)/results/final.v; \
	  mv $(SPARE_WORK)/flow_$(1)/inputs.tmp $(SPARE_WORK)/flow_$(1)/inputs.sha; \
	fi
endef

spare-layout-base: fe-mask-layout-base
	$(call spare_layout,base)

spare-layout-twoclass: fe-mask-layout-twoclass
	$(call spare_layout,twoclass)

spare-layout: spare-layout-base spare-layout-twoclass

# sign-off and the project's own checks
# The spare list is the hand-off file of metal-only changes, and its check holds the plan's
# distance rule.
SPARE_FINAL = $(SPARE_WORK)/flow_$(1)/results/final
SPARE_CONFIG_base = signoff/conc_core_spare.toml
SPARE_CONFIG_twoclass = signoff/conc_core_twoclass_spare.toml

# The two-class spine has almost no free sites, and a flip-flop needs a long run of them, so
# those reaches are longer (doc/plan.rst).
SPARE_DISTANCE_base := 250
SPARE_DISTANCE_twoclass := 400
SPARE_FLIP_FLOP_DISTANCE_base := 360
SPARE_FLIP_FLOP_DISTANCE_twoclass := 400

spare-list-%: spare-layout-%
	$(PYTHON) scripts/spare_list.py --def $(call SPARE_FINAL,$*).def $(SPARE_LEFS) \
	  --distance $(SPARE_DISTANCE_$*) --flip-flop-distance $(SPARE_FLIP_FLOP_DISTANCE_$*) \
	  --out $(SPARE_WORK)/flow_$*/results/conc_core_spares.csv

spare-own-checks-%: spare-layout-%
	status=0; \
	CLOCK_DEF=$(call SPARE_FINAL,$*).def CLOCK_SETTINGS=$(FLOW_WORK)/settings.txt \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(call SPARE_FINAL,$*).v \
	  SCAN_REPORT=$(call FE_MASK_REPORTS,$*)/scan_chains.rpt SIM_DIR=$(SPARE_WORK)/simchecks_$* || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(call SPARE_FINAL,$*).v \
	  SIM_DIR=$(SPARE_WORK)/simchecks_$* || status=1; \
	$(MAKE) --no-print-directory reset-domains RESET_DOMAINS_NETLIST=$(call SPARE_FINAL,$*).v || status=1; \
	$(PYTHON) scripts/compare_layouts.py $(FE_MASK_RELEASE_$*)/results/final.def $(call SPARE_FINAL,$*).def \
	  || status=1; \
	$(MAKE) --no-print-directory spare-list-$* || status=1; \
	exit $$status

spare-signoff-%: spare-layout-%
	status=0; \
	$(SIGNOFF) run $(SPARE_CONFIG_$*) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*_spare || status=1; \
	$(MAKE) --no-print-directory spare-own-checks-$* || status=1; \
	exit $$status

spare-signoff: spare-signoff-base spare-signoff-twoclass

# hand-off views of the tapeout databases
# The abstract must equal release 1.0's but for the antenna figures of rerouted pins, and the
# pin order must equal it. The spare list goes with the views.
SPARE_VIEWS_NAME_base = conc_core_spare
SPARE_VIEWS_NAME_twoclass = conc_core_twoclass_spare
SPARE_RELEASE_VIEWS_base = conc_core
SPARE_RELEASE_VIEWS_twoclass = conc_core_twoclass

spare-views-%: spare-layout-%
	$(MAKE) --no-print-directory $(if $(filter base,$*),,twoclass-)revision-views
	$(MAKE) --no-print-directory revision-views-check VIEWS_FLOW=$(SPARE_WORK)/flow_$* \
	  VIEWS_NAME=$(SPARE_VIEWS_NAME_$*) VIEWS_LAYOUT=
	diff <(grep -v ANTENNA build/views/$(SPARE_RELEASE_VIEWS_$*)/conc_core.lef) \
	  <(grep -v ANTENNA build/views/$(SPARE_VIEWS_NAME_$*)/conc_core.lef)
	@echo "views: antenna figures of $$(diff build/views/$(SPARE_RELEASE_VIEWS_$*)/conc_core.lef \
	  build/views/$(SPARE_VIEWS_NAME_$*)/conc_core.lef | grep -c '^>.*ANTENNAMAXAREACAR') pins differ from release 1.0"
	cmp build/views/$(SPARE_RELEASE_VIEWS_$*)/conc_core_pins.csv build/views/$(SPARE_VIEWS_NAME_$*)/conc_core_pins.csv
	@echo "views: abstract geometry and pin order of $* equal to release 1.0's"
	$(MAKE) --no-print-directory spare-list-$*
	cp $(SPARE_WORK)/flow_$*/results/conc_core_spares.csv build/views/$(SPARE_VIEWS_NAME_$*)/conc_core_spares.csv

spare-views: spare-views-base spare-views-twoclass
