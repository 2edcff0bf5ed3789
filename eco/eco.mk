# RELEASE 1.1 SOURCES
# The frozen RTL and bench of release 1.0 stay in rtl/ and tb/, so that make
# still rebuilds the 1.0 database. Release 1.1 is that copy with the patches
# of eco/ applied in name order.
ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The ECO's own rules stand only in the top make. The frozen rules that it
# calls run in a make of their own, with FLOW_DIR set to the ECO's folder.
ifneq ($(FLOW_DIR),$(ECO_DIR))
.PHONY: eco-src

eco-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# RESYNTHESIS
# The changed RTL goes through the frozen synthesis script, into its own
# folder, by the same rules as the frozen netlist.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  CHECKS_DIR=$(ECO_DIR)/checks LATENCY_DIR=$(ECO_DIR)/latency LATENCY_BENCH=$(ECO_SRC)/tb/kcal_tb.sv
ECO_START ?= $(FLOW_DIR)/final.odb

.PHONY: eco-synth eco-patch eco-handoff

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_SRC)/stamp FORCE
	@$(ECO_MAKE) synth

# FUNCTIONAL PATCH
# The changed registers' cones are copied from the new netlist into the
# routed database, with the spare cells, and routed again. The result stands
# where the frozen flow keeps its routed database, so that the frozen hold
# rounds, final stage and hand-off views run on it unchanged.
eco-patch: $(ECO_DIR)/7_route.odb

ECO_LIBERTY = $(FLOW_DIR)/lib/asap7sc7p5t_*_SS_*.lib
ECO_MACRO_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

$(ECO_DIR)/stamps/patch: $(ECO_DIR)/1_synth.v $(ECO_START) $(FLOW_DIR)/final.v FORCE
	$(call stamp,flow/eco_diff.py flow/eco_patch.tcl flow/eco_overlap.py flow/eco_route.tcl flow/spare_plan.py flow/corners.tcl $(SDC_FUNC) \
	  $(FLOW_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_START) $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt,$(DESIGN))

$(ECO_DIR)/7_route.odb: $(ECO_DIR)/stamps/patch
	@mkdir -p $(ECO_DIR)/logs
	python3 flow/eco_diff.py --old $(FLOW_DIR)/1_synth.v --new $(ECO_DIR)/1_synth.v --placed $(FLOW_DIR)/final.v \
	  --liberty $(wildcard $(ECO_LIBERTY)) --macro-liberty $(ECO_MACRO_LIBERTY) --out $(ECO_DIR)/patch \
	  > $(ECO_DIR)/logs/eco_diff.log || { tail -5 $(ECO_DIR)/logs/eco_diff.log; exit 1; }
	@cat $(ECO_DIR)/logs/eco_diff.log
	ECO_START=$(ECO_START) ECO_CHAINS=$(FLOW_DIR)/scan_chains.txt FLOW_DIR=$(ECO_DIR) \
	  $(OPENROAD) flow/eco_patch.tcl -log $(ECO_DIR)/logs/7_patch.log > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/7_patch.log; exit 1; }
	rm -f $(ECO_DIR)/7_route.spef

# HOLD ROUNDS, FINAL STAGE AND HAND-OFF
# The frozen rules run in the ECO's folder. The patched database is taken as
# it stands, so that make does not try to build it from the new netlist.
ECO_FLOW = $(ECO_MAKE) -o $(ECO_DIR)/7_route.odb

eco-handoff: $(ECO_DIR)/7_route.odb
	@$(ECO_FLOW) handoff-flow

# SPARE INVENTORY
# Written from the final database; runs/ keeps the release's copy.
.PHONY: eco-spares
eco-spares: eco-handoff
	@mkdir -p $(ECO_DIR)/checks
	$(firstword $(OPENROAD)) -python -no_init scripts/spare_inventory.py $(ECO_DIR)/final.odb \
	  --out $(ECO_DIR)/checks/spares.tsv > $(ECO_DIR)/checks/spares.log 2>&1; \
	  status=$$?; grep -v "^OpenROAD\|^Features\|license" $(ECO_DIR)/checks/spares.log; exit $$status

# FROZEN TABLE
# Written from the ECO's removed gates into the committed configuration part,
# after a change of the ECO: the frozen check fails until it is renewed.
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/7_route.odb
	python3 flow/eco_frozen.py $(ECO_DIR)/reports/patch/removed.txt signoff/kcal_eco.toml

# The inventory on a copy with one spare gate gone and one left touchable.
.PHONY: eco-spares-case
eco-spares-case: eco-handoff
	@mkdir -p $(ECO_DIR)/checks/cases
	$(firstword $(OPENROAD)) -python -no_init tests/cases/spares_bad.py $(ECO_DIR)/final.odb \
	  $(ECO_DIR)/checks/cases/spares_bad.odb > $(ECO_DIR)/checks/cases/spares_bad_edit.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/checks/cases/spares_bad_edit.log; exit 1; }
	! $(firstword $(OPENROAD)) -python -no_init scripts/spare_inventory.py $(ECO_DIR)/checks/cases/spares_bad.odb \
	  --out $(ECO_DIR)/checks/cases/spares_bad.tsv > $(ECO_DIR)/checks/cases/spares_bad.log 2>&1
	@for miss in "spare group u_regfile_0 holds" "spare_u_regfile_0_3 is not dont_touch"; do \
	  grep -q "FAIL: $$miss" $(ECO_DIR)/checks/cases/spares_bad.log || { echo "bad spares not caught: $$miss"; exit 1; }; \
	done
	@echo "the spare inventory failed on its bad input"
endif
