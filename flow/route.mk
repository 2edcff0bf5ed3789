# CLOCK TREE, ROUTING AND HAND-OFF
# Included after flow/flow.mk, whose settings, stamp macro and placed
# database these stages build on.
.PHONY: cts groute route eco final gds views

cts: $(FLOW_DIR)/5_1_shift.odb
groute: $(FLOW_DIR)/6_1_groute_shift.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(FLOW_DIR)/kcal_slow.lib $(FLOW_DIR)/kcal_fast.lib

$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,flow/corners.tcl flow/reports.tcl flow/cts.tcl $(SDC_FUNC) $<,$(DESIGN))

$(FLOW_DIR)/stamps/cts_shift: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,flow/corners.tcl flow/reports.tcl flow/cts_shift.tcl $(SDC_SHIFT) $<,$(DESIGN))

$(FLOW_DIR)/stamps/groute: $(FLOW_DIR)/5_1_shift.odb FORCE
	$(call stamp,flow/corners.tcl flow/reports.tcl flow/groute.tcl $(SDC_FUNC) $<,$(DESIGN))

$(FLOW_DIR)/stamps/groute_shift: $(FLOW_DIR)/6_groute.odb FORCE
	$(call stamp,flow/corners.tcl flow/reports.tcl flow/groute_shift.tcl $(SDC_SHIFT) $<,$(DESIGN))

$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/6_1_groute_shift.odb FORCE
	$(call stamp,flow/setup.tcl flow/droute.tcl $<,$(DESIGN))

$(FLOW_DIR)/stamps/eco_shift: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.spef FORCE
	$(call stamp,flow/corners.tcl flow/eco.tcl $(SDC_SHIFT) $(filter-out FORCE,$^),$(DESIGN))

$(FLOW_DIR)/stamps/eco: $(FLOW_DIR)/8_1_eco.odb $(FLOW_DIR)/8_1_eco.spef FORCE
	$(call stamp,flow/corners.tcl flow/eco.tcl $(SDC_FUNC) $(filter-out FORCE,$^),$(DESIGN))

$(FLOW_DIR)/stamps/final: $(FLOW_DIR)/8_eco.odb FORCE
	$(call stamp,flow/corners.tcl flow/reports.tcl flow/final.tcl $(SDC_FUNC) $<,$(DESIGN))

define run_stage
	$(OPENROAD) $(1) -log $(FLOW_DIR)/logs/$(2).log > /dev/null || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts
	$(call run_stage,flow/cts.tcl,5_cts)

$(FLOW_DIR)/5_1_shift.odb: $(FLOW_DIR)/stamps/cts_shift
	$(call run_stage,flow/cts_shift.tcl,5_1_shift)

$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/stamps/groute
	$(call run_stage,flow/groute.tcl,6_groute)

$(FLOW_DIR)/6_1_groute_shift.odb: $(FLOW_DIR)/stamps/groute_shift
	$(call run_stage,flow/groute_shift.tcl,6_1_groute_shift)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/stamps/route
	$(call run_stage,flow/droute.tcl,7_route)

