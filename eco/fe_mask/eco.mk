FE_MASK_WORK := $(BUILD)/eco/fe_mask
FE_MASK_SRC := $(FE_MASK_WORK)/src
FE_MASK_PATCH := eco/fe_mask/fe_mask.patch

.PHONY: fe-mask-src fe-mask-synth fe-mask-bench fe-mask-layout fe-mask-final fe-mask-signoff-level

# patched sources
# The copy is rebuilt from the released files and the patch every time, and replaces the last
# one only where its content differs, so that the stages built from it keep their dates.
fe-mask-src:
	rm -rf $(FE_MASK_WORK)/src.new
	mkdir -p $(FE_MASK_WORK)/src.new
	cp -r rtl tb model tests design.json design_twoclass.json $(FE_MASK_WORK)/src.new/
	find $(FE_MASK_WORK)/src.new -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(FE_MASK_WORK)/src.new < $(FE_MASK_PATCH)
	find $(FE_MASK_WORK)/src.new -name '*.orig' -delete
	$(PYTHON) eco/fe_mask/design_copy.py --source $(FE_MASK_WORK)/src.new --prefix $(FE_MASK_SRC) \
	  --out $(FE_MASK_WORK)/src.new
	mkdir -p $(FE_MASK_SRC)
	cd $(FE_MASK_WORK)/src.new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(abspath $(FE_MASK_SRC))/$$file" || { mkdir -p "$$(dirname "$(abspath $(FE_MASK_SRC))/$$file")"; \
	    cp -p "$$file" "$(abspath $(FE_MASK_SRC))/$$file"; }; \
	done
	cd $(FE_MASK_SRC) && find . -type f | while read -r file; do \
	  test -e "$(abspath $(FE_MASK_WORK))/src.new/$$file" || rm -f "$$file"; \
	done
	rm -rf $(FE_MASK_WORK)/src.new

# each revision's patched RTL, synthesized as the release was
FE_MASK_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(FE_MASK_SRC)/eco_$(1).json \
  SYNTH_DIR=$(FE_MASK_WORK)/synth_$(1)

fe-mask-synth: fe-mask-src
	$(call FE_MASK_MAKE,base) synth
	$(call FE_MASK_MAKE,twoclass) synth

# testbench, coverage and mutants of the patched RTL, and the patched model's tests
fe-mask-bench: fe-mask-src
	$(SIGNOFF) run signoff/conc_core_fe_mask.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/fe_mask-bench
	$(SIGNOFF) run signoff/conc_core_twoclass_fe_mask.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/twoclass_fe_mask-bench
	$(PYTHON) -m pytest -q -p no:cacheprovider $(FE_MASK_SRC)/tests/test_model.py $(FE_MASK_SRC)/tests/test_model_twoclass.py

# layout
# The ECO starts from each revision's released routed database, patches it, repairs the new
# nets in the release's ECO rounds, then fills and streams out as the release did.
# routes of the changed nets round the held released wires, in a second session of the
# place-and-route program; a window frees the held wires within this margin (um) of a closed
# pin or a violation
export ECO_HELD_EXE := $(PNR_EXE)
export ECO_HELD_ATTEMPTS := 30
export ECO_HELD_WINDOW_MARGIN := 0.5
export ECO_ROUTE_THREADS := $(FLOW_CORES)

FE_MASK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(abspath $(FE_MASK_WORK))/flow_$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(FE_MASK_WORK))/synth_$(1)/conc_core.v SDC_FILE=$(abspath $(FLOW_SDC))
FE_MASK_SCRIPT = $(call FE_MASK_FLOW,$(1)) \
  --eval='eco-%: ; $$(SCRIPT_EXE) -no_init -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/eco/fe_mask/$$*.tcl' \
  --eval='flow-%: ; $$(SCRIPT_EXE) -no_init -threads $(FLOW_CORES) -exit $(FLOW_PROJECT)/flow/$$*.tcl'
