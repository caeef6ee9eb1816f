# Lehigh-TTD build
#
# make model        model-check the move protocol (outside CI)
# make bench        testbench on the RTL, through the sign-off command
# make sim-verilator, sim-four-state   testbench runs in either simulator
# make sim-rates, sim-rate-faults      the workload at set key rates, and two broken throttles that must fail
# make sim-enable-fault                a lookup whose SRAM chip enables hold through idle cycles, which must fail
# make sim-assertion-faults            one broken copy of the RTL for each assertion of release 1.4, each of which must fail
# make sim-periods                     every testbench run at clk periods of 0.8, 0.833, 1.0 and 1.25 ns
# make speed-grade, speed-grade-faults the 1.2 GHz grade's files against what scripts/speed_grade.py writes
# make path-families                  the worst paths of each family after the tree and global route
# make tier-path-trace TRACE_BUILD=DIR R to D and D to the ports stage by stage on a routed build
# make synth        scan-ready netlist, at the 1.2 GHz grade's flow constraints
# make place        floorplan, scan, power grid and placement, at the same constraints
# make layout       clock tree, routing, ECO and finishing to build/flow/final.gds
# make own-checks   the project's own checks on the latest layout, those that read slack or power at each grade
#                   (a metal-only change's layout with its table of spares taken: see scripts/checks.mk)
# make spare-tables  the spare cells and their sizing for the type disable, from build/flow (SPARE_DOCS=doc writes the committed tables)
# make spare-cells-fault, spare-sizing-fault   the tables on a spare flop out of the chains and on a spare list
#                   without D's clusters and the pclk flops, each of which must fail
# make spare-taken-fault   the floorplan check on a layout wired as a table of spares taken records, with a taken
#                   spare off its net and an untaken spare wired, each of which must fail its own rule
# make ci           what CI runs
# make signoff      every stage to GDS, releases 1.6 and 1.7 wired on it, then release 1.7's sign-off
#                   (make eco3-signoff)
# make eco-sources, eco-synth, eco-wire, eco-layout   release 1.6: the patched copy, its netlist for the
#                   equivalence proof, and the change wired on release 1.5's routed database
# make eco-signoff-checks   on the release 1.6 layout: extraction, views, sign-off at both grades, own
#                   checks, routing changes, views' checks and the full-rate run
# make eco3-sources, eco3-synth, eco3-wire, eco3-layout, eco3-signoff-checks   the same for release 1.7,
#                   wired on release 1.6's routed database
# make signoff-checks   on the layout in build/flow: sign-off's extraction, the hand-off views, the whole
#                   sign-off run at 1.0 GHz and at 1.2 GHz, the own checks, the views' checks and the
#                   full-rate power and IR run, with the bad input of each check
# make handoff      the hand-off views and their checks, after make signoff
# make power-full-rate   sign-off's power and IR checks at 1.2 GHz with a key in all but one cycle in 2,500,
#                        and each SRAM against its specified power (part of make signoff)
# make model-changes     the functional timing models against release 1.4's, after make signoff

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

TOP       := lehigh_ttd
BUILD     := build
THREADS   ?= 8
PLATFORM  := $(FLOW_HOME)/platforms/asap7
CONFIG    := signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all model bench synth place ci ci-function ci-function-1g2 sim-faults-1g2 ci-early signoff power-full-rate power-summary model-changes clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
-include model/model.mk
include scripts/checks.mk
include tb/bench.mk
include tools/sim.mk
include eco/eco.mk
include eco/release_1.7.mk

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

# IDLE CHIP ENABLES
# The lookup asserts that the SRAM chip enables are 0 after every cycle with
# nothing issued, since each SRAM is clocked only while its enable is high. A
# copy of the lookup from tests/cases/hold_chip_enables.py holds the enables
# through idle cycles, and the workload at the line rate must fail on that
# assertion.
ENABLE_FAULT_DIR := $(TB_BUILD)/hold_chip_enables

$(ENABLE_FAULT_DIR)/tb_lehigh_ttd: TB_RTL := $(subst rtl/ttd_lookup.sv,$(ENABLE_FAULT_DIR)/ttd_lookup.sv,$(RTL_FILES))
$(ENABLE_FAULT_DIR)/tb_lehigh_ttd: $(RTL_FILES) $(TB_FILES) tb/tb_lehigh_ttd_tests.svh tb/ttd_macro_writes.svh tests/cases/hold_chip_enables.py
	mkdir -p $(@D)
	python3 tests/cases/hold_chip_enables.py < rtl/ttd_lookup.sv > $(@D)/ttd_lookup.sv
	$(call verilate_bench,$(@D),$(TB_FILES))

