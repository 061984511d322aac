# layout and output folders; a second revision sets both
VIEWS_FLOW ?= $(FLOW_WORK)
VIEWS_NAME ?= conc_core
VIEWS_DIR ?= build/views/$(VIEWS_NAME)
VIEWS_WORK ?= build/views_work/$(VIEWS_NAME)
VIEWS_THREADS ?= 2
STA ?= sta
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_DESIGN = conc_core
VIEWS_RESULTS = $(VIEWS_FLOW)/results/ihp-sg13g2/$(VIEWS_DESIGN)/base
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb

# The flow's own layout is built first. A layout folder of another flow is taken as it stands.
VIEWS_LAYOUT ?= $(if $(filter $(abspath $(VIEWS_FLOW)),$(abspath $(FLOW_WORK))),final)

# sign-off corners
# The rules hold one RC corner, so the slow and fast parasitics scale its capacitance through
# the SPEF unit, by the same factors as the sign-off's maximum and minimum RC.
VIEWS_SLOW = slow_1p08V_125C
VIEWS_TYP = typ_1p20V_25C
VIEWS_FAST = fast_1p32V_m40C
VIEWS_SLOW_CAP = 1.12
VIEWS_TYP_CAP = 1
VIEWS_FAST_CAP = 0.88
VIEWS_CORNERS = $(VIEWS_SLOW) $(VIEWS_TYP) $(VIEWS_FAST)

# the flow's library setting of a corner
views_libs = $(call views_setting,$(if $(findstring slow,$(1)),SLOW,$(if $(findstring typ,$(1)),TYP,FAST))_LIB_FILES)

VIEWS_PREFIX = $(VIEWS_DIR)/$(VIEWS_DESIGN)
VIEWS_FILES = $(VIEWS_PREFIX).gds $(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_PREFIX).pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).lib $(VIEWS_PREFIX)_$(corner).spef) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_shift_$(corner).lib) \
  $(VIEWS_PREFIX)_func.sdc $(VIEWS_PREFIX)_shift.sdc $(VIEWS_PREFIX)_pins.csv

views_env = THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(VIEWS_ODB)
views_setting = $$(sed -n 's/^$(1)=//p' $(VIEWS_WORK)/settings.txt)

# one session of the place-and-route program, logged in the work folder
define views_run
	$(1) $(PNR_EXE) -exit scripts/$(2).tcl > $(VIEWS_WORK)/$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(3).log; exit 1; }
endef

.PHONY: revision-views views-files revision-views-check

revision-views: $(VIEWS_LAYOUT)
	$(MAKE) --no-print-directory views-files

views-files: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# libraries and extraction rules of the flow
$(VIEWS_WORK)/settings.txt: flow/config.mk scripts/views.mk
	mkdir -p $(VIEWS_WORK)
	$(FLOW_MAKE) --eval='setting-%: ; @echo "$$*=$$($$*)"' \
	  setting-SLOW_LIB_FILES setting-TYP_LIB_FILES setting-FAST_LIB_FILES setting-RCX_RULES setting-TECH_LEF \
	  setting-SC_LEF setting-ADDITIONAL_LEFS setting-ECO_CUT_OHMS > $@.tmp
	mv $@.tmp $@

# layout
$(VIEWS_PREFIX).gds: $(VIEWS_FLOW)/results/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_PREFIX).pg.v &: $(VIEWS_ODB) scripts/views_layout.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(call views_run,$(views_env) VIEWS_LEF=$(VIEWS_PREFIX).lef VIEWS_NETLIST=$(VIEWS_PREFIX).v \
	  VIEWS_PG_NETLIST=$(VIEWS_PREFIX).pg.v,views_layout,layout)

$(VIEWS_PREFIX)_pins.csv: $(VIEWS_FLOW)/results/final.def scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/pin_order.py $< $@

# parasitics
# OpenROAD extracts from the final DEF with the cut resistance that sign-off counts, as the ECO
# stage does, because the place-and-route program's own extraction left the worst path of the
# two-class ECO 37 ps short of sign-off's figure (run r22).
$(VIEWS_WORK)/nominal.spef: $(VIEWS_FLOW)/results/final.def $(VIEWS_WORK)/settings.txt scripts/views_extract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DEF=$< VIEWS_LEFS="$(call views_setting,TECH_LEF) $(call views_setting,SC_LEF) $(call views_setting,ADDITIONAL_LEFS)" \
	  VIEWS_CUT_OHMS="$(call views_setting,ECO_CUT_OHMS)" VIEWS_RCX_RULES=$(call views_setting,RCX_RULES) VIEWS_SPEF=$@ \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_PREFIX)_$(VIEWS_SLOW).spef: $(VIEWS_WORK)/nominal.spef
	mkdir -p $(VIEWS_DIR)
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(VIEWS_SLOW_CAP) PF/' $< > $@

$(VIEWS_PREFIX)_$(VIEWS_TYP).spef: $(VIEWS_WORK)/nominal.spef
	mkdir -p $(VIEWS_DIR)
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(VIEWS_TYP_CAP) PF/' $< > $@

$(VIEWS_PREFIX)_$(VIEWS_FAST).spef: $(VIEWS_WORK)/nominal.spef
	mkdir -p $(VIEWS_DIR)
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(VIEWS_FAST_CAP) PF/' $< > $@

# timing models
# The input driver would count into every arc, and the chip derates the model as it does its
# other cells, so the model constraints leave out both.
$(VIEWS_WORK)/model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v -E '^[[:space:]]*set_(driving_cell|timing_derate)' $< > $@

