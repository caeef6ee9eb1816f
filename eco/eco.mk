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
