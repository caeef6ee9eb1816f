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

# RELEASE 1.7 SIGN-OFF
# The rules of release 1.5 run on the release 1.7 layout with these files in
# place of its own: the patched constraints and RTL, the table of every spare
# taken since release 1.5, and release 1.5's scan chains, which both changes
# keep.
ECO3_EXTRACTION_OUT := $(BUILD)/signoff/eco3_extraction
ECO3_CHECK_DIR      := $(BUILD)/checks_eco3
ECO3_OVERRIDES       = FLOW_DIR=$(ECO3_FLOW_DIR) CONFIG=signoff/$(TOP)_eco3.toml CHECK_DIR=$(ECO3_CHECK_DIR) \
                       GRADES="$(ECO3_GRADES)" CHECK_CONSTRAINTS=$(ECO3_SRC)/constraints HANDOFF_CONSTRAINTS=$(ECO3_SRC)/constraints \
                       HANDOFF_DIR=$(ECO3_DIR)/handoff SPARES_TAKEN=$(ECO3_TAKEN) CHECK_CHAINS=$(FLOW_DIR)/reports/5_scan_stitch.chains.rpt \
                       CHECK_SCAN_DEF=$(FLOW_DIR)/2_scan_swap.def PLACED_DEF=$(PLACED_DEF) RTL_FILES="$(ECO3_RTL_FILES)"

.PHONY: eco3-signoff eco3-signoff-checks eco3-handoff eco3-route-changes eco3-route-changes-fault eco3-wire-fault eco3-own-checks-faults

eco3-signoff: eco3-synth eco3-layout
	$(MAKE) --no-print-directory eco3-signoff-checks

