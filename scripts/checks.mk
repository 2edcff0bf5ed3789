# OWN CHECKS
# Targets that signoff does not measure: the crossing table, the clock trees,
# SLVT share, utilization, the reserved M7 bands and the four-state reset run.
FLOW_DIR ?= build/flow
THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3
SDC_FUNC ?= constraints/kcal_func.sdc

CHECKS_DIR ?= $(FLOW_DIR)/../checks
CASES_DIR ?= $(CHECKS_DIR)/cases
ROUTED_ODB ?= $(FLOW_DIR)/final.odb
UNROUTED_ODB ?= $(FLOW_DIR)/6_groute.odb
SPEF_SS ?= $(FLOW_DIR)/6_final_ss.spef
SPEF_FF ?= $(FLOW_DIR)/6_final_ff.spef
# The specification's 52% of the core, cells, taps and macros, within a point.
UTIL_TARGET ?= 52
# The RTL folder as design.json names it, which the reset check's bad input
# copies.
XCHECK_RTL ?= rtl
LAYOUT_FLAGS ?=

# The flow's own OPENROAD carries its flags already, so only its first word,
# the program, is taken here.
CHECKS_OPENROAD = $(firstword $(OPENROAD)) -exit -no_init -threads $(THREADS)

# A trial on a globally routed database sets CHECK_PARASITICS=estimate, and
# the verdicts then say that the parasitics were estimated.
CHECK_PARASITICS ?= spef
ifeq ($(CHECK_PARASITICS),estimate)
PARASITICS_ss := estimate
PARASITICS_ff := estimate
ESTIMATE_FLAG := --allow-estimate
else
PARASITICS_ss := $(SPEF_SS)
PARASITICS_ff := $(SPEF_FF)
ESTIMATE_FLAG :=
endif

.PHONY: extract checks checks-cases check-crossings check-crossings-ss check-crossings-ff check-clock-tree \
  check-layout check-reset-xcheck

checks: check-crossings check-clock-tree check-layout check-reset-xcheck

# EXTRACTION
# One SPEF a corner, from the routed database.
extract: $(SPEF_SS) $(SPEF_FF)

$(SPEF_SS) $(SPEF_FF) &: $(ROUTED_ODB) scripts/extract.tcl
	@mkdir -p $(CHECKS_DIR)
	EXTRACT_ODB=$(ROUTED_ODB) EXTRACT_SPEF_SS=$(SPEF_SS) EXTRACT_SPEF_FF=$(SPEF_FF) \
	  $(CHECKS_OPENROAD) scripts/extract.tcl > $(CHECKS_DIR)/extract.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/extract.log; exit 1; }

# CROSSING TABLE
# One timing session a corner writes the report, and the parser judges it.
define timing_session
	@mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(ROUTED_ODB) CHECK_SDC=$(SDC_FUNC) CHECK_CORNER=$(2) CHECK_PARASITICS=$(PARASITICS_$(2)) \
	  CHECK_REPORT=$(CHECKS_DIR)/$(3)_$(2).rpt $(CHECKS_OPENROAD) scripts/$(1).tcl > $(CHECKS_DIR)/$(3)_$(2).log 2>&1 \
	  || { grep -v STA-1212 $(CHECKS_DIR)/$(3)_$(2).log | tail -5; exit 1; }
endef

check-crossings: check-crossings-ss check-crossings-ff

check-crossings-ss check-crossings-ff: check-crossings-%: $(ROUTED_ODB) $(filter-out estimate,$(PARASITICS_ss) $(PARASITICS_ff))
	$(call timing_session,crossing_table,$*,crossings)
	$(PYTHON) scripts/crossing_table.py $(CHECKS_DIR)/crossings_$*.rpt --rst $(CHECKS_DIR)/crossings_$*.rst \
	  $(ESTIMATE_FLAG)