.PHONY: sim-enable-fault
sim-enable-fault: $(ENABLE_FAULT_DIR)/tb_lehigh_ttd
	@log=$(ENABLE_FAULT_DIR)/workload_595.log; \
	$< +test=workload +key_mpps=595 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q 'Assertion failed in .*a_idle_chip_enables' $$log; then \
	    echo "idle chip enables: PASS the held enables failed the assertion: $$(grep -m1 -o 'Assertion failed in [^:]*' $$log)"; \
	else \
	    echo "idle chip enables: FAIL the held enables were not caught by the assertion, see $$log"; exit 1; \
	fi

# ASSERTION FAULTS
# Each fault of tests/cases/break_assertions.py breaks one RTL file in one
# place, and its testbench run must fail on the assertion that it names.
ASSERT_FAULTS    := $(shell python3 tests/cases/break_assertions.py --list | cut -d' ' -f1)
ASSERT_FAULT_DIR := $(TB_BUILD)/assertion_faults

fault_field = $(word $(2),$(shell python3 tests/cases/break_assertions.py --list | grep '^$(1) '))

$(ASSERT_FAULT_DIR)/%/tb_lehigh_ttd: $(RTL_FILES) $(TB_FILES) tb/tb_lehigh_ttd_tests.svh tb/ttd_macro_writes.svh tests/cases/break_assertions.py
	mkdir -p $(@D)
	python3 tests/cases/break_assertions.py $* < $(call fault_field,$*,2) > $(@D)/$(notdir $(call fault_field,$*,2))
	$(call verilate_bench,$(@D),$(TB_FILES))

$(ASSERT_FAULT_DIR)/%/tb_lehigh_ttd: TB_RTL = $(subst $(call fault_field,$*,2),$(ASSERT_FAULT_DIR)/$*/$(notdir $(call fault_field,$*,2)),$(RTL_FILES))

.PHONY: sim-assertion-faults
sim-assertion-faults: $(foreach fault,$(ASSERT_FAULTS),$(ASSERT_FAULT_DIR)/$(fault)/tb_lehigh_ttd)
	@fail=0; for fault in $(ASSERT_FAULTS); do \
	    set -- $$(python3 tests/cases/break_assertions.py --list | grep "^$$fault "); \
	    log=$(ASSERT_FAULT_DIR)/$$fault/$$3.log; \
	    $(ASSERT_FAULT_DIR)/$$fault/tb_lehigh_ttd +test=$$3 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if grep -q "Assertion failed in .*\.$$4:" $$log; then \
	        echo "assertion fault $$fault: PASS $$3 failed on $$4"; \
	    else \
	        echo "assertion fault $$fault: FAIL $$3 did not fail on $$4, see $$log"; fail=1; \
	    fi; \
	done; exit $$fail

# 1.2 GHZ GRADE FILES
# design_1g2.json, the two functional SDCs at 0.833 ns and the grade's sign-off
# configuration are written by scripts/speed_grade.py and must equal what it
# writes now. Each file changed in one more place by
# tests/cases/alter_speed_grade.py must fail the comparison.
GRADE_FILES     := design_1g2.json constraints/func_1g2.sdc constraints/flow_1g2.sdc signoff/$(TOP)_1g2.toml
GRADE_FAULT_DIR := $(BUILD)/speed_grade_fault

.PHONY: speed-grade speed-grade-faults

speed-grade:
	python3 scripts/speed_grade.py --check

