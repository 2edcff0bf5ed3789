# Kolinsky-CAL block build
THREADS ?= 8
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci-signoff ci-early check-floorplan model bench signoff clean

all: place

include flow/flow.mk
include flow/route.mk

# SIGNOFF
ci-signoff:
	signoff run signoff/kcal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

ci-early: build/flow/4_place.odb
	signoff run signoff/kcal.toml --early build/flow/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

check-floorplan: build/flow/4_place.odb
	python3 scripts/check_floorplan.py build/flow/4_place.odb

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/flow build/signoff
