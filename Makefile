# Lehigh-TTD build
#
# make model        model-check the move protocol (outside CI)
# make bench        testbench on the RTL, through the sign-off command
# make sim-verilator, sim-four-state   testbench runs in either simulator
# make synth        scan-ready netlist
# make place        floorplan, scan, power grid and placement
# make layout       clock tree, routing, ECO and finishing to build/flow/final.gds
# make own-checks   the project's own checks on the latest layout
# make ci           what CI runs
# make signoff      every stage to GDS, the hand-off views, then the whole sign-off run and the own checks,
#                   for release 1.0 and then for the ECO of release 1.1
# make handoff      the hand-off views and their checks, after make signoff
# make eco-sources  the patched copy of the RTL and testbench for release 1.1
# make eco-synth    the patched RTL's netlist, for equivalence only
# make eco-layout   the ECO on release 1.0's routed database to build/eco/flow/final.gds
# make eco-own-checks, eco-handoff-views, eco-handoff-checks   as for release 1.0, on the ECO

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

TOP       := lehigh_ttd
BUILD     := build
THREADS   ?= 8
PLATFORM  := $(FLOW_HOME)/platforms/asap7
CONFIG    := signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all model bench synth place ci ci-function ci-early signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
-include model/model.mk
include eco/eco.mk
include scripts/checks.mk
include tb/bench.mk
include tools/sim.mk

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

# CI AFTER PLACEMENT
ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

CI_STEPS := ci-function eco-ci-function place equivalence ci-early check_floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step: pass ($$((SECONDS - start)) s)"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step: FAIL ($$((SECONDS - start)) s)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# The whole run compares the committed hand-off views with views built from
# sign-off's own extraction, so a run of the extraction alone and the views
# come first. The views' own checks read the whole run's timing.
EXTRACTION_OUT := $(BUILD)/signoff/extraction

# Release 1.1 follows in the same order, on the ECO database.
signoff: layout eco-synth eco-layout
	signoff run $(CONFIG) -j $(THREADS) --only parasitics --out $(EXTRACTION_OUT)
	$(MAKE) --no-print-directory handoff-views SIGNOFF_OUT=$(EXTRACTION_OUT)
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --only parasitics --out $(ECO_EXTRACTION_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-handoff-views || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks-faults || status=1; \
	$(MAKE) --no-print-directory eco-handoff-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