$(VIEWS_PREFIX)_%.lib: $(VIEWS_PREFIX)_%.spef $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/settings.txt scripts/views_liberty.tcl
	$(call views_run,$(views_env) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEWS_LIBS="$(call views_libs,$*)" VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_LIB=$@,views_liberty,liberty_$*)

# The functional model holds scan_en low, so the scan enable's arc comes with a model of its own,
# from the shift constraints.
$(VIEWS_WORK)/model_shift.sdc: constraints/shift.sdc constraints/scan_ports.sdc
	mkdir -p $(VIEWS_WORK)
	cat $^ | grep -v -E '^[[:space:]]*set_(driving_cell|timing_derate)' > $@

$(VIEWS_PREFIX)_shift_%.lib: $(VIEWS_PREFIX)_%.spef $(VIEWS_WORK)/model_shift.sdc $(VIEWS_WORK)/settings.txt \
    scripts/views_liberty.tcl
	$(call views_run,$(views_env) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/model_shift.sdc \
	  VIEWS_LIBS="$(call views_libs,$*)" VIEWS_LIBRARY=$(VIEWS_DESIGN)_shift_$* VIEWS_LIB=$@,views_liberty,liberty_shift_$*)

# constraints
# The written file names the slow library in set_driving_cell. That name is dropped, so the
# same file serves the fast corner.
views_sdc_env = $(views_env) VIEWS_SLOW_SPEF=$(VIEWS_PREFIX)_$(VIEWS_SLOW).spef \
  VIEWS_FAST_SPEF=$(VIEWS_PREFIX)_$(VIEWS_FAST).spef \
  VIEWS_SLOW_LIBS="$(call views_setting,SLOW_LIB_FILES)" VIEWS_FAST_LIBS="$(call views_setting,FAST_LIB_FILES)"

$(VIEWS_PREFIX)_%.sdc: $(VIEWS_PREFIX)_$(VIEWS_SLOW).spef $(VIEWS_PREFIX)_$(VIEWS_FAST).spef \
    $(VIEWS_WORK)/settings.txt scripts/views_sdc.tcl constraints/func.sdc constraints/shift.sdc constraints/scan_ports.sdc
	$(call views_run,$(views_sdc_env) VIEWS_SDC_FILES="$(views_sdc_$*)" VIEWS_SDC=$@.tmp,views_sdc,sdc_$*)
	sed -E '/^set_driving_cell/s/ -library [^ ]+//' $@.tmp > $@
	rm -f $@.tmp

views_sdc_func = constraints/func.sdc
views_sdc_shift = constraints/shift.sdc constraints/scan_ports.sdc

# checks
# The layout netlist with each corner's parasitics is timed under both constraint views, and
# its port slacks are compared with the timing model's. The abstract is placed and routed to
# in a small chip, and the GDS, abstract and pin file are compared.
define views_check
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_CORNER=$(1) VIEWS_MODE=$(3) \
	  VIEWS_MODEL=$(or $(4),func) VIEWS_LIBS="$(call views_libs,$(1))" \
	  $(STA) -threads $(VIEWS_THREADS) -exit scripts/$(2).tcl > $(VIEWS_WORK)/check_$(3)$(4)_$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_WORK)/check_$(3)$(4)_$(1).log; exit 1; }
endef

revision-views-check: revision-views
	rm -f $(VIEWS_WORK)/check_*.log
	$(call views_check,$(VIEWS_SLOW),views_check_timing,ports)
	$(call views_check,$(VIEWS_SLOW),views_check_model,model)
	$(call views_check,$(VIEWS_TYP),views_check_timing,ports)
	$(call views_check,$(VIEWS_TYP),views_check_model,model)
	$(call views_check,$(VIEWS_FAST),views_check_timing,ports)
	$(call views_check,$(VIEWS_FAST),views_check_model,model)
	$(call views_check,$(VIEWS_SLOW),views_check_timing,ports,shift)
	$(call views_check,$(VIEWS_SLOW),views_check_model,model,shift)
	$(call views_check,$(VIEWS_TYP),views_check_timing,ports,shift)
	$(call views_check,$(VIEWS_TYP),views_check_model,model,shift)
	$(call views_check,$(VIEWS_FAST),views_check_timing,ports,shift)
	$(call views_check,$(VIEWS_FAST),views_check_model,model,shift)
	$(call views_check,$(VIEWS_SLOW),views_check_timing,func)
	$(call views_check,$(VIEWS_FAST),views_check_timing,func)
	$(call views_check,$(VIEWS_SLOW),views_check_timing,shift)
	$(call views_check,$(VIEWS_FAST),views_check_timing,shift)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DESIGN=$(VIEWS_DESIGN) \
	  VIEWS_TECH_LEF=$(call views_setting,TECH_LEF) VIEWS_SC_LEF=$(call views_setting,SC_LEF) \
	  VIEWS_TRACKS=flow/make_tracks.tcl $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/views_check_lef.tcl \
	  > $(VIEWS_WORK)/check_lef.log 2>&1 || { tail -30 $(VIEWS_WORK)/check_lef.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/views_check_files.py --gds $(VIEWS_PREFIX).gds --lef $(VIEWS_PREFIX).lef \
	  --pins $(VIEWS_PREFIX)_pins.csv --design $(VIEWS_DESIGN) > $(VIEWS_WORK)/check_files.log 2>&1 \
	  || { cat $(VIEWS_WORK)/check_files.log; exit 1; }
	@grep -h "^views:" $(VIEWS_WORK)/check_files.log $(VIEWS_WORK)/check_func_*.log $(VIEWS_WORK)/check_shift_*.log $(VIEWS_WORK)/check_lef.log
	@grep -h -A23 "^views: model" $(VIEWS_WORK)/check_model_*.log $(VIEWS_WORK)/check_modelshift_*.log
