# HAND-OFF
# The views for chip integration, from the routed database and sign-off's
# outputs. These rules only read the layout and the sign-off run and never
# remake them, so make signoff comes first. A view is written anew on every
# call, and a layout or sign-off run older than the database it should follow
# stops the target.
HANDOFF_DIR     ?= $(BUILD)/handoff
SIGNOFF_OUT     ?= $(BUILD)/signoff/$(TOP)
HANDOFF_DB      ?= $(FLOW_DIR)/final.odb
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_ENV      = PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_REPORTS=$(HANDOFF_LOGS) HANDOFF_DB=$(HANDOFF_DB)

# $(1) file, $(2) file it must be newer than
need_newer = test $(1) -nt $(2) || { echo "handoff: FAIL $(1) is older than $(2)"; exit 1; }

.PHONY: handoff handoff-views handoff-inputs handoff-copies handoff-sdc handoff-lef handoff-netlists \
        lef-reservation lef-reservation-fault

handoff: handoff-views
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) lef-reservation
	@ls -l $(HANDOFF_DIR) | grep -v '^total'

handoff-views: handoff-copies handoff-sdc handoff-lef handoff-netlists

handoff-inputs:
	@$(call need_file,$(HANDOFF_DB),handoff)
	@$(call need_file,$(FLOW_DIR)/final.gds,handoff)
	@$(call need_newer,$(FLOW_DIR)/final.gds,$(HANDOFF_DB))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call need_newer,$(SIGNOFF_OUT)/parasitics/$(corner).spef,$(FLOW_DIR)/final.def);)
	@mkdir -p $(HANDOFF_LOGS)

# GDS, DEF AND SPEF
# The SPEF of each corner is sign-off's extraction.
handoff-copies: handoff-inputs
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/parasitics/$(corner).spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef;)

# CONSTRAINTS
# Each mode's constraints in one file, with the project's sourced files
# inlined.
handoff-sdc: handoff-inputs
	$(foreach mode,$(HANDOFF_MODES), \
	    $(PYTHON_EXE) scripts/flatten_sdc.py constraints/$(mode).sdc --out $(HANDOFF_DIR)/$(TOP)_$(mode).sdc &&) true

# ABSTRACT AND NETLISTS
handoff-lef: handoff-inputs flow/abstract.tcl
	$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP).lef $(PNR) -log $(HANDOFF_LOGS)/abstract.log flow/abstract.tcl

handoff-netlists: handoff-inputs flow/netlists.tcl
	$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP).v HANDOFF_PHYSICAL_OUT=$(HANDOFF_DIR)/$(TOP)_physical.v \
	    $(PNR) -log $(HANDOFF_LOGS)/netlists.log flow/netlists.tcl

# RESERVED TRACKS IN THE ABSTRACT
# The abstract against the layout's M7 track grid. The bad input is a small
# abstract over the grid of tests/cases/m7_reserved_track.def, with an
# obstruction and a pin on reserved tracks, an opening off them and M3 left
# open.
lef-reservation:
	@$(call need_file,$(HANDOFF_DIR)/$(TOP).lef,lef_reservation)
	@$(call need_file,$(HANDOFF_DB),lef_reservation)
	@mkdir -p $(HANDOFF_LOGS)
	@$(CHECK_ENV) CHECK_DB=$(HANDOFF_DB) CHECK_LEF=$(HANDOFF_DIR)/$(TOP).lef $(CHECK_PNR) scripts/lef_reservation.tcl \
	    > $(HANDOFF_LOGS)/lef_reservation.log 2>&1; \
	$(call check_result,lef_reservation,$(HANDOFF_LOGS)/lef_reservation.log)

lef-reservation-fault:
	@mkdir -p $(FAULT_DIR)
	@$(CHECK_ENV) CHECK_DB=tests/cases/m7_reserved_track.def CHECK_LEF=tests/cases/m7_reserved_abstract.lef \
	    $(CHECK_PNR) scripts/lef_reservation.tcl > $(FAULT_DIR)/lef_reservation.log 2>&1; \
	$(call expect_failure,lef_reservation,$(FAULT_DIR)/lef_reservation.log)
