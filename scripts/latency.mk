# LATENCY OVER LANE PHASES
# The bench's latency run, ten power-ups a seed, on the RTL and on both
# netlists. A netlist takes 4 to 5 min to build and about 65 s a seed, so its
# 100 draws take about 15 min. The RTL's 1000 draws take under 2 min.
FLOW_DIR ?= build/flow
LATENCY_DIR ?= $(FLOW_DIR)/../latency
LATENCY_SYNTH ?= $(FLOW_DIR)/1_synth.v
LATENCY_FINAL ?= $(FLOW_DIR)/final.v
LATENCY_BENCH ?= tb/kcal_tb.sv
LATENCY_THREADS ?= 2
LATENCY_RTL_DRAWS ?= 1000
LATENCY_NETLIST_DRAWS ?= 100
LATENCY = python3 scripts/latency.py --bench $(LATENCY_BENCH) --threads $(LATENCY_THREADS)

.PHONY: latency latency-rtl latency-synth latency-final latency-cases

latency: latency-rtl latency-synth latency-final

latency-rtl:
	$(LATENCY) --rtl --draws $(LATENCY_RTL_DRAWS) --out $(LATENCY_DIR)/rtl

latency-synth: $(LATENCY_SYNTH)
	$(LATENCY) --netlist $(LATENCY_SYNTH) --draws $(LATENCY_NETLIST_DRAWS) --out $(LATENCY_DIR)/synth

latency-final: $(LATENCY_FINAL)
	$(LATENCY) --netlist $(LATENCY_FINAL) --draws $(LATENCY_NETLIST_DRAWS) --out $(LATENCY_DIR)/final

# BAD BENCH OUTPUTS
# Each output is judged alone and must fail for the reason given. The sound
# output must pass, so that each failure comes from its fault alone.
LATENCY_CASES ?= $(LATENCY_DIR)/cases

define latency_must_fail
	! python3 scripts/latency.py --logs $(LATENCY_CASES)/$(1).txt --out $(LATENCY_CASES) > $(LATENCY_CASES)/$(1).log 2>&1
	@grep -q "$(2)" $(LATENCY_CASES)/$(1).log || { cat $(LATENCY_CASES)/$(1).log; echo "$(1): not caught"; exit 1; }
	@echo "$(1): $$(grep -m1 "$(2)" $(LATENCY_CASES)/$(1).log)"
endef

latency-cases:
	python3 tests/cases/latency_cases.py $(LATENCY_CASES)
	python3 scripts/latency.py --logs $(LATENCY_CASES)/latency_good.txt --out $(LATENCY_CASES) > $(LATENCY_CASES)/latency_good.log
	$(call latency_must_fail,latency_over,LATENCY FAIL: seed 1 power-up 2: lane 3 latency 26 from its own pins is over 25)
	$(call latency_must_fail,latency_lanes,LATENCY FAIL: seed 1 power-up 3: latency from the arrival differs between lanes)
	$(call latency_must_fail,latency_spread,LATENCY FAIL: latency from the arrival ranges over 17..19)
	$(call latency_must_fail,latency_nolanes,LATENCY FAIL: seed 1 power-up 0: lanes \[\] printed)
	$(call latency_must_fail,latency_failed,LATENCY FAIL: .*BENCH FAIL latency: n_valid unknown)
	$(call latency_must_fail,latency_empty,LATENCY FAIL: .*no power-up line)
	$(call latency_must_fail,latency_missing,LATENCY FAIL: .*latency_missing.txt does not exist)
	@echo "the latency check failed on every bad bench output"
