# Windflower-ANC block build

SHELL := /bin/bash
DESIGN := windflower_anc
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
export THREADS

.PHONY: all ci bench early check-floorplan signoff clean

all: place

include flow/Makefile.inc
include scripts/Makefile.inc
include scripts/handoff.mk
include eco/release13.mk

# CI: RTL checks, the bench with its mutants, coverage and planted faults, the same on the patched RTL of release
# 1.3, the flow through global placement and the early constraint check
# The two sign-off runs go side by side, the patched copy's with its log kept apart.
ci:
	@mkdir -p build/ci
	status=0; \
	$(MAKE) --no-print-directory release13-ci > build/ci/release13.log 2>&1 & patched=$$!; \
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage,faults || status=1; \
	wait $$patched || status=1; \
	cat build/ci/release13.log; \
	exit $$status
	$(MAKE) ci-place
	signoff run $(CONFIG) --early build/$(DESIGN)/3_place_gp.odb
	python3 scripts/check_floorplan.py build/$(DESIGN)/3_place_gp.odb

bench:
	signoff run $(CONFIG) --only lock,design,bench

# Sign-off from a clean checkout: the flow to GDS with the hand-off views, the whole sign-off run recorded in
# runs/signoff.csv and the project's own checks on the final layout, then the same for release 1.3's metal-only
# change on it. The change's flow runs beside the first sign-off run. A failing sign-off still runs the checks.
signoff: gds views
	@mkdir -p $(R13)
	status=0; \
	$(MAKE) --no-print-directory release13-layout release13-views > $(R13)/flow.log 2>&1 & flow=$$!; \
	signoff run $(CONFIG) --record || status=1; \
	$(MAKE) -k checks || status=1; \
	wait $$flow || { tail -40 $(R13)/flow.log; echo "release13: the change's flow failed, log $(R13)/flow.log"; status=1; }; \
	cat $(R13)/flow.log; \
	signoff run $(R13_CONFIG) --record || status=1; \
	$(MAKE) -k release13-checks || status=1; \
	exit $$status

clean:
	rm -rf build/$(DESIGN) build/signoff
