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
	    signoff run signoff/$$grade.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_$$grade || exit 1; \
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
ECO_TB_FAULT_DIR := $(ECO_DIR)/tb_faults

eco_fault_field = $(word $(2),$(shell python3 tests/cases/break_miss_trap.py --list | grep '^$(1) '))

$(ECO_TB_FAULT_DIR)/%/tb_lehigh_ttd: $(ECO_DESIGNS) tests/cases/break_miss_trap.py
	mkdir -p $(@D)
	python3 tests/cases/break_miss_trap.py $* < $(ECO_SRC)/$(call eco_fault_field,$*,2) > $(@D)/$(notdir $(call eco_fault_field,$*,2))
	$(call eco_verilate,$(@D),$(subst $(ECO_SRC)/$(call eco_fault_field,$*,2),$(@D)/$(notdir $(call eco_fault_field,$*,2)),$(ECO_RTL_FILES)))

eco-bench-fault: $(foreach fault,$(ECO_FAULTS),$(ECO_TB_FAULT_DIR)/$(fault)/tb_lehigh_ttd)
	@fail=0; for fault in $(ECO_FAULTS); do \
	    line=$$(python3 tests/cases/break_miss_trap.py --list | grep "^$$fault "); \
	    run=$$(echo "$$line" | cut -d' ' -f3); \
	    pattern=$$(echo "$$line" | cut -d' ' -f4-); \
	    log=$(ECO_TB_FAULT_DIR)/$$fault/$$run.log; \
	    $(ECO_TB_FAULT_DIR)/$$fault/tb_lehigh_ttd +test=$$run +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	    caught=$$(grep '^BENCH FAIL' $$log | grep -m1 -E "$$pattern"); \
	    if [ -n "$$caught" ] && ! grep -q '^BENCH PASS' $$log; then \
	        echo "miss trap fault $$fault: PASS $$run failed: $${caught#*: *: }"; \
	    else \
	        echo "miss trap fault $$fault: FAIL $$run did not fail with '$$pattern', see $$log"; fail=1; \
	    fi; \
	done; exit $$fail

# ECO ON THE ROUTED DATABASE
# The change is wired on release 1.5's final database with its spare cells
# alone, under the patched flow constraints of the 1.2 GHz grade.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FLOW_SDC := $(ECO_SRC)/constraints/flow_1g2.sdc
ECO_SCRIPTS  := flow/eco_settings.tcl $(FLOW_STAGES) $(FLOW_COMMON)
ECO_ENV       = PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_SDC=$(ECO_FLOW_SDC) FLOW_REPORTS=$(ECO_FLOW_DIR)/reports FLOW_IN=$< FLOW_OUT=$@

.PHONY: eco-wire eco-layout

eco-wire: $(ECO_FLOW_DIR)/1_miss_trap.odb

$(ECO_FLOW_DIR)/1_miss_trap.odb: $(FLOW_DIR)/final.odb $(ECO_DESIGNS) flow/miss_trap.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO_FLOW_DIR)/reports
	$(ECO_ENV) $(PNR) $(PNR_LOG) flow/miss_trap.tcl

# The stage's checkpoint is the finished layout: the change places no cell, so
# release 1.5's fill stands.
$(ECO_FLOW_DIR)/1_miss_trap.def $(ECO_FLOW_DIR)/1_miss_trap.v $(ECO_FLOW_DIR)/1_miss_trap.spef: $(ECO_FLOW_DIR)/1_miss_trap.odb

# A call that works on the release 1.6 layout with FLOW_DIR set to it must
# not see these rules beside the flow's own.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/1_miss_trap.odb
	for suffix in odb def v spef; do cp $(ECO_FLOW_DIR)/1_miss_trap.$$suffix $(ECO_FLOW_DIR)/final.$$suffix || exit 1; done

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/final.odb

eco-layout: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FLOW_DIR)/final.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram_.*' \
	    --out $@ > $(ECO_FLOW_DIR)/final_gds.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/final_gds.log; exit 1; }
endif

