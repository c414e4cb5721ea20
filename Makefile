# Windflower-ANC block build

SHELL := /bin/bash
DESIGN := windflower_anc
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 12
export THREADS

.PHONY: all ci bench early check-floorplan signoff clean

all: place

include flow/Makefile.inc
include scripts/Makefile.inc
include scripts/handoff.mk
include scripts/crossing_checks.mk

# CI: RTL checks, the bench with its mutants, coverage and planted faults, the crossing checks of the RTL, the
# flow through global placement and the early constraint check
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage,faults
	$(MAKE) check-reset-domains check-status-crossing
	$(MAKE) ci-place
	signoff run $(CONFIG) --early build/$(DESIGN)/3_place_gp.odb
	python3 scripts/check_floorplan.py build/$(DESIGN)/3_place_gp.odb

bench:
	signoff run $(CONFIG) --only lock,design,bench

# Sign-off from a clean checkout: the flow to GDS with the hand-off views, the whole sign-off run recorded in
# runs/signoff.csv and the project's own checks on the final layout. A failing sign-off still runs the checks.
signoff: gds views
	status=0; \
	signoff run $(CONFIG) --record || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/$(DESIGN) build/signoff