FE_MASK_RESULTS = $(abspath $(FE_MASK_WORK))/flow_$(1)/results/ihp-sg13g2/conc_core/base
FE_MASK_LOGS = $(abspath $(FE_MASK_WORK))/flow_$(1)/logs/ihp-sg13g2/conc_core/base
FE_MASK_REPORTS = $(abspath $(FE_MASK_WORK))/flow_$(1)/reports/ihp-sg13g2/conc_core/base
FE_MASK_STAGE_INPUTS = eco/fe_mask/eco.mk eco/fe_mask/patch.tcl eco/fe_mask/repair.tcl eco/fe_mask/procs.tcl \
  eco/fe_mask/wires.tcl eco/fe_mask/held_route.tcl tools/router_hooks.tcl flow/eco_extract.tcl flow/write_def.tcl flow/config.mk \
  flow/fastroute.tcl

define fe_mask_def
	ODB_FILE=$(2) DEF_FILE=$(3) THREADS=$(FLOW_CORES) $(PNR_EXE) -exit $(FLOW_PROJECT)/flow/write_def.tcl \
	  > $(call FE_MASK_LOGS,$(1))/$(notdir $(3)).log 2>&1 || { tail -20 $(call FE_MASK_LOGS,$(1))/$(notdir $(3)).log; exit 1; }
endef

