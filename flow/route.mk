# CLOCK TREE, ROUTING AND HAND-OFF
# Included after flow/flow.mk, whose settings, stamp macro and placed
# database these stages build on.
.PHONY: cts groute route eco final gds views

cts: $(FLOW_DIR)/5_1_shift.odb
groute: $(FLOW_DIR)/6_groute.odb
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

$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/6_groute.odb FORCE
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

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.v $(FLOW_DIR)/kcal.lef: $(FLOW_DIR)/final.odb

# TIMING VIEWS
# One corner a session.
$(FLOW_DIR)/kcal_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl $(SDC_FUNC)
	VIEW_CORNER=$* $(call run_stage,flow/views.tcl,views_$*)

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
