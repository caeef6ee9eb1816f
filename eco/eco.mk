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
