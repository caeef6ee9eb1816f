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

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/1_miss_trap.odb
	for suffix in odb def v spef; do cp $(ECO_FLOW_DIR)/1_miss_trap.$$suffix $(ECO_FLOW_DIR)/final.$$suffix || exit 1; done

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/final.odb

# A call that works on the release 1.6 layout with FLOW_DIR set to it must
# not see this rule beside the flow's own.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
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
