# RELEASE 1.6 SOURCES
# The patches in eco/ apply, in name order, to a copy of rtl/, tb/,
# constraints/ and both design descriptions. The copy's descriptions name the
# patched files.
ECO_DIR      := $(BUILD)/eco2
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_DESIGNS  := $(ECO_DESIGN) $(ECO_DIR)/design_1g2.json
ECO_GRADES   := $(TOP)_eco2 $(TOP)_eco2_1g2

.PHONY: eco-sources

eco-sources: $(ECO_DESIGNS)

$(ECO_DESIGNS) &: design.json design_1g2.json $(wildcard rtl/*) $(wildcard tb/*) $(wildcard constraints/*) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json design_1g2.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	for design in design design_1g2; do \
	    python3 scripts/eco_design.py $(ECO_SRC) < $(ECO_SRC)/$$design.json > $(ECO_DIR)/$$design.json || exit 1; \
	done

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# FUNCTION
# The patched testbench on the patched RTL under each release 1.6
# configuration, as CI runs it, and with coverage and mutants.
.PHONY: eco-bench eco-ci-function

eco-bench: $(ECO_DESIGNS)
	@for grade in $(ECO_GRADES); do \
	    signoff run signoff/$$grade.toml --only lock,design,bench --out $(BUILD)/signoff/bench_$$grade || exit 1; \
	done

eco-ci-function: $(ECO_DESIGNS)
	signoff run signoff/$(TOP)_eco2.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2_ci_function

# PATCHED TESTBENCH IN VERILATOR
# The copy's bench on the copy's RTL, built as tb/bench.mk builds the locked
# bench but with the copy's tb/ on the include path. make eco-sim runs every
# run of the copy's design.json at each clk period [ECO_PERIODS="0.833"], one
# summary line per run.
ECO_TB      := $(ECO_DIR)/tb
ECO_JOBS    ?= 4
ECO_PERIODS ?= 0.8 0.833 1.0 1.25
ECO_RUNS    := python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))'

ECO_TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

# $(1) folder of the binary, its objects and build.log; $(2) RTL files
eco_verilate = verilator --binary --timing -j $(ECO_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(ECO_SRC)/tb --top-module tb_lehigh_ttd -Mdir $(1)/obj -o ../tb_lehigh_ttd \
	  $(2) $(CELL_MODEL) $(ECO_TB_FILES) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)

.PHONY: eco-sim eco-bench-fault

$(ECO_TB)/tb_lehigh_ttd: $(ECO_DESIGNS)
	mkdir -p $(@D)
	$(call eco_verilate,$(@D),$(ECO_RTL_FILES))

eco-sim: $(ECO_TB)/tb_lehigh_ttd
	@fail=0; for period in $(ECO_PERIODS); do \
	  mkdir -p $(ECO_TB)/period_$$period; \
	  count=0; \
	  while read -r run; do \
	    count=$$((count + 1)); \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	    log=$(ECO_TB)/period_$$period/$$name.log; \
	    start=$$(date +%s.%N); \
	    $< $$run +period_ns=$$period < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    printf '%-6s %-16s %6.2f s  %s\n' $$period $$name $$(echo "$$end - $$start" | bc) "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then fail=1; fi; \
	  done < <($(ECO_RUNS)); \
	  if [ $$count -eq 0 ]; then echo "$$period no runs read from $(ECO_DESIGN)"; fail=1; fi; \
	done; exit $$fail

# BROKEN MISS TRAP
# Each fault of tests/cases/break_miss_trap.py breaks one file of the patched
# RTL in one place, and the run it names must fail with a message that matches
# its pattern.
ECO_FAULTS    := $(shell python3 tests/cases/break_miss_trap.py --list | cut -d' ' -f1)
ECO_FAULT_DIR := $(ECO_DIR)/tb_faults

eco_fault_field = $(word $(2),$(shell python3 tests/cases/break_miss_trap.py --list | grep '^$(1) '))

$(ECO_FAULT_DIR)/%/tb_lehigh_ttd: $(ECO_DESIGNS) tests/cases/break_miss_trap.py
	mkdir -p $(@D)
	python3 tests/cases/break_miss_trap.py $* < $(ECO_SRC)/$(call eco_fault_field,$*,2) > $(@D)/$(notdir $(call eco_fault_field,$*,2))
	$(call eco_verilate,$(@D),$(subst $(ECO_SRC)/$(call eco_fault_field,$*,2),$(@D)/$(notdir $(call eco_fault_field,$*,2)),$(ECO_RTL_FILES)))

eco-bench-fault: $(foreach fault,$(ECO_FAULTS),$(ECO_FAULT_DIR)/$(fault)/tb_lehigh_ttd)
	@fail=0; for fault in $(ECO_FAULTS); do \
	    line=$$(python3 tests/cases/break_miss_trap.py --list | grep "^$$fault "); \
	    run=$$(echo "$$line" | cut -d' ' -f3); \
	    pattern=$$(echo "$$line" | cut -d' ' -f4-); \
	    log=$(ECO_FAULT_DIR)/$$fault/$$run.log; \
	    $(ECO_FAULT_DIR)/$$fault/tb_lehigh_ttd +test=$$run +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	    caught=$$(grep '^BENCH FAIL' $$log | grep -m1 -E "$$pattern"); \
	    if [ -n "$$caught" ] && ! grep -q '^BENCH PASS' $$log; then \
	        echo "miss trap fault $$fault: PASS $$run failed: $${caught#*: *: }"; \
	    else \
	        echo "miss trap fault $$fault: FAIL $$run did not fail with '$$pattern', see $$log"; fail=1; \
	    fi; \
	done; exit $$fail
