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

# FUNCTION
# The patched testbench on the patched RTL, with coverage and mutants.
.PHONY: eco-ci-function

eco-ci-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_ci_function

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

# A call that times the ECO layout by release 1.0's rules, with FLOW_DIR set
# to the ECO's, must not see these rules beside the flow's own.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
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
endif

# RELEASE 1.1 CHECKS
# The project's own checks and the views' checks, run on the ECO database by
# the rules of release 1.0 with these files in place of its own.
ECO_SIGNOFF_OUT    := $(BUILD)/signoff/$(TOP)_eco1
ECO_EXTRACTION_OUT := $(BUILD)/signoff/$(TOP)_eco1_extraction
ECO_CHECK_DIR      := $(ECO_DIR)/checks
ECO_OVERRIDES       = FLOW_DIR=$(ECO_FLOW_DIR) CONFIG=$(ECO_CONFIG) CHECK_DIR=$(ECO_CHECK_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
                      CHECK_CHAINS=$(ECO_FLOW_DIR)/reports/eco_final.chains.rpt RTL_FILES="$(ECO_RTL_FILES)"
ECO_OWN_CHECKS     := eco-floorplan eco-tier-slack

.PHONY: eco-own-checks eco-own-checks-faults eco-handoff-views eco-handoff-checks $(ECO_OWN_CHECKS) eco-tier-slack-fault

eco-own-checks: $(ECO_DESIGN)
	@failed=""; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(ECO_OVERRIDES) SIGNOFF_RUN=$(ECO_SIGNOFF_OUT) || failed="$$failed own-checks"; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks: FAIL$$failed"; exit 1; fi; \
	echo "ECO own checks: PASS, release 1.0's $(words $(OWN_CHECKS)) and $(words $(ECO_OWN_CHECKS)) more"

eco-own-checks-faults:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) eco-tier-slack-fault

eco-handoff-views: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-views $(ECO_OVERRIDES) SIGNOFF_OUT=$(ECO_EXTRACTION_OUT)

eco-handoff-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-checks $(ECO_OVERRIDES) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# FLOORPLAN AND SCAN
# The CI script's targets on the finished ECO layout. Utilisation is printed
# and not judged there, since its band holds the placed design.
eco-floorplan:
	@$(call need_file,$(ECO_FLOW_DIR)/final.def,check_floorplan)
	@mkdir -p $(ECO_CHECK_DIR)
	@PLATFORM=$(PLATFORM) CHECK_FINISHED=1 CHECK_DEF=$(ECO_FLOW_DIR)/final.def CHECK_SCAN_DEF=$(FLOW_DIR)/2_scan_swap.def \
	    $(CHECK_PNR) scripts/check_floorplan.tcl > $(ECO_CHECK_DIR)/floorplan.log 2>&1; \
	status=$$?; grep -E '^(FAIL|MISS|INFO utilisation)' $(ECO_CHECK_DIR)/floorplan.log; \
	if [ $$status -eq 0 ] && ! grep -q '^FAIL' $(ECO_CHECK_DIR)/floorplan.log; then \
	    echo "check_floorplan: PASS $$(grep -c '^PASS' $(ECO_CHECK_DIR)/floorplan.log) targets on the ECO layout"; \
	else echo "check_floorplan: FAIL see $(ECO_CHECK_DIR)/floorplan.log"; exit 1; fi

# R TO D SLACK BY TIER
# Worst setup slack at SS from each tier's read registers and key copy to the
# decision registers, on release 1.0's layout and on the ECO's, each with its
# own sign-off SPEF. The bad input moves tier 1's slack after the ECO 50 ps
# down.
ECO_TIER_DIR := $(ECO_CHECK_DIR)/tiers

define tier_rows
$(CHECK_ENV) CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_OUT=$(3) $(CHECK_PNR) scripts/tier_slack.tcl > $(3:.tsv=.log) 2>&1 \
    || { echo "tier_slack: FAIL no rows, see $(3:.tsv=.log)"; exit 1; }
endef

eco-tier-slack:
	@mkdir -p $(ECO_TIER_DIR)
	@$(call tier_rows,$(FLOW_DIR)/final.odb,$(BUILD)/signoff/$(TOP)/parasitics/SS.spef,$(ECO_TIER_DIR)/before.tsv)
	@$(call tier_rows,$(ECO_FLOW_DIR)/final.odb,$(ECO_SIGNOFF_OUT)/parasitics/SS.spef,$(ECO_TIER_DIR)/after.tsv)
	@python3 scripts/tier_slack.py $(ECO_TIER_DIR)/before.tsv $(ECO_TIER_DIR)/after.tsv > $(ECO_TIER_DIR)/compare.log 2>&1; \
	status=$$?; grep -v '^tier_slack:' $(ECO_TIER_DIR)/compare.log; (exit $$status); \
	$(call check_result,tier_slack,$(ECO_TIER_DIR)/compare.log)

eco-tier-slack-fault:
	@mkdir -p $(ECO_CHECK_DIR)/faults
	@python3 tests/cases/shift_tier_slack.py tier1 50 < $(ECO_TIER_DIR)/after.tsv > $(ECO_CHECK_DIR)/faults/tier_slack_after.tsv
	@python3 scripts/tier_slack.py $(ECO_TIER_DIR)/before.tsv $(ECO_CHECK_DIR)/faults/tier_slack_after.tsv \
	    > $(ECO_CHECK_DIR)/faults/tier_slack.log 2>&1; \
	$(call expect_failure,tier_slack,$(ECO_CHECK_DIR)/faults/tier_slack.log)

# PICTURE
# doc/eco_cells.png is made by this rule from the routed ECO layout and
# committed: the register and APB gates in cyan, the synchronisers in red,
# the type select in blue and the decision gates in dark magenta.
.PHONY: eco-picture

eco-picture: $(ECO_FLOW_DIR)/final.def scripts/eco_picture.tcl scripts/layout_lefs.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$< PICTURE_PNG=doc/eco_cells.png \
	    $(OPENROAD) -exit -no_init -no_splash scripts/eco_picture.tcl > $(ECO_DIR)/eco_picture.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/eco_picture.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/eco_picture.log
