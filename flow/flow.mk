# DESIGN
DESIGN ?= kcal
SOLVER_CELLS ?= 3
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_UNITS ?= lane_rx deskew slot_correct swap_ctrl sequencer capture qr_array row_gen fit_unit estimator \
  cfg_port regfile out_stage
STUBS ?= flow/stubs.v
SDC_FUNC ?= constraints/kcal_func.sdc
SDC_SHIFT ?= constraints/kcal_shift.sdc
THREADS ?= 4
ABC_DELAY_PS ?= 700

# Register name patterns of the timing classes in the placement report.
SOLVER_PATTERN ?= *.u_array.*
MULTIPLY_PATTERN ?= *.u_slot_correct.product_*
SWAP_PATTERN ?= u_swap_ctrl.*

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)

export SOLVER_PATTERN MULTIPLY_PATTERN SWAP_PATTERN
export DESIGN SOLVER_CELLS FLOW_DIR RTL_FILES SYNTH_UNITS STUBS SDC_FUNC SDC_SHIFT THREADS ABC_DELAY_PS PLATFORM_DIR

.PHONY: synth floorplan pdn place FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, not
# their time stamps: each stamp is rewritten only when its digest differs.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,flow/synth.tcl $(STUBS) $(RTL_FILES),$(DESIGN) $(SOLVER_CELLS) $(SYNTH_UNITS) $(ABC_DELAY_PS))

$(FLOW_DIR)/stamps/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,flow/setup.tcl flow/floorplan.tcl $<,$(DESIGN))

$(FLOW_DIR)/stamps/pdn: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,flow/setup.tcl flow/pdn.tcl $<,$(DESIGN))

$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(SDC_FUNC) $<,$(DESIGN) $(SOLVER_PATTERN) $(MULTIPLY_PATTERN) $(SWAP_PATTERN))

# LIBRARIES
# Yosys and ABC read plain Liberty, so the slow corner is unpacked here.
$(FLOW_DIR)/lib/stamp:
	@mkdir -p $(@D)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	touch $@

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth $(FLOW_DIR)/lib/stamp
	@mkdir -p $(FLOW_DIR)/logs
	yosys -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl -log $(FLOW_DIR)/logs/2_floorplan.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl -log $(FLOW_DIR)/logs/3_pdn.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/3_pdn.log; exit 1; }

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(OPENROAD) flow/place.tcl -log $(FLOW_DIR)/logs/4_place.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/4_place.log; exit 1; }

# FLOORPLAN CHECK ON A BAD INPUT
# The placed database is broken on purpose (macro turned away, pin on M7,
# band open, plain flop, open supply, unknown port, unchecked endpoint), and
# the check must report each of these.
.PHONY: check-floorplan-case
check-floorplan-case: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(FLOW_DIR)/case
	BAD_IN=$< BAD_OUT=$(FLOW_DIR)/case/4_place.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/case/mutate.log
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/case/4_place.odb --sdc-func tests/cases/floorplan_bad.sdc \
	  > $(FLOW_DIR)/case/check.log
	@for miss in "faces west" "on M7" "not obstructed" "has no scan mux" "not on its supply net" \
	  "s_lane4_data" "unconstrained output n_frame" "ends at fork_0"; do \
	  grep -q "FAIL: .*$$miss" $(FLOW_DIR)/case/check.log || { echo "bad input not caught: $$miss"; exit 1; }; \
	done
	@echo "floorplan check caught every fault of the bad input"