# ECO
# Hold is repaired on the routed database, shift first and then func, each
# round on the parasitics extracted from its input in a session of its own.
$(FLOW_DIR)/7_route.spef $(FLOW_DIR)/8_1_eco.spef: $(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/eco_extract.tcl
	ECO_IN=$* $(call run_stage,flow/eco_extract.tcl,$*_extract)

$(FLOW_DIR)/8_1_eco.odb: $(FLOW_DIR)/stamps/eco_shift
	ECO_MODE=shift ECO_IN=7_route ECO_OUT=8_1_eco $(call run_stage,flow/eco.tcl,8_1_eco)

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/stamps/eco
	ECO_MODE=func ECO_IN=8_1_eco ECO_OUT=8_eco $(call run_stage,flow/eco.tcl,8_eco)

# The final stage also writes the DEF, netlists, SPEF and LEF beside it.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/stamps/final
	$(call run_stage,flow/final.tcl,final)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# TIMING VIEWS
# One corner a session, each on its own corner's SPEF. The kit's extraction
# rules hold a single model, so every corner has the same RC and the typical
# view reads the slow corner's file. A view is kept only once every port
# has its arcs.
SPEF_SS ?= $(FLOW_DIR)/final_ss.spef
SPEF_FF ?= $(FLOW_DIR)/final_ff.spef
VIEW_LIBS := $(FLOW_DIR)/kcal_slow.lib $(FLOW_DIR)/kcal_fast.lib $(FLOW_DIR)/kcal_typ.lib

views: $(VIEW_LIBS)

$(FLOW_DIR)/kcal_slow.lib $(FLOW_DIR)/kcal_typ.lib: $(SPEF_SS)
$(FLOW_DIR)/kcal_fast.lib: $(SPEF_FF)

$(VIEW_LIBS): $(FLOW_DIR)/kcal_%.lib: $(FLOW_DIR)/final.odb flow/views.tcl flow/view_check.py $(SDC_FUNC)
	@mkdir -p $(FLOW_DIR)/logs
	VIEW_CORNER=$* VIEW_SPEF=$(filter %.spef,$^) VIEW_LIB=$@.new $(call run_stage,flow/views.tcl,views_$*)
	$(PYTHON) flow/view_check.py $@.new > $(FLOW_DIR)/logs/views_$*_check.log || { cat $(FLOW_DIR)/logs/views_$*_check.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/views_$*_check.log
	mv $@.new $@

# GDS
# KLayout merges the kit's cell layouts into the routed DEF. The SRAM
# abstracts have no layout in the kit, so their cells stay empty.
KLAYOUT_TECH := $(FLOW_DIR)/klayout.lyt
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
PYTHON_EXE ?= python3

$(KLAYOUT_TECH): $(FLOW_DIR)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(LEF_FILES) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# HAND-OFF
# The LEF abstract leaves the top its three M7 bands, and is kept only once
# the layout check passes it against the bands of the database.
.PHONY: lef sdc handoff-cases

lef: $(FLOW_DIR)/kcal.lef
sdc: $(FLOW_DIR)/handoff/kcal_func.sdc $(FLOW_DIR)/handoff/kcal_shift.sdc

$(FLOW_DIR)/final_pg.v: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/kcal.lef: $(FLOW_DIR)/final.odb flow/abstract.py scripts/layout_checks.py
	@mkdir -p $(FLOW_DIR)/logs
	$(firstword $(OPENROAD)) -python -no_init flow/abstract.py $< $@.new > $(FLOW_DIR)/logs/abstract.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/abstract.log; exit 1; }
	$(firstword $(OPENROAD)) -python -no_init scripts/layout_checks.py $< --lef $@.new \
	  > $(FLOW_DIR)/logs/abstract_check.log 2>&1 || { grep "FAIL" $(FLOW_DIR)/logs/abstract_check.log; exit 1; }
	@grep "^M7 OBS\|^lef:" $(FLOW_DIR)/logs/abstract_check.log
	mv $@.new $@

# Each mode's SDC is written with every budget resolved, and read back in a
# fresh OpenSTA session on the final netlist, where any unmatched object
# fails it.
$(FLOW_DIR)/handoff/kcal_func.sdc: $(SDC_FUNC)
$(FLOW_DIR)/handoff/kcal_shift.sdc: $(SDC_SHIFT)

$(FLOW_DIR)/handoff/kcal_%.sdc: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(SPEF_SS) $(SPEF_FF) flow/corners.tcl \
  flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	HANDOFF_MODE=$* HANDOFF_SDC=$@.new HANDOFF_SPEF_SS=$(SPEF_SS) HANDOFF_SPEF_FF=$(SPEF_FF) \
	  $(call run_stage,flow/handoff_sdc.tcl,handoff_sdc_$*)
	CHECK_SDC=$@.new CHECK_NETLIST=$(FLOW_DIR)/final.v sta -no_init -exit flow/handoff_sdc_check.tcl \
	  > $(FLOW_DIR)/logs/handoff_sdc_$*_check.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/handoff_sdc_$*_check.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/handoff_sdc_$*_check.log
	mv $@.new $@

# HAND-OFF CHECKS ON BAD INPUTS
# The LEF check on an abstract with M3 open, VDD gone, a signal pin on M8
# and an M7 obstruction in a band; the arc check on a view that lost one
# setup arc; the SDC read-back on a budget for a port that does not exist.
handoff-cases: $(FLOW_DIR)/kcal.lef $(FLOW_DIR)/kcal_slow.lib $(FLOW_DIR)/handoff/kcal_func.sdc $(FLOW_DIR)/final.v
	@mkdir -p $(CASES_DIR)
	$(PYTHON) tests/cases/lef_bad.py $(FLOW_DIR)/kcal.lef $(CASES_DIR)/kcal_bad.lef
	$(call must_fail,$(firstword $(OPENROAD)) -python -no_init scripts/layout_checks.py $(FLOW_DIR)/final.odb --lef $(CASES_DIR)/kcal_bad.lef,lef_bad,FAIL: M7 OBS rectangle .* lies in the bands)
	@for miss in "no OBS on M3" "supply pin VDD is missing" "signal pin n_valid has a shape on M8"; do \
	  grep -q "FAIL: $$miss" $(CASES_DIR)/lef_bad.log || { echo "bad LEF not caught: $$miss"; exit 1; }; \
	done
	sed -f tests/cases/view_bad.sed $(FLOW_DIR)/kcal_slow.lib > $(CASES_DIR)/kcal_bad.lib
	$(call must_fail,$(PYTHON) flow/view_check.py $(CASES_DIR)/kcal_bad.lib,view_bad,FAIL: w_addr: 1 arcs missing. w_addr.3. setup_rising)
	sed -f tests/cases/handoff_sdc_bad.sed $(FLOW_DIR)/handoff/kcal_func.sdc > $(CASES_DIR)/kcal_func_bad.sdc
	$(call must_fail,env CHECK_SDC=$(CASES_DIR)/kcal_func_bad.sdc CHECK_NETLIST=$(FLOW_DIR)/final.v sta -no_init -exit flow/handoff_sdc_check.tcl,handoff_sdc_bad,port 's_lane2_data.50.' not found)
	@echo "every hand-off check failed on its bad input"