speed-grade-faults:
	@fail=0; for file in $(GRADE_FILES); do \
	    rm -rf $(GRADE_FAULT_DIR); \
	    mkdir -p $(GRADE_FAULT_DIR)/constraints $(GRADE_FAULT_DIR)/signoff; \
	    cp design.json design_1g2.json $(GRADE_FAULT_DIR)/; \
	    cp constraints/func.sdc constraints/flow.sdc constraints/func_1g2.sdc constraints/flow_1g2.sdc $(GRADE_FAULT_DIR)/constraints/; \
	    cp signoff/$(TOP).toml signoff/$(TOP)_1g2.toml $(GRADE_FAULT_DIR)/signoff/; \
	    python3 tests/cases/alter_speed_grade.py $(GRADE_FAULT_DIR)/$$file || exit 1; \
	    if python3 scripts/speed_grade.py --root $(GRADE_FAULT_DIR) --check > $(GRADE_FAULT_DIR).log 2>&1; then \
	        echo "speed grade fault $$file: FAIL the altered file passed"; fail=1; \
	    elif grep -q "FAIL $$file is not" $(GRADE_FAULT_DIR).log; then \
	        echo "speed grade fault $$file: PASS $$(grep -m1 FAIL $(GRADE_FAULT_DIR).log)"; \
	    else \
	        echo "speed grade fault $$file: FAIL the comparison failed for another reason:"; cat $(GRADE_FAULT_DIR).log; fail=1; \
	    fi; \
	done; exit $$fail

# FUNCTION AT 1.2 GHZ
# Sign-off's bench at the grade's 0.833 ns clock, and the broken throttles and
# the held chip enables, which must fail at that clock as at 1.0 ns.
ci-function-1g2:
	signoff run signoff/$(TOP)_1g2.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_function_1g2

sim-faults-1g2:
	$(MAKE) --no-print-directory sim-rate-faults sim-enable-fault PERIOD_NS=0.833

# CI AFTER PLACEMENT
# Sign-off's early check of the placed layout under each grade's configuration.
ci-early: $(PLACED_DEF)
	@status=0; \
	for grade in $(GRADES); do \
	    signoff run signoff/$$grade.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early_$$grade || status=1; \
	done; \
	exit $$status

CI_STEPS := ci-function ci-function-1g2 speed-grade speed-grade-faults sim-periods sim-rates sim-rate-faults sim-enable-fault sim-assertion-faults \
            sim-faults-1g2 eco3-bench eco3-bench-fault place equivalence ci-early check_floorplan check-floorplan-fault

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

# PATH FAMILIES
# The worst paths of each family on the clock tree and global route, each
# after the flow's own repair at that stage and on that stage's parasitics.
PATHS_DIR := $(BUILD)/paths
PATHS_ENV  = PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) TRIAL_SETUP_MARGIN=50 TRIAL_HOLD_MARGIN=5

.PHONY: path-families tier-path-trace