# SYNTHESIS FOR EQUIVALENCE
# The patched RTL is synthesised with release 1.5's settings and flow
# constraints. Sign-off proves the release 1.6 layout equal to this netlist,
# which is never placed.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: $(ECO_DESIGNS)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(ECO_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# RELEASE 1.6 SIGN-OFF
# The rules of release 1.5 run on the release 1.6 layout with these files in
# place of its own: the patched constraints and RTL, the table of spares
# taken, and release 1.5's scan chains, which the change keeps.
ECO_EXTRACTION_OUT := $(BUILD)/signoff/eco2_extraction
ECO_CHECK_DIR      := $(BUILD)/checks_eco2
ECO_TAKEN          := $(ECO_FLOW_DIR)/reports/spares_taken.tsv
ECO_OVERRIDES       = FLOW_DIR=$(ECO_FLOW_DIR) CONFIG=signoff/$(TOP)_eco2.toml CHECK_DIR=$(ECO_CHECK_DIR) \
                      GRADES="$(ECO_GRADES)" CHECK_CONSTRAINTS=$(ECO_SRC)/constraints HANDOFF_CONSTRAINTS=$(ECO_SRC)/constraints \
                      HANDOFF_DIR=$(ECO_DIR)/handoff SPARES_TAKEN=$(ECO_TAKEN) CHECK_CHAINS=$(FLOW_DIR)/reports/5_scan_stitch.chains.rpt \
                      CHECK_SCAN_DEF=$(FLOW_DIR)/2_scan_swap.def PLACED_DEF=$(PLACED_DEF) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-signoff eco-signoff-checks eco-handoff eco-route-changes eco-route-changes-fault eco-wire-fault eco-own-checks-faults

eco-signoff: eco-synth eco-layout
	$(MAKE) --no-print-directory eco-signoff-checks