eco3-signoff-checks: $(ECO3_DESIGNS)
	@$(call need_file,$(ECO3_FLOW_DIR)/final.gds,eco3_signoff)
	signoff run signoff/$(TOP)_eco3_1g2.toml -j $(THREADS) --only parasitics --out $(ECO3_EXTRACTION_OUT)
	$(MAKE) --no-print-directory handoff-views $(ECO3_OVERRIDES) SIGNOFF_OUT=$(ECO3_EXTRACTION_OUT)
	@status=0; \
	for grade in $(ECO3_GRADES); do \
	    echo "=== sign-off of $$grade"; \
	    signoff run signoff/$$grade.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks $(ECO3_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory eco3-own-checks-faults || status=1; \
	$(MAKE) --no-print-directory eco3-route-changes || status=1; \
	$(MAKE) --no-print-directory eco3-route-changes-fault || status=1; \
	$(MAKE) --no-print-directory handoff-checks $(ECO3_OVERRIDES) SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_eco3 || status=1; \
	$(MAKE) --no-print-directory power-full-rate $(ECO3_OVERRIDES) FULL_RATE_CONFIG=signoff/$(TOP)_eco3_1g2.toml \
	    FULL_RATE_RUN=$(BUILD)/signoff/eco3_power_full_rate || status=1; \
	for grade in $(ECO3_GRADES); do \
	    python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	        $$grade $(BUILD)/signoff/$$grade/report.json || echo "$$grade: no sign-off report"; \
	done; \
	echo "eco3-signoff-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Every bad input of the own checks on the release 1.7 layout, the stage on
# a changed base, and the patched testbench on broken copies of the patched
# RTL.
eco3-own-checks-faults: $(ECO3_DESIGNS)
	@status=0; \
	$(MAKE) --no-print-directory own-checks-faults $(ECO3_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory eco3-wire-fault || status=1; \
	$(MAKE) --no-print-directory eco3-bench-fault || status=1; \
	exit $$status

eco3-handoff: $(ECO3_DESIGNS)
	$(MAKE) --no-print-directory handoff $(ECO3_OVERRIDES) SIGNOFF_OUT=$(ECO3_EXTRACTION_OUT)

# ROUTING OF THE CHANGE
# Shapes added and removed on each metal and via layer against release 1.6,
# and the nets rerouted. The bad input leaves the new net out of the stage's
# list.
ECO3_ROUTE_DIR := $(ECO3_CHECK_DIR)/routing

eco3-route-changes:
	@$(call need_file,$(ECO3_FLOW_DIR)/reports/nets_changed.txt,route_changes)
	@mkdir -p $(ECO3_ROUTE_DIR)
	@python3 scripts/route_changes.py $(ECO_FLOW_DIR)/final.def $(ECO3_FLOW_DIR)/final.def \
	    --touched $(ECO3_FLOW_DIR)/reports/nets_changed.txt > $(ECO3_ROUTE_DIR)/changes.log 2>&1; \
	status=$$?; grep -v '^route_changes:' $(ECO3_ROUTE_DIR)/changes.log; (exit $$status); \
	$(call check_result,route_changes,$(ECO3_ROUTE_DIR)/changes.log)

eco3-route-changes-fault:
	@$(call need_file,$(ECO3_ROUTE_DIR)/changes.log,route_changes)
	@mkdir -p $(ECO3_CHECK_DIR)/faults
	@grep -v '^queue_full_masked_n$$' $(ECO3_FLOW_DIR)/reports/nets_changed.txt > $(ECO3_CHECK_DIR)/faults/nets_changed.txt
	@python3 scripts/route_changes.py $(ECO_FLOW_DIR)/final.def $(ECO3_FLOW_DIR)/final.def \
	    --touched $(ECO3_CHECK_DIR)/faults/nets_changed.txt > $(ECO3_CHECK_DIR)/faults/route_changes.log 2>&1; \
	$(call expect_failure,route_changes,$(ECO3_CHECK_DIR)/faults/route_changes.log)

# STAGE ON A CHANGED BASE
# The stage on release 1.6's database with the flag's inverse renamed must
# stop before it wires anything.
ECO3_FAULT_DIR := $(ECO3_CHECK_DIR)/faults

eco3-wire-fault:
	@mkdir -p $(ECO3_FAULT_DIR)/reports
	@FAULT_IN=$(ECO_FLOW_DIR)/final.odb FAULT_NET=_10154_ FAULT_OUT=$(ECO3_FAULT_DIR)/changed_base.odb \
	    $(PNR) tests/cases/rename_tap_net.tcl > $(ECO3_FAULT_DIR)/changed_base.log 2>&1 \
	    || { echo "queue_full: FAIL the changed base could not be made, see $(ECO3_FAULT_DIR)/changed_base.log"; exit 1; }
	@PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_SDC=$(ECO3_FLOW_SDC) FLOW_REPORTS=$(ECO3_FAULT_DIR)/reports FLOW_TAKEN=$(ECO_TAKEN) \
	    FLOW_IN=$(ECO3_FAULT_DIR)/changed_base.odb FLOW_OUT=$(ECO3_FAULT_DIR)/queue_full.odb \
	    $(PNR) flow/queue_full.tcl > $(ECO3_FAULT_DIR)/queue_full.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'has no net _10154_' $(ECO3_FAULT_DIR)/queue_full.log && [ ! -f $(ECO3_FAULT_DIR)/queue_full.odb ]; then \
	    echo "queue_full: fault seen, the stage stopped on the changed base: $$(grep -o 'the layout has no net [^ ]*' $(ECO3_FAULT_DIR)/queue_full.log)"; \
	else \
	    echo "queue_full: FAIL the stage did not stop on the changed base, see $(ECO3_FAULT_DIR)/queue_full.log"; exit 1; \
	fi

# PICTURES
# The spare taken and the nets that the change touched, drawn as release
# 1.6's picture is; the README's layout picture is release 1.7's.
ECO3_PICTURE := $(ECO3_FLOW_DIR)/queue_full.png

.PHONY: eco3-picture readme-eco3-pictures

eco3-picture: $(ECO3_PICTURE)

$(ECO3_PICTURE): $(ECO3_FLOW_DIR)/final.def $(ECO3_TAKEN) scripts/eco_picture.tcl scripts/layout_lefs.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(ECO3_FLOW_DIR)/final.def PICTURE_TAKEN=$(ECO3_FLOW_DIR)/reports/spares_taken_1.7.tsv \
	    PICTURE_NETS=$(ECO3_FLOW_DIR)/reports/nets_changed.txt PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/eco_picture.tcl > $(ECO3_FLOW_DIR)/queue_full_picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_FLOW_DIR)/queue_full_picture.log; exit 1; }
	@grep -E '^colour ' $(ECO3_FLOW_DIR)/queue_full_picture.log

readme-eco3-pictures: $(ECO3_PICTURE) $(ECO3_FLOW_DIR)/final.def scripts/layout_picture.tcl
	cp $(ECO3_PICTURE) doc/queue_full.png
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(ECO3_FLOW_DIR)/final.def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/layout_picture.tcl > $(ECO3_FLOW_DIR)/readme_picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_FLOW_DIR)/readme_picture.log; exit 1; }

# SPARE TABLES OF RELEASE 1.7
# Every spare taken since release 1.5, the spares left and release 1.5's
# sizing case on what is left, from the release 1.7 layout.
.PHONY: eco3-spare-docs

eco3-spare-docs: $(ECO3_DESIGNS)
	@mkdir -p doc/release_1.7
	$(MAKE) --no-print-directory spare-tables $(ECO3_OVERRIDES) SPARE_DOCS=doc/release_1.7
