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
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_ENV      = PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_REPORTS=$(HANDOFF_LOGS) HANDOFF_DB=$(HANDOFF_DB)

# $(1) file, $(2) file it must be newer than
need_newer = test $(1) -nt $(2) || { echo "handoff: FAIL $(1) is older than $(2)"; exit 1; }

.PHONY: handoff handoff-checks handoff-sdc-grade-fault handoff-views handoff-inputs handoff-copies handoff-sdc handoff-model-sdc handoff-lef \
        handoff-netlists handoff-liberty $(addprefix handoff-liberty-,$(HANDOFF_MODELS)) handoff-compare handoff-compare-fault \
        handoff-sdc-check handoff-sdc-check-fault lef-reservation lef-reservation-fault pin-access pin-access-fault

handoff: handoff-views
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-checks
	@ls -l $(HANDOFF_DIR) | grep -v '^total'

# Each check of the views, the SDC check at each grade, then each check on
# its bad input, where it must fail.
HANDOFF_CHECKS  = lef-reservation pin-access handoff-compare $(addprefix handoff-sdc-check@,$(GRADES)) \
                 lef-reservation-fault pin-access-fault handoff-compare-fault handoff-sdc-check-fault handoff-sdc-grade-fault

handoff-checks:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    target=$${check%@*}; grade=$${check#*@}; [ "$$grade" = "$$check" ] && grade=$(GRADE); \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$target GRADE=$$grade || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff checks: FAIL$$failed"; exit 1; fi; \
	echo "handoff checks: PASS, all $(words $(HANDOFF_CHECKS))"

handoff-views: handoff-copies handoff-sdc handoff-model-sdc handoff-lef handoff-netlists handoff-liberty

handoff-inputs:
	@$(call need_file,$(HANDOFF_DB),handoff)
	@$(call need_file,$(FLOW_DIR)/final.gds,handoff)
	@$(call need_newer,$(FLOW_DIR)/final.gds,$(HANDOFF_DB))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call need_newer,$(SIGNOFF_OUT)/parasitics/$(corner).spef,$(FLOW_DIR)/final.def);)
	@mkdir -p $(HANDOFF_LOGS)

# GDS, DEF AND SPEF
# The SPEF of each corner is sign-off's extraction, the one the timing models
# are written with.
handoff-copies: handoff-inputs
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/parasitics/$(corner).spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef;)

# CONSTRAINTS
# The constraints of each mode, the functional ones at each grade, as plain SDC, written by the timer once it has read
# the project's files on the routed layout with sign-off's SPEF. Every port
# budget then names the register whose clock arrival it counts from, the one
# whose early and late arrivals at SS and FF lie nearest those of sign-off's
# own register at each corner (flow/handoff_sdc.tcl). OpenROAD writes them, since its
# timer is sign-off's and picks sign-off's registers, where the layout tool's
# own clock arrivals pick others (tools/README.rst).
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SDCS        := func func_1g2 shift
STA   ?= sta
TCLSH ?= tclsh

handoff-sdc: handoff-inputs flow/handoff_sdc.tcl
	@$(call need_file,$(FLOW_DIR)/final.def,handoff)
	$(foreach sdc,$(HANDOFF_SDCS), \
	    $(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$(sdc)) HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(sdc).sdc \
	        HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" HANDOFF_DEF=$(FLOW_DIR)/final.def \
	        HANDOFF_SIGNOFF=$(SIGNOFF_OUT) HANDOFF_RAW=$(HANDOFF_LOGS)/$(TOP)_$(sdc)_written.sdc \
	        HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP)_$(sdc).sdc \
	        $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(sdc).log 2>&1 \
	        || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(sdc).log; exit 1; }; \
	    grep '^handoff_sdc:' $(HANDOFF_LOGS)/sdc_$(sdc).log; \
	    $(TCLSH) scripts/plain_sdc.tcl $(HANDOFF_DIR)/$(TOP)_$(sdc).sdc || exit 1;)

# The timing models are written from a copy of the project's files, inlined,
# without set_driving_cell, which the writer would count into every arc. Their
# arcs do not depend on the clock period, so they are written once, from the
# 1.0 GHz functional constraints, and compared with the 1.0 GHz sign-off run.
handoff-model-sdc: handoff-inputs
	$(foreach mode,$(HANDOFF_MODES), \
	    $(PYTHON_EXE) scripts/flatten_sdc.py $(HANDOFF_CONSTRAINTS)/$(mode).sdc --drop set_driving_cell \
	        --out $(HANDOFF_LOGS)/$(TOP)_$(mode)_model.sdc &&) true

# ABSTRACT AND NETLISTS
handoff-lef: handoff-inputs flow/abstract.tcl
	$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP).lef $(PNR) -log $(HANDOFF_LOGS)/abstract.log flow/abstract.tcl