eco-signoff-checks: $(ECO_DESIGNS)
	@$(call need_file,$(ECO_FLOW_DIR)/final.gds,eco_signoff)
	signoff run signoff/$(TOP)_eco2_1g2.toml -j $(THREADS) --only parasitics --out $(ECO_EXTRACTION_OUT)
	$(MAKE) --no-print-directory handoff-views $(ECO_OVERRIDES) SIGNOFF_OUT=$(ECO_EXTRACTION_OUT)
	@status=0; \
	for grade in $(ECO_GRADES); do \
	    echo "=== sign-off of $$grade"; \
	    signoff run signoff/$$grade.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks $(ECO_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks-faults || status=1; \
	$(MAKE) --no-print-directory eco-route-changes || status=1; \
	$(MAKE) --no-print-directory eco-route-changes-fault || status=1; \
	$(MAKE) --no-print-directory handoff-checks $(ECO_OVERRIDES) SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_eco2 || status=1; \
	$(MAKE) --no-print-directory power-full-rate $(ECO_OVERRIDES) FULL_RATE_CONFIG=signoff/$(TOP)_eco2_1g2.toml \
	    FULL_RATE_RUN=$(BUILD)/signoff/eco2_power_full_rate || status=1; \
	for grade in $(ECO_GRADES); do \
	    python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	        $$grade $(BUILD)/signoff/$$grade/report.json || echo "$$grade: no sign-off report"; \
	done; \
	echo "eco-signoff-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Every bad input of the own checks on the release 1.6 layout, the stage on
# a changed base, and the patched testbench on broken copies of the patched
# RTL.
eco-own-checks-faults: $(ECO_DESIGNS)
	@status=0; \
	$(MAKE) --no-print-directory own-checks-faults $(ECO_OVERRIDES) || status=1; \
	$(MAKE) --no-print-directory eco-wire-fault || status=1; \
	$(MAKE) --no-print-directory eco-bench-fault || status=1; \
	exit $$status

eco-handoff: $(ECO_DESIGNS)
	$(MAKE) --no-print-directory handoff $(ECO_OVERRIDES) SIGNOFF_OUT=$(ECO_EXTRACTION_OUT)

# ROUTING OF THE CHANGE
# Shapes added and removed on each metal and via layer against release 1.5,
# and the nets rerouted. Fails when a net whose pins the stage did not change
# was moved, or when a supply net differs. The bad input is the same layout
# with one touched net left out of the stage's list.
ECO_ROUTE_DIR := $(ECO_CHECK_DIR)/routing

eco-route-changes:
	@$(call need_file,$(ECO_FLOW_DIR)/reports/nets_changed.txt,route_changes)
	@mkdir -p $(ECO_ROUTE_DIR)
	@python3 scripts/route_changes.py $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def \
	    --touched $(ECO_FLOW_DIR)/reports/nets_changed.txt > $(ECO_ROUTE_DIR)/changes.log 2>&1; \
	status=$$?; grep -v '^route_changes:' $(ECO_ROUTE_DIR)/changes.log; (exit $$status); \
	$(call check_result,route_changes,$(ECO_ROUTE_DIR)/changes.log)

eco-route-changes-fault:
	@$(call need_file,$(ECO_ROUTE_DIR)/changes.log,route_changes)
	@mkdir -p $(ECO_CHECK_DIR)/faults
	@grep -v "^$$(grep -m1 '^miss_trap_' $(ECO_FLOW_DIR)/reports/nets_changed.txt)$$" $(ECO_FLOW_DIR)/reports/nets_changed.txt \
	    > $(ECO_CHECK_DIR)/faults/nets_changed.txt
	@python3 scripts/route_changes.py $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def \
	    --touched $(ECO_CHECK_DIR)/faults/nets_changed.txt > $(ECO_CHECK_DIR)/faults/route_changes.log 2>&1; \
	$(call expect_failure,route_changes,$(ECO_CHECK_DIR)/faults/route_changes.log)

# STAGE ON A CHANGED BASE
# The stage on release 1.5's database with the write-done net that it taps
# renamed must stop before it wires anything.
ECO_FAULT_DIR := $(ECO_CHECK_DIR)/faults

eco-wire-fault:
	@mkdir -p $(ECO_FAULT_DIR)/reports
	@FAULT_IN=$(FLOW_DIR)/final.odb FAULT_NET=_10143_ FAULT_OUT=$(ECO_FAULT_DIR)/changed_base.odb \
	    $(PNR) tests/cases/rename_tap_net.tcl > $(ECO_FAULT_DIR)/changed_base.log 2>&1 \
	    || { echo "miss_trap: FAIL the changed base could not be made, see $(ECO_FAULT_DIR)/changed_base.log"; exit 1; }
	@PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_SDC=$(ECO_FLOW_SDC) FLOW_REPORTS=$(ECO_FAULT_DIR)/reports \
	    FLOW_IN=$(ECO_FAULT_DIR)/changed_base.odb FLOW_OUT=$(ECO_FAULT_DIR)/miss_trap.odb \
	    $(PNR) flow/miss_trap.tcl > $(ECO_FAULT_DIR)/miss_trap.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'has no net _10143_' $(ECO_FAULT_DIR)/miss_trap.log && [ ! -f $(ECO_FAULT_DIR)/miss_trap.odb ]; then \
	    echo "miss_trap: fault seen, the stage stopped on the changed base: $$(grep -o 'the layout has no net [^ ]*' $(ECO_FAULT_DIR)/miss_trap.log)"; \
	else \
	    echo "miss_trap: FAIL the stage did not stop on the changed base, see $(ECO_FAULT_DIR)/miss_trap.log"; exit 1; \
	fi

# PICTURES
# The spares taken and the nets that the change touched, over the SRAMs and
# region boxes, the other cells left out. The log holds the colour legend.
# doc/miss_trap.png is made by the second rule and committed, and the README's
# layout picture is release 1.6's.
ECO_PICTURE := $(ECO_FLOW_DIR)/miss_trap.png

.PHONY: eco-picture readme-eco-pictures

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FLOW_DIR)/final.def $(ECO_TAKEN) scripts/eco_picture.tcl scripts/layout_lefs.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(ECO_FLOW_DIR)/final.def PICTURE_TAKEN=$(ECO_TAKEN) \
	    PICTURE_NETS=$(ECO_FLOW_DIR)/reports/nets_changed.txt PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/eco_picture.tcl > $(ECO_FLOW_DIR)/miss_trap_picture.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW_DIR)/miss_trap_picture.log; exit 1; }
	@grep -E '^colour ' $(ECO_FLOW_DIR)/miss_trap_picture.log

readme-eco-pictures: $(ECO_PICTURE) $(ECO_FLOW_DIR)/final.def scripts/layout_picture.tcl
	cp $(ECO_PICTURE) doc/miss_trap.png
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(ECO_FLOW_DIR)/final.def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/layout_picture.tcl > $(ECO_FLOW_DIR)/readme_picture.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW_DIR)/readme_picture.log; exit 1; }

# SPARE TABLES OF RELEASE 1.6
# The spares taken, the spares left and release 1.5's sizing case on what is
# left, from the release 1.6 layout, committed in a folder of their own.
.PHONY: eco-spare-docs

eco-spare-docs: $(ECO_DESIGNS)
	@mkdir -p doc/release_1.6
	$(MAKE) --no-print-directory spare-tables $(ECO_OVERRIDES) SPARE_DOCS=doc/release_1.6