path-families: $(FLOW_DIR)/8_global_route.odb
	@for stage in 7_cts:placement 8_global_route:global_route; do \
	    name=$${stage%%:*}; out=$(PATHS_DIR)/$$name; mkdir -p $$out; \
	    $(PATHS_ENV) CHECK_DIR=$$out FLOW_IN=$(FLOW_DIR)/$$name.odb TRIAL_PARASITICS=$${stage#*:} TRIAL_OUT=$$out \
	        $(PNR) -log $$out/paths.log scripts/trial_paths.tcl > /dev/null || { tail -n 20 $$out/paths.log; exit 1; }; \
	    python3 scripts/trial_families.py $$out "after the flow's repair at $$name" > $$out/families.rst || exit 1; \
	    echo "$$out/families.rst"; \
	done

# The worst path from each tier's read registers to the decision registers,
# and from them to the decision ports, stage by stage, on a routed build with
# sign-off's extraction (TRACE_BUILD, such as a release's build folder).
TRACE_BUILD ?= $(BUILD)
TRACE_OUT   ?= $(TRACE_BUILD)/checks/tier_path_trace/trace

tier-path-trace:
	@test -f $(TRACE_BUILD)/flow/final.def || { echo "tier_path_trace: no routed DEF in $(TRACE_BUILD)"; exit 1; }
	@mkdir -p $(dir $(TRACE_OUT))
	$(CHECK_ENV) CHECK_DB=$(TRACE_BUILD)/flow/final.def CHECK_SPEF=$(TRACE_BUILD)/signoff/extraction/parasitics/SS.spef \
	    CHECK_MODE=func CHECK_OUT=$(TRACE_OUT) $(CHECK_PNR) scripts/tier_path_trace.tcl > $(TRACE_OUT).log 2>&1 \
	    || { tail -n 20 $(TRACE_OUT).log; exit 1; }
	@column -t -s "$$(printf '\t')" $(TRACE_OUT).tsv

# SIGN-OFF
# One layout is signed off at both grades. make signoff builds it, and
# signoff-checks does all that follows on the layout in build/flow, so that it
# can run on a build whose layout is already made. The whole runs compare the
# committed hand-off views with views built from sign-off's extraction, so a
# run of the extraction alone and the views come first. The whole runs follow
# one after the other and never together, so that each has the threads it is
# given. A miss at either grade fails the target, after every step has run.
EXTRACTION_OUT := $(BUILD)/signoff/extraction

.PHONY: signoff-checks

# Release 1.5's layout, release 1.6 wired on it and release 1.7 wired on
# that, then the sign-off of release 1.7. make signoff-checks and make
# eco-signoff-checks sign off the two earlier layouts on the same build.
signoff: layout eco-layout
	@status=0; \
	$(MAKE) --no-print-directory eco3-signoff || status=1; \
	echo "signoff: release 1.7 $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

signoff-checks:
	@$(call need_file,$(FLOW_DIR)/final.gds,signoff)
	signoff run signoff/$(TOP)_1g2.toml -j $(THREADS) --only parasitics --out $(EXTRACTION_OUT)
	$(MAKE) --no-print-directory handoff-views SIGNOFF_OUT=$(EXTRACTION_OUT)
	@status=0; \
	for grade in $(GRADES); do \
	    echo "=== sign-off of $$grade"; \
	    signoff run signoff/$$grade.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-faults || status=1; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	$(MAKE) --no-print-directory power-full-rate || status=1; \
	for grade in $(GRADES); do \
	    python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	        $$grade $(BUILD)/signoff/$$grade/report.json || echo "$$grade: no sign-off report"; \
	done; \
	echo "signoff-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# POWER SPLIT AND MACRO ENABLES
# Sign-off's power figures against the grade's goal, and each SRAM's power,
# share of cycles clocked and share with its chip enable high, from the run's
# instance power and activity. Fails when an SRAM is clocked in idle cycles,
# more than 1 point over its enable share.
POWER_RUN     ?= $(GRADE_RUN)
POWER_GOAL_MW ?= $(shell python3 -c 'import sys, tomllib; print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal])' $(GRADE_LIMITS))

power-summary:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/power_summary.py $(POWER_RUN) '$(POWER_GOAL_MW)' > $(CHECK_DIR)/power_$(notdir $(POWER_RUN)).txt; \
	status=$$?; cat $(CHECK_DIR)/power_$(notdir $(POWER_RUN)).txt; exit $$status

# FULL-RATE POWER
# Sign-off's power and IR checks at the 1.2 GHz grade with a key in all but
# one cycle in 2,500 (the worst case of both grades), on the same layout and
# extraction, then the power summary of that run. The static IR-drop target
# is stated with each SRAM at its specified power, and with their clocks gated
# the 256x128 SRAMs take less at the line rate, so this run must also show each
# SRAM at or above that power, and that check must fail on a copy of the run
# with one SRAM below it.
FULL_RATE_RUN    ?= $(BUILD)/signoff/power_full_rate
FULL_RATE_CONFIG ?= signoff/$(TOP)_1g2.toml

power-full-rate:
	signoff run $(FULL_RATE_CONFIG) -j $(THREADS) --only power,ir -D key_mpps=1200 --out $(FULL_RATE_RUN); status=$$?; \
	$(MAKE) --no-print-directory power-summary POWER_RUN=$(FULL_RATE_RUN) POWER_GOAL_MW=none || status=1; \
	mkdir -p $(CHECK_DIR); \
	python3 scripts/sram_power_floor.py $(FULL_RATE_RUN) > $(CHECK_DIR)/sram_power_floor.txt; \
	floor=$$?; cat $(CHECK_DIR)/sram_power_floor.txt; [ $$floor -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory sram-power-floor-fault || status=1; \
	exit $$status

# MODEL CHANGES FOR THE CHIP
# The functional timing models that make signoff wrote against those of an
# earlier release, by default release 1.4's record commit. The shift models
# lack the key and decision arcs that the comparison reads.
MODELS_BEFORE      ?= f2b9465
MODELS_BEFORE_PATH ?= views
MODELS_COMPARED    := func_SS func_TT func_FF

model-changes:
	rm -rf $(BUILD)/model_changes && mkdir -p $(BUILD)/model_changes
	git archive $(MODELS_BEFORE) $(MODELS_BEFORE_PATH) | tar -x -C $(BUILD)/model_changes
	python3 scripts/model_changes.py $(BUILD)/model_changes/$(MODELS_BEFORE_PATH) $(HANDOFF_DIR) $(MODELS_COMPARED)

clean:
	rm -rf $(BUILD)/*