handoff-netlists: handoff-inputs flow/netlists.tcl
	$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP).v HANDOFF_PHYSICAL_OUT=$(HANDOFF_DIR)/$(TOP)_physical.v \
	    $(PNR) -log $(HANDOFF_LOGS)/netlists.log flow/netlists.tcl

# TIMING MODELS
# One model for each mode and corner, with sign-off's Liberty list and SPEF,
# in three steps. The model is written from the copy of the SDC without
# set_driving_cell, and kept among the logs as written. A second session
# times every port flat with the committed SDC, as sign-off does. The margin
# step then moves each arc that is kinder than that flat timing onto it.
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_session = $(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_CORNER=$(call handoff_corner,$(1)) \
    HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$(call handoff_corner,$(1)).spef HANDOFF_SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing

handoff-liberty: $(addprefix handoff-liberty-,$(HANDOFF_MODELS))

$(addprefix handoff-liberty-,$(HANDOFF_MODELS)): handoff-liberty-%: handoff-model-sdc flow/handoff_timing.tcl flow/timing_model.tcl \
        flow/port_timing.tcl scripts/model_margins.py scripts/liberty_model.py scripts/port_figures.py
	rm -f $(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_LOGS)/port_timing_$*.tsv $(HANDOFF_LOGS)/register_latency_$*.tsv
	$(call handoff_session,$*) HANDOFF_SDC=$(HANDOFF_LOGS)/$(TOP)_$(call handoff_mode,$*)_model.sdc \
	    HANDOFF_OUT=$(HANDOFF_LOGS)/$(TOP)_$*_written.lib HANDOFF_SINKS=$(HANDOFF_LOGS)/register_latency_$*.tsv \
	    $(PNR) -log $(HANDOFF_LOGS)/timing_model_$*.log flow/timing_model.tcl
	$(call handoff_session,$*) HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(call handoff_mode,$*).sdc HANDOFF_PORTS=$(HANDOFF_LOGS)/port_timing_$*.tsv \
	    $(PNR) -log $(HANDOFF_LOGS)/port_timing_$*.log flow/port_timing.tcl
	$(PYTHON_EXE) scripts/model_margins.py --written $(HANDOFF_LOGS)/$(TOP)_$*_written.lib --flat $(HANDOFF_LOGS)/port_timing_$*.tsv \
	    --sinks $(HANDOFF_LOGS)/register_latency_$*.tsv --top $(TOP) --out $(HANDOFF_DIR)/$(TOP)_$*.lib \
	    --margins $(HANDOFF_LOGS)/model_margins_$*.tsv > $(HANDOFF_LOGS)/model_margins_$*.log 2>&1; \
	status=$$?; cat $(HANDOFF_LOGS)/model_margins_$*.log; exit $$status

# MODELS AGAINST SIGN-OFF
# Each port's arcs in every model beside the same figures read from sign-off's
# endpoint slacks at that mode and corner, through the flat timing of the
# model step. An arc kinder than sign-off by more than 2 ps fails, as does a
# port that sign-off times and the model or the flat timing lacks. The table
# is printed and logged, and the figures of every port go to a TSV among the
# logs. The bad inputs are the functional SS model without the arcs of
# key_valid, and the same model with the hold arcs of the input port whose
# hold arc is least pessimistic there lowered by that pessimism and 3 ps more,
# so that the arc is kinder than sign-off by more than the limit.
HANDOFF_COMPARE = $(PYTHON_EXE) scripts/compare_timing_model.py --signoff $(SIGNOFF_OUT)/timing --top $(TOP)

handoff-compare:
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_COMPARE) --ports $(HANDOFF_LOGS)/model_ports.tsv \
	    $(foreach model,$(HANDOFF_MODELS),--model $(model)=$(HANDOFF_DIR)/$(TOP)_$(model).lib --flat $(model)=$(HANDOFF_LOGS)/port_timing_$(model).tsv) \
	    > $(HANDOFF_LOGS)/compare_timing_model.log 2>&1; \
	status=$$?; cat $(HANDOFF_LOGS)/compare_timing_model.log; exit $$status

