# RELEASE 1.7 SOURCES
# The patches in eco/release_1.7/ apply, in name order, to a copy of release
# 1.6's patched sources.
ECO3_DIR      := $(BUILD)/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_PATCHES  := $(sort $(wildcard eco/release_1.7/*.patch))
ECO3_DESIGN   := $(ECO3_DIR)/design.json
ECO3_DESIGNS  := $(ECO3_DESIGN) $(ECO3_DIR)/design_1g2.json
ECO3_GRADES   := $(TOP)_eco3 $(TOP)_eco3_1g2

.PHONY: eco3-sources

eco3-sources: $(ECO3_DESIGNS)

$(ECO3_DESIGNS) &: $(ECO_DESIGNS) $(ECO3_PATCHES) scripts/eco_design.py
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb constraints design.json design_1g2.json) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	    patch -d $(ECO3_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	for design in design design_1g2; do \
	    python3 scripts/eco_design.py $(ECO3_SRC) < $(ECO3_SRC)/$$design.json > $(ECO3_DIR)/$$design.json || exit 1; \
	done

ECO3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')
ECO3_TB_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["bench"]["files"]))')

# FUNCTION
.PHONY: eco3-bench eco3-ci-function

eco3-bench: $(ECO3_DESIGNS)
	@for grade in $(ECO3_GRADES); do \
	    signoff run signoff/$$grade.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_$$grade || exit 1; \
	done

eco3-ci-function: $(ECO3_DESIGNS)
	signoff run signoff/$(TOP)_eco3.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco3_ci_function

# PATCHED TESTBENCH IN VERILATOR
# As make eco-sim, on the release 1.7 copy.
ECO3_TB   := $(ECO3_DIR)/tb
ECO3_RUNS := python3 -c 'import json; print("\n".join(json.load(open("$(ECO3_DESIGN)"))["bench"]["plusargs"]))'

# $(1) folder of the binary, its objects and build.log; $(2) RTL files
eco3_verilate = verilator --binary --timing -j $(ECO_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(ECO3_SRC)/tb --top-module tb_lehigh_ttd -Mdir $(1)/obj -o ../tb_lehigh_ttd \
	  $(2) $(CELL_MODEL) $(ECO3_TB_FILES) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)

.PHONY: eco3-sim eco3-bench-fault

$(ECO3_TB)/tb_lehigh_ttd: $(ECO3_DESIGNS)
	mkdir -p $(@D)
	$(call eco3_verilate,$(@D),$(ECO3_RTL_FILES))

eco3-sim: $(ECO3_TB)/tb_lehigh_ttd
	@fail=0; for period in $(ECO_PERIODS); do \
	  mkdir -p $(ECO3_TB)/period_$$period; \
	  count=0; \
	  while read -r run; do \
	    count=$$((count + 1)); \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	    log=$(ECO3_TB)/period_$$period/$$name.log; \
	    start=$$(date +%s.%N); \
	    $< $$run +period_ns=$$period < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    printf '%-6s %-16s %6.2f s  %s\n' $$period $$name $$(echo "$$end - $$start" | bc) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then fail=1; fi; \
	  done < <($(ECO3_RUNS)); \
	  if [ $$count -eq 0 ]; then echo "$$period no runs read from $(ECO3_DESIGN)"; fail=1; fi; \
	done; exit $$fail

# BROKEN QUEUE FULL FLAG
# Each fault of tests/cases/break_queue_full.py changes one file of the
# release 1.7 RTL in one place, the first of them back to release 1.6's, and
# the run it names must fail with a message that matches its pattern.
ECO3_FAULTS       := $(shell python3 tests/cases/break_queue_full.py --list 2>/dev/null | cut -d' ' -f1)
ECO3_TB_FAULT_DIR := $(ECO3_DIR)/tb_faults

eco3_fault_field = $(word $(2),$(shell python3 tests/cases/break_queue_full.py --list | grep '^$(1) '))

$(ECO3_TB_FAULT_DIR)/%/tb_lehigh_ttd: $(ECO3_DESIGNS) tests/cases/break_queue_full.py
	mkdir -p $(@D)
	python3 tests/cases/break_queue_full.py $* < $(ECO3_SRC)/$(call eco3_fault_field,$*,2) > $(@D)/$(notdir $(call eco3_fault_field,$*,2))
	$(call eco3_verilate,$(@D),$(subst $(ECO3_SRC)/$(call eco3_fault_field,$*,2),$(@D)/$(notdir $(call eco3_fault_field,$*,2)),$(ECO3_RTL_FILES)))

eco3-bench-fault: $(foreach fault,$(ECO3_FAULTS),$(ECO3_TB_FAULT_DIR)/$(fault)/tb_lehigh_ttd)
	@test -n "$(ECO3_FAULTS)" || { echo "queue full fault: FAIL no fault listed by tests/cases/break_queue_full.py"; exit 1; }
	@fail=0; for fault in $(ECO3_FAULTS); do \
	    line=$$(python3 tests/cases/break_queue_full.py --list | grep "^$$fault "); \
	    run=$$(echo "$$line" | cut -d' ' -f3); \
	    pattern=$$(echo "$$line" | cut -d' ' -f4-); \
	    log=$(ECO3_TB_FAULT_DIR)/$$fault/$$run.log; \
	    $(ECO3_TB_FAULT_DIR)/$$fault/tb_lehigh_ttd +test=$$run +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	    caught=$$(grep '^BENCH FAIL' $$log | grep -m1 -E "$$pattern"); \
	    if [ -n "$$caught" ] && ! grep -q '^BENCH PASS' $$log; then \
	        echo "queue full fault $$fault: PASS $$run failed: $${caught#*: *: }"; \
	    else \
	        echo "queue full fault $$fault: FAIL $$run did not fail with '$$pattern', see $$log"; fail=1; \
	    fi; \
	done; exit $$fail

# SYNTHESIS FOR EQUIVALENCE
# As release 1.6's: the patched RTL with release 1.5's settings and flow
# constraints, never placed.
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

.PHONY: eco3-synth

eco3-synth: $(ECO3_DESIGNS)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(ECO3_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)"

# ECO ON THE ROUTED DATABASE
# The change is wired on release 1.6's final database with one spare cell.
# The table of spares taken is release 1.6's with the stage's row added.
ECO3_FLOW_DIR := $(ECO3_DIR)/flow
ECO3_FLOW_SDC := $(ECO3_SRC)/constraints/flow_1g2.sdc
ECO3_TAKEN    := $(ECO3_FLOW_DIR)/reports/spares_taken.tsv

.PHONY: eco3-wire eco3-layout

eco3-wire: $(ECO3_FLOW_DIR)/1_queue_full.odb

$(ECO3_FLOW_DIR)/1_queue_full.odb: $(ECO_FLOW_DIR)/final.odb $(ECO_TAKEN) $(ECO3_DESIGNS) flow/queue_full.tcl $(FLOW_STAGES) $(FLOW_COMMON)
	@mkdir -p $(ECO3_FLOW_DIR)/reports
	PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_SDC=$(ECO3_FLOW_SDC) FLOW_REPORTS=$(ECO3_FLOW_DIR)/reports FLOW_TAKEN=$(ECO_TAKEN) \
	    FLOW_IN=$< FLOW_OUT=$@ $(PNR) $(PNR_LOG) flow/queue_full.tcl

$(ECO3_FLOW_DIR)/1_queue_full.def $(ECO3_FLOW_DIR)/1_queue_full.v $(ECO3_FLOW_DIR)/1_queue_full.spef: $(ECO3_FLOW_DIR)/1_queue_full.odb

$(ECO3_TAKEN): $(ECO3_FLOW_DIR)/1_queue_full.odb $(ECO_TAKEN)
	{ cat $(ECO_TAKEN); tail -n +2 $(ECO3_FLOW_DIR)/reports/spares_taken_1.7.tsv; } > $@

ifneq ($(FLOW_DIR),$(ECO3_FLOW_DIR))
$(ECO3_FLOW_DIR)/final.odb: $(ECO3_FLOW_DIR)/1_queue_full.odb $(ECO3_TAKEN)
	for suffix in odb def v spef; do cp $(ECO3_FLOW_DIR)/1_queue_full.$$suffix $(ECO3_FLOW_DIR)/final.$$suffix || exit 1; done

$(ECO3_FLOW_DIR)/final.def $(ECO3_FLOW_DIR)/final.v: $(ECO3_FLOW_DIR)/final.odb

eco3-layout: $(ECO3_FLOW_DIR)/final.gds

$(ECO3_FLOW_DIR)/final.gds: $(ECO3_FLOW_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO3_FLOW_DIR)/final.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram_.*' \
	    --out $@ > $(ECO3_FLOW_DIR)/final_gds.log 2>&1 || { tail -n 20 $(ECO3_FLOW_DIR)/final_gds.log; exit 1; }
endif
