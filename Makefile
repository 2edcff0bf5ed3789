# Kolinsky-CAL block build
THREADS ?= 6
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci-signoff ci-early check-floorplan model bench signoff signoff-run handoff handoff-flow clean

all: handoff

include flow/flow.mk
include flow/route.mk
SPEF_SS ?= $(FLOW_DIR)/final_ss.spef
SPEF_FF ?= $(FLOW_DIR)/final_ff.spef
include scripts/checks.mk
include scripts/scan.mk
include scripts/latency.mk
include eco/eco.mk
include scripts/tone.mk

# SIGNOFF
ci-signoff: eco-src
	signoff run signoff/kcal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

ci-early: build/flow/4_place.odb
	signoff run signoff/kcal.toml --early build/flow/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

check-floorplan: build/flow/4_place.odb
	python3 scripts/check_floorplan.py build/flow/4_place.odb

# HAND-OFF AND FULL SIGN-OFF
# The routed database, GDS, LEF abstract, netlists with and without supplies,
# SPEF and Liberty at each corner and a stand-alone SDC for each mode. The
# flow's rules build them for the frozen database in build/flow, and for
# release 1.1, the frozen database with the ECO of eco/, in build/eco.
handoff-flow: final gds lef views sdc $(SPEF_SS) $(SPEF_FF) $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v

handoff: eco-handoff

# A release run adds SIGNOFF_FLAGS=--record, which writes runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run: handoff
	signoff run signoff/kcal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

# The own checks of release 1.1, on the ECO's final database and netlist.
.PHONY: eco-checks eco-cases
eco-checks: eco-handoff eco-spares
	@$(ECO_FLOW) checks scan-sim latency-final

eco-cases: eco-handoff eco-spares-case
	@$(ECO_FLOW) UNROUTED_ODB=$(FLOW_DIR)/6_groute.odb checks-cases scan-sim-case handoff-cases latency-cases

signoff: signoff-run eco-checks

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/flow build/eco build/signoff
