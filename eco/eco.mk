# RELEASE 1.1 SOURCES
# The patches in eco/ apply, in name order, to a copy of rtl/, tb/ and
# design.json. The copy's design description names the patched files.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_CONFIG  := signoff/$(TOP)_eco1.toml

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(wildcard rtl/*) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) < $(ECO_SRC)/design.json > $@

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# SYNTHESIS FOR EQUIVALENCE
# The patched RTL is synthesised with the settings of release 1.0. Its netlist
# is what sign-off proves the ECO database equal to; it is never placed.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(ECO_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ECO ON THE ROUTED DATABASE
# Each stage starts from the one before, the first from release 1.0's final
# database. The flow settings and procedures of release 1.0 serve unchanged.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SCRIPTS  := flow/eco_common.tcl flow/eco_settings.tcl $(FLOW_STAGES) $(FLOW_COMMON)
ECO_ENV       = PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) FLOW_REPORTS=$(ECO_FLOW_DIR)/reports FLOW_IN=$< FLOW_OUT=$@

.PHONY: eco-patch eco-layout

eco-patch: $(ECO_FLOW_DIR)/1_patch.odb

$(ECO_FLOW_DIR)/1_patch.odb: $(FLOW_DIR)/final.odb flow/eco_patch.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO_FLOW_DIR)
	$(ECO_ENV) $(PNR) $(PNR_LOG) flow/eco_patch.tcl

eco-layout: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/2_repair.odb: $(ECO_FLOW_DIR)/1_patch.odb flow/eco_repair.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) $(PNR) $(PNR_LOG) flow/eco_repair.tcl

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/2_repair.odb flow/eco_finish.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) $(PNR) $(PNR_LOG) flow/eco_finish.tcl

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/final.odb

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FLOW_DIR)/final.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram_.*' \
	    --out $@ > $(ECO_FLOW_DIR)/final_gds.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/final_gds.log; exit 1; }