# CLOCK TREES
check-clock-tree: $(ROUTED_ODB) $(filter-out estimate,$(PARASITICS_ss) $(PARASITICS_ff))
	$(call timing_session,clock_tree,ss,clock_tree)
	$(call timing_session,clock_tree,ff,clock_tree)
	$(PYTHON) scripts/clock_tree.py --ss $(CHECKS_DIR)/clock_tree_ss.rpt --ff $(CHECKS_DIR)/clock_tree_ff.rpt \
	  --rst $(CHECKS_DIR)/clock_tree.rst $(ESTIMATE_FLAG)

# LAYOUT
check-layout: $(ROUTED_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(firstword $(OPENROAD)) -python -no_init scripts/layout_checks.py $(ROUTED_ODB) $(LAYOUT_FLAGS) \
	  $(if $(UTIL_TARGET),--util-target $(UTIL_TARGET)) > $(CHECKS_DIR)/layout.txt 2>&1; \
	  status=$$?; grep -v "^OpenROAD\|^Features\|license" $(CHECKS_DIR)/layout.txt; exit $$status

# FOUR-STATE RESET RUN
check-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --out $(CHECKS_DIR)/reset_xcheck

# CHECKS ON BAD INPUTS
# Each check is run on an input broken on purpose and must fail on it, for
# the reason given. The generated reports are also given in a sound form,
# which must pass, so that a failure comes from the fault alone.
define must_fail
	! $(1) > $(CASES_DIR)/$(2).log 2>&1
	@grep -q "$(3)" $(CASES_DIR)/$(2).log || { cat $(CASES_DIR)/$(2).log; echo "$(2): not caught"; exit 1; }
	@echo "$(2): $$(grep -m1 "$(3)" $(CASES_DIR)/$(2).log)"
endef

checks-cases: $(ROUTED_ODB) $(UNROUTED_ODB)
	@mkdir -p $(CASES_DIR)
	$(PYTHON) tests/cases/crossing_table_cases.py $(CASES_DIR)
	$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_good.rpt > $(CASES_DIR)/crossing_table_good.log
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_pair.rpt,crossing_table_pair,clock pair lane0_clk -> lane1_clk is outside the crossing plan)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_spread.rpt,crossing_table_spread,lane2 Gray write pointer: bit-to-bit spread)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_noend.rpt,crossing_table_noend,REFUSED.*has no Endpoint)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_noclock.rpt,crossing_table_noclock,REFUSED.*has no capture clock)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_undefined.rpt,crossing_table_undefined,REFUSED.*clock clk_ddr is named in a path but not defined)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_norows.rpt,crossing_table_norows,REFUSED.*announces 6 rows and is followed by 5)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_total.rpt,crossing_table_total,REFUSED.*the total says)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_unparsed.rpt,crossing_table_unparsed,REFUSED.*not understood)
	$(call must_fail,$(PYTHON) scripts/crossing_table.py $(CASES_DIR)/crossing_table_empty.rpt,crossing_table_empty,Gray write pointer: no timed path)
	$(PYTHON) tests/cases/clock_tree_cases.py $(CASES_DIR)
	$(PYTHON) scripts/clock_tree.py --ss $(CASES_DIR)/clock_tree_good_ss.rpt --ff $(CASES_DIR)/clock_tree_ff.rpt \
	  > $(CASES_DIR)/clock_tree_good.log
	$(call must_fail,$(PYTHON) scripts/clock_tree.py --ss $(CASES_DIR)/clock_tree_skew_ss.rpt --ff $(CASES_DIR)/clock_tree_ff.rpt,clock_tree_skew,core_clk skew 90.0 ps is over 80 ps)
	$(call must_fail,$(PYTHON) scripts/clock_tree.py --ss $(CASES_DIR)/clock_tree_insertion_ss.rpt --ff $(CASES_DIR)/clock_tree_ff.rpt,clock_tree_insertion,lane1_clk mean insertion 388.0 ps)
	$(call must_fail,$(PYTHON) scripts/clock_tree.py --ss $(CASES_DIR)/clock_tree_macro_ss.rpt --ff $(CASES_DIR)/clock_tree_ff.rpt,clock_tree_macro,u_table/rclk is clocked 30.0 ps after)
	$(call must_fail,$(PYTHON) scripts/clock_tree.py --ss $(CASES_DIR)/clock_tree_count_ss.rpt --ff $(CASES_DIR)/clock_tree_ff.rpt,clock_tree_count,REFUSED.*declares 6 registers and lists 5)
	$(call must_fail,$(PYTHON) scripts/clock_tree.py --ss $(CASES_DIR)/clock_tree_cut_ss.rpt --ff $(CASES_DIR)/clock_tree_ff.rpt,clock_tree_cut,REFUSED.*cut short)
	$(firstword $(OPENROAD)) -python -no_init tests/cases/layout_checks_bad.py $(ROUTED_ODB) $(CASES_DIR)/layout_bad.odb \
	  > $(CASES_DIR)/layout_bad_edit.log 2>&1 || { tail -5 $(CASES_DIR)/layout_bad_edit.log; exit 1; }
	$(call must_fail,$(firstword $(OPENROAD)) -python -no_init scripts/layout_checks.py $(CASES_DIR)/layout_bad.odb $(LAYOUT_FLAGS),layout_slvt,FAIL: SLVT share)
	@grep -q "FAIL: M7 shape of VDD" $(CASES_DIR)/layout_slvt.log || { echo "power strap in an M7 band not caught"; exit 1; }
	@grep -q "FAIL: M7 shape of layout_checks_band_net" $(CASES_DIR)/layout_slvt.log || { echo "signal in an M7 band not caught"; exit 1; }
	@grep -q "FAIL: signal layout_checks_m8_net has a shape on M8" $(CASES_DIR)/layout_slvt.log || { echo "signal on M8 not caught"; exit 1; }
	$(call must_fail,$(firstword $(OPENROAD)) -python -no_init scripts/layout_checks.py $(ROUTED_ODB) $(LAYOUT_FLAGS) --util-target 60,layout_utilization,FAIL: utilization)
	BAD_IN=$(ROUTED_ODB) BAD_OUT=$(CASES_DIR)/kcal_bloated.lef $(CHECKS_OPENROAD) tests/cases/lef_bloated.tcl \
	  > $(CASES_DIR)/lef_bloated_write.log 2>&1 || { tail -5 $(CASES_DIR)/lef_bloated_write.log; exit 1; }
	$(call must_fail,$(firstword $(OPENROAD)) -python -no_init scripts/layout_checks.py $(ROUTED_ODB) --lef $(CASES_DIR)/kcal_bloated.lef,lef_bloated,FAIL: M7 OBS rectangle .* lies in the bands)
	rm -rf $(CASES_DIR)/reset_xcheck
	mkdir -p $(CASES_DIR)/reset_xcheck/$(XCHECK_RTL)
	cp -r $(XCHECK_RTL)/. $(CASES_DIR)/reset_xcheck/$(XCHECK_RTL)/
	sed -i -f tests/cases/reset_xcheck_bad.sed $(CASES_DIR)/reset_xcheck/$(XCHECK_RTL)/cfg_port.sv
	! cmp -s $(XCHECK_RTL)/cfg_port.sv $(CASES_DIR)/reset_xcheck/$(XCHECK_RTL)/cfg_port.sv
	$(call must_fail,$(PYTHON) scripts/reset_xcheck.py --rtl-root $(CASES_DIR)/reset_xcheck --out $(CASES_DIR)/reset_xcheck/run,reset_xcheck,XCHECK unknown w_err)
	$(call must_fail,env EXTRACT_ODB=$(UNROUTED_ODB) EXTRACT_SPEF_SS=$(CASES_DIR)/unrouted_ss.spef EXTRACT_SPEF_FF=$(CASES_DIR)/unrouted_ff.spef $(CHECKS_OPENROAD) scripts/extract.tcl,extract_unrouted,has no detailed routing)
	@echo "every check failed on its bad input"