handoff-compare-fault:
	@mkdir -p $(FAULT_DIR)
	@$(PYTHON_EXE) tests/cases/drop_model_arc.py key_valid < $(HANDOFF_DIR)/$(TOP)_func_SS.lib > $(FAULT_DIR)/dropped_arc.lib
	@$(HANDOFF_COMPARE) --model func_SS=$(FAULT_DIR)/dropped_arc.lib --flat func_SS=$(HANDOFF_LOGS)/port_timing_func_SS.tsv \
	    > $(FAULT_DIR)/compare_timing_model.log 2>&1; \
	$(call expect_failure,compare_timing_model,$(FAULT_DIR)/compare_timing_model.log)
	@read -r pessimism port <<< "$$(awk -F '\t' '$$1 == "func" && $$2 == "SS" && $$6 == "min" && $$10 != "-" {print $$10, $$3}' \
	    $(HANDOFF_LOGS)/model_ports.tsv | sort -g | head -n 1)"; \
	[ -n "$$port" ] || { echo "compare_timing_model: no hold row of a compared port in $(HANDOFF_LOGS)/model_ports.tsv"; exit 1; }; \
	amount=$$(awk -v p="$$pessimism" 'BEGIN {print (p > 0 ? p : 0) + 3}'); \
	echo "lowered: hold arcs of $$port by $$amount ps, its pessimism at func SS $$pessimism ps"; \
	$(PYTHON_EXE) tests/cases/lower_model_arc.py "$$port" hold_rising $$amount < $(HANDOFF_DIR)/$(TOP)_func_SS.lib > $(FAULT_DIR)/lowered_arc.lib
	@$(HANDOFF_COMPARE) --model func_SS=$(FAULT_DIR)/lowered_arc.lib --flat func_SS=$(HANDOFF_LOGS)/port_timing_func_SS.tsv \
	    > $(FAULT_DIR)/compare_timing_model_lowered.log 2>&1; \
	$(call expect_failure,compare_timing_model,$(FAULT_DIR)/compare_timing_model_lowered.log)