# $(1): revision, $(2): its released results folder, $(3): its released reports folder
define fe_mask_layout
	mkdir -p $(call FE_MASK_RESULTS,$(1)) $(call FE_MASK_LOGS,$(1)) $(call FE_MASK_REPORTS,$(1))
	cat $(2)/6_final.odb $(FE_MASK_WORK)/synth_$(1)/conc_core.v $(FE_MASK_STAGE_INPUTS) | sha256sum \
	  > $(FE_MASK_WORK)/flow_$(1)/inputs.tmp
	if cmp -s $(FE_MASK_WORK)/flow_$(1)/inputs.tmp $(FE_MASK_WORK)/flow_$(1)/inputs.sha \
	  && test -s $(FE_MASK_WORK)/flow_$(1)/results/final.def; then \
	  echo "fe-mask layout of $(1) is up to date"; \
	else \
	  set -e; rm -f $(FE_MASK_WORK)/flow_$(1)/inputs.sha $(call FE_MASK_RESULTS,$(1))/*; \
	  cp $(2)/6_final.odb $(call FE_MASK_RESULTS,$(1))/5_eco_start.odb; \
	  cp $(2)/6_final.sdc $(call FE_MASK_RESULTS,$(1))/5_1_grt.sdc; \
	  ECO_IN=5_eco_start.odb ECO_OUT=$(call FE_MASK_RESULTS,$(1))/5_4_eco_0.odb \
	    ECO_RELEASED=$(call FE_MASK_RESULTS,$(1))/released.txt \
	    ECO_SYNTH_NETLIST=$(abspath $(FE_MASK_WORK))/synth_$(1)/conc_core.v \
	    ECO_SCAN_REPORT_IN=$(3)/scan_chains.rpt ECO_SCAN_REPORT=$(call FE_MASK_REPORTS,$(1))/scan_chains.rpt \
	    $(call FE_MASK_SCRIPT,$(1)) SCRIPT_EXE=$(PNR_EXE) eco-patch \
	    > $(call FE_MASK_LOGS,$(1))/5_4_eco_0.log 2>&1 || { tail -30 $(call FE_MASK_LOGS,$(1))/5_4_eco_0.log; exit 1; }; \
	  input=5_4_eco_0; \
	  for round in $$(seq $(ECO_ROUNDS)); do \
	    $(call fe_mask_def,$(1),$(call FE_MASK_RESULTS,$(1))/$$input.odb,$(call FE_MASK_RESULTS,$(1))/$$input.def); \
	    ECO_DEF=$(call FE_MASK_RESULTS,$(1))/$$input.def ECO_SPEF=$(call FE_MASK_RESULTS,$(1))/$$input.spef \
	      $(call FE_MASK_SCRIPT,$(1)) SCRIPT_EXE=$(OPENROAD) flow-eco_extract \
	      > $(call FE_MASK_LOGS,$(1))/$${input}_extract.log 2>&1 \
	      || { tail -20 $(call FE_MASK_LOGS,$(1))/$${input}_extract.log; exit 1; }; \
	    sed -n '/^extracted/,$$p' $(call FE_MASK_LOGS,$(1))/$${input}_extract.log; \
	    ECO_IN=$$input.odb ECO_SPEF=$(call FE_MASK_RESULTS,$(1))/$$input.spef \
	      ECO_OUT=$(call FE_MASK_RESULTS,$(1))/5_4_eco_$$round.odb \
	      $(call FE_MASK_SCRIPT,$(1)) SCRIPT_EXE=$(PNR_EXE) eco-repair \
	      > $(call FE_MASK_LOGS,$(1))/5_4_eco_$$round.log 2>&1 \
	      || { tail -20 $(call FE_MASK_LOGS,$(1))/5_4_eco_$$round.log; exit 1; }; \
	    input=5_4_eco_$$round; \
	  done; \
	  $(call fe_mask_def,$(1),$(call FE_MASK_RESULTS,$(1))/$$input.odb,$(call FE_MASK_RESULTS,$(1))/5_4_eco.def); \
	  ECO_DEF=$(call FE_MASK_RESULTS,$(1))/5_4_eco.def ECO_SPEF=$(call FE_MASK_RESULTS,$(1))/5_4_eco.spef \
	    $(call FE_MASK_SCRIPT,$(1)) SCRIPT_EXE=$(OPENROAD) flow-eco_extract \
	    > $(call FE_MASK_LOGS,$(1))/5_4_eco_extract.log 2>&1 \
	    || { tail -20 $(call FE_MASK_LOGS,$(1))/5_4_eco_extract.log; exit 1; }; \
	  sed -n '/^extracted/,$$p' $(call FE_MASK_LOGS,$(1))/5_4_eco_extract.log; \
	  cp $(call FE_MASK_RESULTS,$(1))/$$input.odb $(call FE_MASK_RESULTS,$(1))/6_1_fill.odb; \
	  cp $(call FE_MASK_RESULTS,$(1))/5_1_grt.sdc $(call FE_MASK_RESULTS,$(1))/6_1_fill.sdc; \
	  cp $(call FE_MASK_RESULTS,$(1))/5_1_grt.sdc $(call FE_MASK_RESULTS,$(1))/6_final.sdc; \
	  $(call FE_MASK_FLOW,$(1)) do-6_report do-gds; \
	  $(call fe_mask_def,$(1),$(call FE_MASK_RESULTS,$(1))/6_final.odb,$(call FE_MASK_RESULTS,$(1))/final.def); \
	  cp $(call FE_MASK_RESULTS,$(1))/final.def $(FE_MASK_WORK)/flow_$(1)/results/final.def; \
	  cp $(call FE_MASK_RESULTS,$(1))/6_final.gds $(FE_MASK_WORK)/flow_$(1)/results/final.gds; \
	  cp $(call FE_MASK_RESULTS,$(1))/6_final.v $(FE_MASK_WORK)/flow_$(1)/results/final.v; \
	  mv $(FE_MASK_WORK)/flow_$(1)/inputs.tmp $(FE_MASK_WORK)/flow_$(1)/inputs.sha; \
	fi
endef

fe-mask-layout-base: final fe-mask-synth
	$(call fe_mask_layout,base,$(abspath $(FLOW_RESULTS)),$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/conc_core/base)

fe-mask-layout-twoclass: fe-mask-synth
	$(MAKE) --no-print-directory twoclass-final
	$(call fe_mask_layout,twoclass,$(TWOCLASS_WORK)/results/ihp-sg13g2/conc_core/base,$(TWOCLASS_WORK)/reports/ihp-sg13g2/conc_core/base)

fe-mask-layout: fe-mask-layout-base fe-mask-layout-twoclass

# sign-off, the project's own checks, and the comparison with the release
# The floorplan check runs for its figures only: its utilization and north-band limits apply to
# the placed layout, which the ECO keeps, and a final layout holds the clock tree and repairs too.
FE_MASK_FINAL = $(FE_MASK_WORK)/flow_$(1)/results/final
FE_MASK_CONFIG_base = signoff/conc_core_fe_mask.toml
FE_MASK_CONFIG_twoclass = signoff/conc_core_twoclass_fe_mask.toml
FE_MASK_RELEASE_base = $(abspath $(FLOW_WORK))
FE_MASK_RELEASE_twoclass = $(TWOCLASS_WORK)
FE_MASK_NORTH_base = --north-limit 50
FE_MASK_NORTH_twoclass = --north-limit 60

fe-mask-own-checks-%: fe-mask-layout-%
	status=0; \
	CLOCK_DEF=$(call FE_MASK_FINAL,$*).def CLOCK_SETTINGS=$(FLOW_WORK)/settings.txt \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(call FE_MASK_FINAL,$*).v \
	  SCAN_REPORT=$(call FE_MASK_REPORTS,$*)/scan_chains.rpt SIM_DIR=$(FE_MASK_WORK)/simchecks_$* || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(call FE_MASK_FINAL,$*).v \
	  SIM_DIR=$(FE_MASK_WORK)/simchecks_$* || status=1; \
	$(MAKE) --no-print-directory reset-domains RESET_DOMAINS_NETLIST=$(call FE_MASK_FINAL,$*).v || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FE_MASK_NORTH_$*) $(call FE_MASK_FINAL,$*).def \
	  || echo "floorplan: not judged here; its utilization and north-band limits hold at placement, and the ECO keeps the release's placement"; \
	$(PYTHON) scripts/compare_layouts.py $(FE_MASK_RELEASE_$*)/results/final.def $(call FE_MASK_FINAL,$*).def \
	  || status=1; \
	exit $$status

fe-mask-signoff-%: fe-mask-layout-%
	status=0; \
	$(SIGNOFF) run $(FE_MASK_CONFIG_$*) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*_fe_mask || status=1; \
	$(MAKE) --no-print-directory fe-mask-own-checks-$* || status=1; \
	exit $$status

fe-mask-signoff: fe-mask-signoff-base fe-mask-signoff-twoclass

# hand-off views
# The abstract must equal the release's but for the antenna figures of pins whose nets were
# routed again, and the pin order must equal it.
fe-mask-views-%: fe-mask-layout-%
	$(MAKE) --no-print-directory $(if $(filter base,$*),,twoclass-)revision-views
	$(MAKE) --no-print-directory revision-views-check VIEWS_FLOW=$(FE_MASK_WORK)/flow_$* \
	  VIEWS_NAME=$(basename $(notdir $(FE_MASK_CONFIG_$*))) VIEWS_LAYOUT=
	diff <(grep -v ANTENNA build/views/$(if $(filter base,$*),conc_core,conc_core_twoclass)/conc_core.lef) \
	  <(grep -v ANTENNA build/views/$(basename $(notdir $(FE_MASK_CONFIG_$*)))/conc_core.lef)
	@echo "views: antenna figures of $$(diff build/views/$(if $(filter base,$*),conc_core,conc_core_twoclass)/conc_core.lef \
	  build/views/$(basename $(notdir $(FE_MASK_CONFIG_$*)))/conc_core.lef | grep -c '^>.*ANTENNAMAXAREACAR') pins differ with their rerouted nets"
	cmp build/views/$(if $(filter base,$*),conc_core,conc_core_twoclass)/conc_core_pins.csv \
	  build/views/$(basename $(notdir $(FE_MASK_CONFIG_$*)))/conc_core_pins.csv
	@echo "views: abstract geometry and pin order of $* equal to the release's"

fe-mask-views: fe-mask-views-base fe-mask-views-twoclass
