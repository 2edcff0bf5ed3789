# Kolinsky-CAL block build
THREADS ?= 6
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci-signoff ci-early check-floorplan model bench signoff signoff-run handoff own-checks own-cases clean

all: handoff

include flow/flow.mk
include flow/route.mk
SPEF_SS ?= $(FLOW_DIR)/final_ss.spef
SPEF_FF ?= $(FLOW_DIR)/final_ff.spef
include scripts/checks.mk
include scripts/scan.mk
include scripts/latency.mk
include scripts/tone.mk

# SIGNOFF
ci-signoff:
	signoff run signoff/kcal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

ci-early: build/flow/4_place.odb
	signoff run signoff/kcal.toml --early build/flow/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

check-floorplan: build/flow/4_place.odb
	python3 scripts/check_floorplan.py build/flow/4_place.odb

# HAND-OFF AND FULL SIGN-OFF
# The routed database, GDS, LEF abstract, netlists with and without supplies,
# SPEF and Liberty at each corner and a stand-alone SDC for each mode.
handoff: final gds lef views sdc $(SPEF_SS) $(SPEF_FF) $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v

# A release run adds SIGNOFF_FLAGS=--record, which writes runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run: handoff
	signoff run signoff/kcal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

# The own checks on the final database and netlist, and each of them on its
# bad input.
own-checks: handoff
	@$(MAKE) --no-print-directory checks scan-sim latency-final

own-cases: handoff
	@$(MAKE) --no-print-directory checks-cases scan-sim-case handoff-cases latency-cases

signoff: signoff-run own-checks

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/flow build/checks build/latency build/signoff