# CONSTRAINTS AGAINST SIGN-OFF
# Each mode at SS and FF, at one grade (GRADE) against that grade's sign-off run, timed as a chip team would: the kit's Liberty for
# the files that sign-off's list names, the hand-off netlist, the corner's
# SPEF and the hand-off SDC. The worst setup and hold slack over all paths,
# from input ports and to output ports must lie within 1 ps of sign-off's.
# An SDC that is not plain, a message while it is read or a name that matches
# nothing fails.
# The bad inputs are the grade's functional SDC with one reference pin renamed, and
# for the plain reading the project's own functional file, which sources
# others and holds variables.
HANDOFF_SDC_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode)_$(corner)))
HANDOFF_STA       = timeout $(CHECK_PNR_SECONDS) $(STA) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# $(1) SDC folder, $(2) runs, $(3) output folder. The functional SDC is the
# grade's. A session that fails leaves no figures, which the comparison then
# reports.
define sdc_timing
mkdir -p $(3); \
for run in $(2); do \
    mode=$${run%_*}; corner=$${run#*_}; rm -f $(3)/$$run.tsv; \
    sdc=$(1)/$(TOP)_$$mode.sdc; [ $$mode = func ] && sdc=$(1)/$(TOP)_func$(GRADE_SPEED).sdc; \
    $(CHECK_ENV) TOP=$(TOP) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
        CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
        CHECK_SIGNOFF_TIMING=$(GRADE_RUN)/timing CHECK_OUT=$(3)/$$run.tsv \
        $(HANDOFF_STA) scripts/handoff_sdc_timing.tcl > $(3)/$$run.log 2>&1; \
done
endef

GRADE_SDCS = $(TOP)_func$(GRADE_SPEED) $(TOP)_shift

handoff-sdc-check:
	@echo "=== hand-off SDC of $(GRADE): $(addsuffix .sdc,$(GRADE_SDCS)) against $(GRADE_RUN)"
	@mkdir -p $(HANDOFF_LOGS)/$(GRADE)
	@$(foreach sdc,$(GRADE_SDCS),$(TCLSH) scripts/plain_sdc.tcl $(HANDOFF_DIR)/$(sdc).sdc \
	    > $(HANDOFF_LOGS)/$(GRADE)/plain_$(sdc).log 2>&1 || { echo "handoff_sdc_check: FAIL $$(tail -n 1 $(HANDOFF_LOGS)/$(GRADE)/plain_$(sdc).log)"; exit 1; };)
	@$(call sdc_timing,$(HANDOFF_DIR),$(HANDOFF_SDC_RUNS),$(HANDOFF_LOGS)/$(GRADE)/sdc_check); \
	$(PYTHON_EXE) scripts/compare_sdc_timing.py --signoff $(GRADE_RUN)/timing --runs $(HANDOFF_LOGS)/$(GRADE)/sdc_check \
	    $(HANDOFF_SDC_RUNS) > $(HANDOFF_LOGS)/$(GRADE)/sdc_check.log 2>&1; \
	$(call check_result,handoff_sdc_check,$(HANDOFF_LOGS)/$(GRADE)/sdc_check.log)

handoff-sdc-check-fault:
	@mkdir -p $(FAULT_DIR)/sdc
	@$(PYTHON_EXE) tests/cases/rename_reference_pin.py < $(HANDOFF_DIR)/$(TOP)_func$(GRADE_SPEED).sdc \
	    > $(FAULT_DIR)/sdc/$(TOP)_func$(GRADE_SPEED).sdc
	@$(call sdc_timing,$(FAULT_DIR)/sdc,func_SS,$(FAULT_DIR)/sdc); \
	$(PYTHON_EXE) scripts/compare_sdc_timing.py --signoff $(GRADE_RUN)/timing --runs $(FAULT_DIR)/sdc func_SS \
	    > $(FAULT_DIR)/sdc_check.log 2>&1; \
	$(call expect_failure,handoff_sdc_check,$(FAULT_DIR)/sdc_check.log)
	@$(TCLSH) scripts/plain_sdc.tcl $(HANDOFF_CONSTRAINTS)/func.sdc > $(FAULT_DIR)/plain_sdc.log 2>&1; \
	$(call expect_failure,plain_sdc,$(FAULT_DIR)/plain_sdc.log)

# The 1.0 GHz functional SDC in place of the 1.2 GHz one, against the 1.2 GHz
# sign-off run. Only setup may fail: hold does not depend on the period.
handoff-sdc-grade-fault: GRADE := $(lastword $(GRADES))
handoff-sdc-grade-fault:
	@$(call need_file,$(HANDOFF_DIR)/$(TOP)_func.sdc,handoff_sdc_check)
	@rm -rf $(FAULT_DIR)/sdc_grade && mkdir -p $(FAULT_DIR)/sdc_grade
	@cp $(HANDOFF_DIR)/$(TOP)_func.sdc $(FAULT_DIR)/sdc_grade/$(TOP)_func$(GRADE_SPEED).sdc
	@$(call sdc_timing,$(FAULT_DIR)/sdc_grade,func_SS,$(FAULT_DIR)/sdc_grade); \
	$(PYTHON_EXE) scripts/compare_sdc_timing.py --signoff $(GRADE_RUN)/timing --runs $(FAULT_DIR)/sdc_grade func_SS \
	    > $(FAULT_DIR)/sdc_grade_check.log 2>&1; \
	$(call expect_failure,handoff_sdc_check,$(FAULT_DIR)/sdc_grade_check.log)

# RESERVED TRACKS IN THE ABSTRACT
# The abstract against the layout's M7 track grid. The bad input is a small
# abstract over the grid of tests/cases/m7_reserved_track.def, with an
# obstruction and a pin on reserved tracks, an opening off them, M3 left
# open and a pin notch on M4 that reaches further than a pitch past its pin.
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

# PIN ACCESS
# A chip trial of the abstract in OpenROAD: the block on the grid of a die
# 8.64 um larger on every side, every signal pin tied to a port on the edge it
# faces, and a 64-bit bus laid over the block on reserved M7 tracks. Global and
# detailed routing must end with no overflow, no violation and no open net.
# The bad input is the abstract with the rule width taken off its
# obstructions, so that the notches and the openings look too narrow.
pin-access:
	@$(call need_file,$(HANDOFF_DIR)/$(TOP).lef,pin_access)
	@mkdir -p $(HANDOFF_LOGS)
	@$(CHECK_ENV) CHECK_LEF=$(HANDOFF_DIR)/$(TOP).lef CHECK_OUT=$(HANDOFF_LOGS)/pin_access $(CHECK_OPENROAD) scripts/pin_access.tcl \
	    > $(HANDOFF_LOGS)/pin_access.log 2>&1; \
	$(call check_result,pin_access,$(HANDOFF_LOGS)/pin_access.log)

pin-access-fault:
	@$(call need_file,$(HANDOFF_DIR)/$(TOP).lef,pin_access)
	@mkdir -p $(FAULT_DIR)
	@$(PYTHON_EXE) tests/cases/drop_rule_width.py < $(HANDOFF_DIR)/$(TOP).lef > $(FAULT_DIR)/no_rule_width.lef
	@$(CHECK_ENV) CHECK_LEF=$(FAULT_DIR)/no_rule_width.lef CHECK_OUT=$(FAULT_DIR)/pin_access $(CHECK_OPENROAD) scripts/pin_access.tcl \
	    > $(FAULT_DIR)/pin_access.log 2>&1; \
	$(call expect_failure,pin_access,$(FAULT_DIR)/pin_access.log)
