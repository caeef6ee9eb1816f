# OWN CHECKS
# Targets that sign-off does not measure. Each check prints one result line
# and fails when its target is missed or when it cannot run. own-checks runs
# them all, and own-checks-faults runs each on a bad input, where it must fail.
# The checks that read slack or a sign-off run's figures run once for each
# grade, with that grade's functional SDC and sign-off run, and write into a
# folder of the grade's name. The others do not depend on the clock period and
# run once.
#
# A second layout, such as that of a metal-only change, takes the same checks
# with FLOW_DIR, CHECK_DIR, GRADES, CONFIG and CHECK_CONSTRAINTS set to its
# own and SPARES_TAKEN to the change's table of the spares it took. A layout
# changed without restitching keeps the chain report and the scan-inserted DEF
# of the layout it was made from, given as CHECK_CHAINS and CHECK_SCAN_DEF.
include tools/checks.mk

CHECK_DIR      ?= $(BUILD)/checks
CHECK_THREADS  ?= 4
CHECK_NETLIST  ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(PLACED_NETLIST))
CHECK_CHAINS   ?= $(FLOW_DIR)/reports/5_scan_stitch.chains.rpt
CHECK_SCAN_DEF ?= $(FLOW_DIR)/2_scan_swap.def
CHECK_DB       ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb) $(FLOW_DIR)/7_cts.odb)
CHECK_CONSTRAINTS ?= constraints
SPARES_TAKEN   ?=
CHECK_RESET_NS ?= 80
MACRO_LAYOUT   ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(CONFIG)", "rb"))["files"]["def"])')
CHECK_ENV       = PLATFORM=$(PLATFORM) CHECK_DIR=$(CHECK_DIR) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS) CHECK_FUNC_SDC=$(GRADE_FUNC_SDC)
CHECK_OPENROAD  = timeout $(CHECK_PNR_SECONDS) $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS)
TOP_MAKEFILE   := $(firstword $(MAKEFILE_LIST))

# GRADES
# Each grade is a sign-off configuration, signoff/GRADE.toml, whose whole run
# is in build/signoff/GRADE. Its functional SDC, in CHECK_CONSTRAINTS, carries
# the suffix of its speed grade: func_1g2.sdc for a grade whose name ends in
# _1g2, func.sdc for the others.
GRADES         := $(TOP) $(TOP)_1g2
GRADE          ?= $(lastword $(GRADES))
GRADE_RUN       = $(BUILD)/signoff/$(GRADE)
GRADE_DIR       = $(CHECK_DIR)/$(GRADE)
GRADE_SPEED     = $(if $(filter %_1g2,$(GRADE)),_1g2)
GRADE_FUNC_SDC  = $(CHECK_CONSTRAINTS)/func$(GRADE_SPEED).sdc
# A grade without limits of its own takes those of its speed grade.
GRADE_LIMITS    = $(firstword $(wildcard signoff/$(GRADE).limits.toml) signoff/$(TOP)$(GRADE_SPEED).limits.toml)

CORNERS_CHECKED := SS FF
MODES_CHECKED   := func shift
OWN_CHECKS      := scan-shift reset-x-netlist reset-x-rtl $(addprefix clock-tree-,$(CORNERS_CHECKED)) \
                   hold-buffers slvt-share m7-reservation floorplan-final spare-tables
GRADE_CHECKS    := macro-table tier-slack power-summary

.PHONY: own-checks own-checks-grade own-checks-faults $(OWN_CHECKS) $(GRADE_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-grade GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: PASS, $(words $(OWN_CHECKS)) once and $(words $(GRADE_CHECKS)) at each of $(words $(GRADES)) grades"

own-checks-grade:
	@echo "=== own checks of $(GRADE): $(GRADE_FUNC_SDC), $(GRADE_RUN)"
	@$(call need_file,$(GRADE_FUNC_SDC),$(GRADE))
	@failed=""; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check GRADE=$(GRADE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of $(GRADE): FAIL$$failed"; exit 1; fi; \
	echo "own checks of $(GRADE): PASS, all $(words $(GRADE_CHECKS))"

# $(1) name in the result line, $(2) log, $(3) the word that passes, PASS
# unless given. Right after the tool: prints the result line, and fails unless
# the tool ended well and the line says that word.
check_result = status=$$?; \
	grep -h '^$(1)[^:]*: ' $(2) || echo "$(1): FAIL no result line, see $(2)"; \
	[ $$status -eq 0 ] && grep -q '^$(1)[^:]*: $(or $(3),PASS)' $(2)

need_file = test -f $(1) || { echo "$(2): FAIL no file $(1)"; exit 1; }

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so run-time copies give the models their names.
CELL_MODELS  := $(foreach flavour,R L SL,$(CHECK_DIR)/cells/asap7_$(flavour).v)
SRAM_MODELS  := tb/fakeram_256x128.v tb/fakeram_256x64.v

$(CHECK_DIR)/cells/asap7_%.v:
	@mkdir -p $(@D)
	cat $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
# Every chain of the stitched netlist, against the lengths of the stitch report.
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan
	@$(call need_file,$(CHECK_NETLIST),scan_shift)
	@$(call need_file,$(CHECK_CHAINS),scan_shift)
	@flops=$$(grep -cE '^\s+SDFH\w+ ' $(CHECK_NETLIST)); \
	$(call four_state_sim,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv,+chains=$(CHECK_CHAINS) +flops=$$flops) \
	    > $(CHECK_DIR)/scan/shift.log 2>&1; \
	$(call check_result,scan_shift,$(CHECK_DIR)/scan/shift.log)

# FOUR-STATE RESET
# Both resets for CHECK_RESET_NS from power-up, then an insertion with lookups
# around it, on the netlist and on the RTL.
reset-x-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/reset
	@$(call need_file,$(CHECK_NETLIST),reset_x)
	@$(call four_state_sim,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.sv,+design=$(CHECK_NETLIST) +reset_ns=$(CHECK_RESET_NS)) \
	    > $(CHECK_DIR)/reset/netlist.log 2>&1; \
	$(call check_result,reset_x,$(CHECK_DIR)/reset/netlist.log)

reset-x-rtl: $(CHECK_DIR)/cells/asap7_R.v
	@mkdir -p $(CHECK_DIR)/reset
	@$(call four_state_sim,reset_x_tb,$(CHECK_DIR)/cells/asap7_R.v $(SRAM_MODELS) $(RTL_FILES) scripts/reset_x_tb.sv,+design=RTL +reset_ns=$(CHECK_RESET_NS)) \
	    > $(CHECK_DIR)/reset/rtl.log 2>&1; \
	$(call check_result,reset_x,$(CHECK_DIR)/reset/rtl.log)

# CLOCK TREE
# Skew and insertion delay over flops and SRAM clock pins, one corner a run.
$(addprefix clock-tree-,$(CORNERS_CHECKED)): clock-tree-%:
	@mkdir -p $(CHECK_DIR)/timing
	@$(call need_file,$(CHECK_DB),clock_tree)
	@$(CHECK_ENV) CHECK_CORNER=$* CHECK_DB=$(CHECK_DB) $(CHECK_PNR) scripts/clock_tree.tcl \
	    > $(CHECK_DIR)/timing/clock_tree_$*.log 2>&1; \
	$(call check_result,clock_tree,$(CHECK_DIR)/timing/clock_tree_$*.log)

# CELLS AND WIRES
hold-buffers slvt-share m7-reservation:
	@mkdir -p $(CHECK_DIR)/layout
	@$(call need_file,$(CHECK_DB),$(subst -,_,$@))
	@$(CHECK_ENV) CHECK_DB=$(CHECK_DB) $(CHECK_PNR) scripts/$(subst -,_,$@).tcl > $(CHECK_DIR)/layout/$@.log 2>&1; \
	$(call check_result,$(subst -,_,$@),$(CHECK_DIR)/layout/$@.log)

# SRAM TABLE
# Clock arrival and worst slack of each SRAM in every mode at both corners, on
# the layout that sign-off times and with its parasitics, held against its report.
# Each SRAM's clock gate with its enable slack and the clock pin slew, in func at SS.
MACRO_ROWS = $(foreach mode,$(MODES_CHECKED),$(foreach corner,$(CORNERS_CHECKED),$(GRADE_DIR)/macro/$(mode)_$(corner).tsv))

# $(1) layout, $(2) folder of sign-off's SPEF files or none, $(3) output folder
define macro_rows
mkdir -p $(3); \
rm -f $(3)/*.tsv; \
for mode in $(MODES_CHECKED); do \
    for corner in $(CORNERS_CHECKED); do \
        $(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(1) CHECK_SPEF_DIR=$(2) CHECK_LIBERTY_DIR=$(2)/../liberty \
        CHECK_OUT=$(3)/$${mode}_$${corner}.tsv $(CHECK_PNR) scripts/macro_timing.tcl > $(3)/$${mode}_$${corner}.log 2>&1 \
        || { echo "macro_table: FAIL no rows for $$mode $$corner, see $(3)/$${mode}_$${corner}.log"; exit 1; }; \
    done; \
done
endef

macro-table:
	@$(call need_file,$(MACRO_LAYOUT),macro_table)
	@$(call need_file,$(GRADE_RUN)/report.json,macro_table)
	@$(call macro_rows,$(MACRO_LAYOUT),$(GRADE_RUN)/parasitics,$(GRADE_DIR)/macro)
	@python3 scripts/macro_table.py $(GRADE_DIR)/macro_table $(GRADE_RUN)/report.json $(MACRO_ROWS)

# BAD INPUTS
# Each check on an input with one known fault. A fault target passes only when
# the check runs to its result line and that line says FAIL.
FAULT_DIR      := $(CHECK_DIR)/faults
FAULT_RESET_NS ?= 60
FAULTS         := scan-shift-fault reset-x-fault clock-tree-fault hold-buffers-fault slvt-share-fault \
                  m7-reservation-fault macro-table-fault scan-shift-lockup-fault check-floorplan-fault tier-slack-fault \
                  macro-table-gate-fault power-summary-fault power-summary-goal-fault spare-cells-fault spare-sizing-fault \
                  spare-taken-fault

.PHONY: $(FAULTS)

own-checks-faults:
	@failed=""; \
	for fault in $(FAULTS); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "own check faults: FAIL$$failed"; exit 1; fi; \
	echo "own check faults: PASS, every check failed on its bad input"

# $(1) name in the result line, $(2) log. Right after the tool.
expect_failure = status=$$?; \
	grep -h '^$(1)[^:]*: ' $(2) || echo "$(1): no result line, see $(2)"; \
	if [ $$status -ne 0 ] && grep -q '^$(1)[^:]*: FAIL' $(2) && ! grep -q '^$(1)[^:]*: PASS' $(2); then \
	    echo "fault seen: $(1) failed on its bad input"; \
	else \
	    echo "fault missed: $(1) did not fail on its bad input"; exit 1; \
	fi

# One flop cut out of a chain.
scan-shift-fault: $(CELL_MODELS)
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/break_scan_chain.py < $(CHECK_NETLIST) > $(FAULT_DIR)/broken_chain.v
	@flops=$$(grep -cE '^\s+SDFH\w+ ' $(CHECK_NETLIST)); \
	$(call four_state_sim,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(FAULT_DIR)/broken_chain.v scripts/scan_shift_tb.sv,+chains=$(CHECK_CHAINS) +flops=$$flops) \
	    > $(FAULT_DIR)/scan_shift.log 2>&1; \
	$(call expect_failure,scan_shift,$(FAULT_DIR)/scan_shift.log)

# Every lockup latch turned into a buffer. In phase the chains may still shift,
# but with either clock a quarter period late a chain that changes clock must
# lose or repeat a bit.
scan-shift-lockup-fault: $(CELL_MODELS)
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/bypass_lockups.py < $(CHECK_NETLIST) > $(FAULT_DIR)/bypassed_lockups.v
	@flops=$$(grep -cE '^\s+SDFH\w+ ' $(CHECK_NETLIST)); \
	$(call four_state_sim,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(FAULT_DIR)/bypassed_lockups.v scripts/scan_shift_tb.sv,+chains=$(CHECK_CHAINS) +flops=$$flops) \
	    > $(FAULT_DIR)/scan_shift_lockups.log 2>&1; \
	$(call expect_failure,scan_shift,$(FAULT_DIR)/scan_shift_lockups.log)

# An unknown value forced into the flop behind dec_valid. The reset is made
# long enough for the unchanged netlist to pass first, so that the failure
# belongs to the fault.
reset-x-fault: $(CELL_MODELS)
	@mkdir -p $(FAULT_DIR)
	@$(call four_state_sim,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.sv,+design=$(CHECK_NETLIST) +reset_ns=$(FAULT_RESET_NS)) \
	    > $(FAULT_DIR)/reset_x_clean.log 2>&1; \
	$(call check_result,reset_x,$(FAULT_DIR)/reset_x_clean.log)
	@python3 tests/cases/force_x.py < $(CHECK_NETLIST) > $(FAULT_DIR)/forced_x.v
	@$(call four_state_sim,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(FAULT_DIR)/forced_x.v scripts/reset_x_tb.sv,+design=forced_x.v +reset_ns=$(FAULT_RESET_NS)) \
	    > $(FAULT_DIR)/reset_x.log 2>&1; \
	$(call expect_failure,reset_x,$(FAULT_DIR)/reset_x.log)

# The first SRAM clocked through twelve more buffers, at SS, and at FF where it
# must also fall out of the lead window.
clock-tree-fault:
	@mkdir -p $(FAULT_DIR)
	@$(CHECK_ENV) CHECK_DB=$(CHECK_DB) FAULT_DB=$(FAULT_DIR)/late_macro_clock$(suffix $(CHECK_DB)) \
	    $(CHECK_PNR) tests/cases/delay_macro_clock.tcl > $(FAULT_DIR)/late_macro_clock.log 2>&1
	@$(CHECK_ENV) CHECK_CORNER=SS CHECK_DB=$(FAULT_DIR)/late_macro_clock$(suffix $(CHECK_DB)) $(CHECK_PNR) scripts/clock_tree.tcl \
	    > $(FAULT_DIR)/clock_tree.log 2>&1; \
	$(call expect_failure,clock_tree,$(FAULT_DIR)/clock_tree.log)
	@$(CHECK_ENV) CHECK_CORNER=FF CHECK_DB=$(FAULT_DIR)/late_macro_clock$(suffix $(CHECK_DB)) $(CHECK_PNR) scripts/clock_tree.tcl \
	    > $(FAULT_DIR)/clock_tree_FF.log 2>&1; \
	$(call expect_failure,clock_tree,$(FAULT_DIR)/clock_tree_FF.log)
	@grep -h '^FAIL lead: ' $(FAULT_DIR)/clock_tree_FF.log \
	    || { echo "fault missed: the late SRAM clock left the lead window, see $(FAULT_DIR)/clock_tree_FF.log"; exit 1; }

# Small layouts: a third of the cell area in hold cells, three SLVT cells in
# five, and a wire, a via and a pin on reserved M7 tracks.
hold-buffers-fault slvt-share-fault m7-reservation-fault: %-fault:
	@mkdir -p $(FAULT_DIR)
	@$(CHECK_ENV) CHECK_DB=$(FAULT_LAYOUT_$*) $(CHECK_PNR) scripts/$(subst -,_,$*).tcl \
	    > $(FAULT_DIR)/$*.log 2>&1; \
	$(call expect_failure,$(subst -,_,$*),$(FAULT_DIR)/$*.log)

FAULT_LAYOUT_hold-buffers   := tests/cases/hold_buffer_area.def
FAULT_LAYOUT_slvt-share     := tests/cases/slvt_share.def
FAULT_LAYOUT_m7-reservation := tests/cases/m7_reserved_track.def

# A sign-off report whose worst slacks lie 50 ps from the table's own. Any
# other FAIL line, such as a clock gate fault, means the offset went unseen.
macro-table-fault:
	@$(call macro_rows,$(CHECK_DB),none,$(FAULT_DIR)/macro)
	@rm -rf $(FAULT_DIR)/signoff_offset
	@python3 tests/cases/fake_signoff_report.py 50 $(CHECK_DB) $(FAULT_DIR)/signoff_offset $(FAULT_DIR)/macro/*.tsv
	@python3 scripts/macro_table.py $(FAULT_DIR)/macro_table $(FAULT_DIR)/signoff_offset/report.json $(FAULT_DIR)/macro/*.tsv \
	    > $(FAULT_DIR)/macro_table.log 2>&1; \
	$(call expect_failure,macro_table,$(FAULT_DIR)/macro_table.log)
	@grep -q '^macro_table: FAIL .*disagreements with' $(FAULT_DIR)/macro_table.log \
	    && ! grep '^FAIL ' $(FAULT_DIR)/macro_table.log | grep -qv 'ps at sign-off$$' \
	    || { echo "fault missed: macro_table failed for more than the offset, see $(FAULT_DIR)/macro_table.log"; exit 1; }

# A copy of the layout with a buffer between the first SRAM's clock gate and
# its clock pin, against a sign-off report that agrees with the table. The
# table must fail on the missing gate and on nothing else.
macro-table-gate-fault:
	@mkdir -p $(FAULT_DIR)
	@$(CHECK_ENV) CHECK_DB=$(CHECK_DB) FAULT_DB=$(FAULT_DIR)/buffered_macro_clock$(suffix $(CHECK_DB)) FAULT_STAGES=1 \
	    $(CHECK_PNR) tests/cases/delay_macro_clock.tcl > $(FAULT_DIR)/buffered_macro_clock.log 2>&1 \
	    || { echo "macro_table: FAIL the bad input was not written, see $(FAULT_DIR)/buffered_macro_clock.log"; exit 1; }
	@$(call macro_rows,$(FAULT_DIR)/buffered_macro_clock$(suffix $(CHECK_DB)),none,$(FAULT_DIR)/macro_gate)
	@rm -rf $(FAULT_DIR)/signoff_agreeing
	@python3 tests/cases/fake_signoff_report.py 0 $(CHECK_DB) $(FAULT_DIR)/signoff_agreeing $(FAULT_DIR)/macro_gate/*.tsv
	@python3 scripts/macro_table.py $(FAULT_DIR)/macro_table_gate $(FAULT_DIR)/signoff_agreeing/report.json \
	    $(FAULT_DIR)/macro_gate/*.tsv > $(FAULT_DIR)/macro_table_gate.log 2>&1; \
	$(call expect_failure,macro_table,$(FAULT_DIR)/macro_table_gate.log)
	@grep -q '^macro_table: FAIL clock gate faults on 1 of' $(FAULT_DIR)/macro_table_gate.log \
	    || { echo "fault missed: macro_table failed for another reason, see $(FAULT_DIR)/macro_table_gate.log"; exit 1; }

# Copies of the placed layout: chains 0 and 1 trade a piece of 300 flops for
# one of 10, a lockup latch on the capturing clock, a latch outside the chains,
# a scan input on a net that drives an output port, unconnected buffers that
# lift the utilisation by 1.5 points, a spare gate's output wired, a spare flop
# on a clock gate, a spare cell out of K, a logic cell far from every spare
# cluster, a spare flop at a chain end, and D's spare clusters taken out. Each
# copy must fail its own check and pass every other.
FLOORPLAN_FAULTS := unbalanced_chains:chain_balance lockup_clock:chain_lockups stray_latch:full_scan \
                    scan_on_port_net:scan_port_nets crowded_core:utilisation spare_output_wired:spare_mix \
                    gated_spare_clock:spare_clocks key_spare_outside:spare_other_regions far_cell:spare_reach \
                    spare_chain_end:spare_chain_ends no_decision_spares:spare_decision_region

# $(1) layout:check pairs, $(2) settings of the floorplan check. Each layout
# in FAULT_DIR must fail its check and pass every other.
define floorplan_faults
missed=0; \
for fault in $(1); do \
    layout=$${fault%%:*}; check=$${fault##*:}; log=$(FAULT_DIR)/check_floorplan_$$layout.log; \
    $(CHECK_ENV) $(2) CHECK_DEF=$(FAULT_DIR)/$$layout.def CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) \
        $(CHECK_PNR) scripts/check_floorplan.tcl > $$log 2>&1; \
    status=$$?; \
    grep -h "^FAIL $$check: " $$log || echo "$$check: no result line, see $$log"; \
    others=$$(grep '^FAIL ' $$log | grep -vc "^FAIL $$check: "); \
    if [ $$status -ne 0 ] && grep -q "^FAIL $$check: " $$log && [ $$others -eq 0 ]; then \
        echo "fault seen: $$check failed on $$layout.def"; \
    else \
        echo "fault missed: $$check on $$layout.def, exit $$status, $$others other failures"; missed=1; \
    fi; \
done; \
exit $$missed
endef

check-floorplan-fault:
	@mkdir -p $(FAULT_DIR)
	@$(call need_file,$(PLACED_DEF),check_floorplan)
	@$(call need_file,$(CHECK_SCAN_DEF),check_floorplan)
	@$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) FAULT_DIR=$(FAULT_DIR) $(CHECK_PNR) tests/cases/floorplan_faults.tcl \
	    > $(FAULT_DIR)/floorplan_faults.log 2>&1 || { echo "check_floorplan: no bad layouts, see $(FAULT_DIR)/floorplan_faults.log"; exit 1; }
	@$(call floorplan_faults,$(FLOORPLAN_FAULTS))

# SPARES TAKEN
# The floorplan check's rules on spares taken, on the finished layout and the
# table of its spares taken: a metal-only change's own, or release 1.5's
# layout with the hand-made table tests/cases/spares_taken.tsv, which
# tests/cases/spare_taken_faults.tcl wires in. The layout as the table records
# must pass every rule; one taken gate input put back on its tie net must fail
# spare_taken alone, and one untaken gate input moved onto a net of the change
# spare_mix alone.
FAULT_SPARES_TAKEN ?= $(or $(SPARES_TAKEN),tests/cases/spares_taken.tsv)
SPARE_TAKEN_FAULTS := taken_spare_off_net:spare_taken untaken_spare_wired:spare_mix

.PHONY: spare-taken-fault

spare-taken-fault:
	@mkdir -p $(FAULT_DIR)
	@$(call need_file,$(FLOW_DIR)/final.def,check_floorplan)
	@$(call need_file,$(CHECK_SCAN_DEF),check_floorplan)
	@$(call need_file,$(FAULT_SPARES_TAKEN),check_floorplan)
	@$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPARES_TAKEN=$(FAULT_SPARES_TAKEN) FAULT_DIR=$(FAULT_DIR) \
	    $(CHECK_PNR) tests/cases/spare_taken_faults.tcl > $(FAULT_DIR)/spare_taken_faults.log 2>&1 \
	    || { echo "check_floorplan: no bad layouts, see $(FAULT_DIR)/spare_taken_faults.log"; exit 1; }
	@log=$(FAULT_DIR)/check_floorplan_spares_wired.log; \
	$(CHECK_ENV) CHECK_FINISHED=1 CHECK_SPARES_TAKEN=$(FAULT_SPARES_TAKEN) CHECK_DEF=$(FAULT_DIR)/spares_wired.def \
	    CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) $(CHECK_PNR) scripts/check_floorplan.tcl > $$log 2>&1 \
	    && ! grep -q '^FAIL' $$log && grep -h '^PASS spare_taken: ' $$log \
	    && echo "fault control: the layout wired as $(FAULT_SPARES_TAKEN) records passes every rule" \
	    || { echo "fault missed: the layout wired as $(FAULT_SPARES_TAKEN) records does not pass, see $$log"; exit 1; }
	@$(call floorplan_faults,$(SPARE_TAKEN_FAULTS),CHECK_FINISHED=1 CHECK_SPARES_TAKEN=$(FAULT_SPARES_TAKEN))

# R TO D SLACK BY TIER
# Worst setup slack at SS from each tier's read registers and key copy, and
# from the type select's synchronisers, to the decision registers, with
# sign-off's SPEF. Release 1.1's figures (run 15) are printed beside them.
# With SPARES_TAKEN the type select's row also starts from the second-stage
# spare flops of the table, and their own worst path is printed.
TIER_DIR        = $(GRADE_DIR)/tiers
TIER_REFERENCE := tier1=121.2 tier2=153.8 tier3=183.8

tier-slack:
	@$(call need_file,$(GRADE_RUN)/parasitics/SS.spef,tier_slack)
	@mkdir -p $(TIER_DIR)
	@$(CHECK_ENV) CHECK_SPARES_TAKEN=$(SPARES_TAKEN) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(GRADE_RUN)/parasitics/SS.spef \
	    CHECK_OUT=$(TIER_DIR)/slack.tsv $(CHECK_PNR) scripts/tier_slack.tcl > $(TIER_DIR)/slack.log 2>&1 \
	    || { echo "tier_slack: FAIL no rows, see $(TIER_DIR)/slack.log"; exit 1; }
	@$(if $(SPARES_TAKEN),grep -h '^type_select s' $(TIER_DIR)/slack.log,true)
	@python3 scripts/tier_slack.py $(TIER_DIR)/slack.tsv $(TIER_REFERENCE) > $(TIER_DIR)/compare.log 2>&1; \
	status=$$?; grep -v '^tier_slack:' $(TIER_DIR)/compare.log; (exit $$status); \
	$(call check_result,tier_slack,$(TIER_DIR)/compare.log)

# Tier 1's slack moved 300 ps down, below zero.
tier-slack-fault:
	@$(call need_file,$(TIER_DIR)/slack.tsv,tier_slack)
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/shift_tier_slack.py tier1 300 < $(TIER_DIR)/slack.tsv > $(FAULT_DIR)/tier_slack.tsv
	@python3 scripts/tier_slack.py $(FAULT_DIR)/tier_slack.tsv $(TIER_REFERENCE) > $(FAULT_DIR)/tier_slack.log 2>&1; \
	$(call expect_failure,tier_slack,$(FAULT_DIR)/tier_slack.log)

# Every SRAM clock pin of the sign-off run free-running, 2e9 toggles a second,
# as if each clock gate were open in every cycle.
power-summary-fault:
	@$(call need_file,$(GRADE_RUN)/activity/activity.tcl,power_summary)
	@rm -rf $(FAULT_DIR)/ungated_sram_clocks
	@python3 tests/cases/ungate_sram_clocks.py $(GRADE_RUN) $(FAULT_DIR)/ungated_sram_clocks
	@python3 scripts/power_summary.py $(FAULT_DIR)/ungated_sram_clocks '$(POWER_GOAL_MW)' > $(FAULT_DIR)/power_summary.log 2>&1; \
	$(call expect_failure,power_summary,$(FAULT_DIR)/power_summary.log)

# The sign-off run against a goal of 0.1 mW.
power-summary-goal-fault:
	@$(call need_file,$(GRADE_RUN)/report.json,power_summary)
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/power_summary.py $(GRADE_RUN) 0.1 > $(FAULT_DIR)/power_summary_goal.log 2>&1; \
	$(call expect_failure,power_summary,$(FAULT_DIR)/power_summary_goal.log)
	@grep -q '^power_summary: FAIL .* over the 0.1 mW goal' $(FAULT_DIR)/power_summary_goal.log \
	    || { echo "fault missed: power_summary failed for another reason, see $(FAULT_DIR)/power_summary_goal.log"; exit 1; }

# The full-rate run's instance power with the first SRAM 0.1 mW below its
# specified power. At the line rate the gated 256x128 SRAMs are below it
# already, so this fault takes the full-rate run and make power-full-rate runs
# it, not own-checks-faults.
.PHONY: sram-power-floor-fault

sram-power-floor-fault:
	@$(call need_file,$(FULL_RATE_RUN)/power/instances.tsv,sram_power_floor)
	@mkdir -p $(FAULT_DIR)/low_sram_power/power
	@python3 tests/cases/lower_sram_power.py < $(FULL_RATE_RUN)/power/instances.tsv > $(FAULT_DIR)/low_sram_power/power/instances.tsv
	@python3 scripts/sram_power_floor.py $(FAULT_DIR)/low_sram_power > $(FAULT_DIR)/sram_power_floor.log 2>&1; \
	$(call expect_failure,sram_power_floor,$(FAULT_DIR)/sram_power_floor.log)

# SPARE CELLS
# Every spare cell with its clock leaf, its clock arrival at both corners and
# its place in the scan chains, and the spares that release 1.1's type disable
# would take, from the routed layout with the flow's own extraction (extracted
# by the check where the layout has no final.spef). The tables go to the
# check's folder; with SPARE_DOCS=doc they replace the committed ones. With
# SPARES_TAKEN the spare list marks the spares taken and counts those left,
# the sizing is a report on the spares left that fails no target, and the
# table itself is written out as spares_taken.rst.
SPARE_DIR   = $(CHECK_DIR)/spares
SPARE_DB   ?= $(FLOW_DIR)/final.odb
SPARE_SPEF ?= $(wildcard $(FLOW_DIR)/final.spef)
SPARE_DOCS ?= $(SPARE_DIR)

.PHONY: spare-tables spare-cells-fault spare-sizing-fault

spare-tables:
	@$(call need_file,$(SPARE_DB),spare_cells)
	@$(if $(SPARE_SPEF),$(call need_file,$(SPARE_SPEF),spare_cells),true)
	@$(call need_file,$(CHECK_CHAINS),spare_cells)
	@$(if $(SPARES_TAKEN),$(call need_file,$(SPARES_TAKEN),spare_cells),true)
	@mkdir -p $(SPARE_DIR)
	@for corner in $(CORNERS_CHECKED); do \
	    $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_DB=$(SPARE_DB) CHECK_SPEF=$(SPARE_SPEF) CHECK_OUT=$(SPARE_DIR)/cells_$$corner.tsv \
	        $(CHECK_PNR) scripts/spare_cells.tcl > $(SPARE_DIR)/cells_$$corner.log 2>&1 \
	        || { echo "spare_cells: FAIL no rows at $$corner, see $(SPARE_DIR)/cells_$$corner.log"; exit 1; }; \
	done
	@python3 scripts/spare_cells.py $(SPARE_DOCS)/spare_cells.rst $(CHECK_CHAINS) $(foreach corner,$(CORNERS_CHECKED),$(SPARE_DIR)/cells_$(corner).tsv) \
	    $(SPARES_TAKEN) > $(SPARE_DIR)/cells.log 2>&1; \
	status=$$?; grep -h '^FAIL ' $(SPARE_DIR)/cells.log; (exit $$status); \
	$(call check_result,spare_cells,$(SPARE_DIR)/cells.log)
	@python3 scripts/spare_sizing.py $(SPARE_DOCS)/spare_sizing.rst $(SPARE_DIR)/cells_SS.tsv $(SPARES_TAKEN) > $(SPARE_DIR)/sizing.log 2>&1; \
	status=$$?; grep -v '^spare_sizing:' $(SPARE_DIR)/sizing.log; (exit $$status); \
	$(call check_result,spare_sizing,$(SPARE_DIR)/sizing.log,$(if $(SPARES_TAKEN),REPORT,PASS))
	@if [ -n "$(SPARES_TAKEN)" ]; then \
	    python3 scripts/spares_taken.py $(SPARE_DOCS)/spares_taken.rst $(SPARES_TAKEN) > $(SPARE_DIR)/taken.log 2>&1; \
	    $(call check_result,spares_taken,$(SPARE_DIR)/taken.log); \
	fi

# Both corners' spare lists with the first spare flop out of every chain.
spare-cells-fault:
	@$(call need_file,$(SPARE_DIR)/cells_SS.tsv,spare_cells)
	@mkdir -p $(FAULT_DIR)
	@for corner in $(CORNERS_CHECKED); do \
	    python3 tests/cases/unchain_spare.py < $(SPARE_DIR)/cells_$$corner.tsv > $(FAULT_DIR)/spares_unchained_$$corner.tsv || exit 1; \
	done
	@python3 scripts/spare_cells.py $(FAULT_DIR)/spare_cells.rst $(CHECK_CHAINS) \
	    $(foreach corner,$(CORNERS_CHECKED),$(FAULT_DIR)/spares_unchained_$(corner).tsv) > $(FAULT_DIR)/spare_cells.log 2>&1; \
	$(call expect_failure,spare_cells,$(FAULT_DIR)/spare_cells.log)
	@grep -h '^FAIL ' $(FAULT_DIR)/spare_cells.log
	@[ "$$(grep -c '^FAIL ' $(FAULT_DIR)/spare_cells.log)" = 1 ] && grep -q '^FAIL spare[0-9]*_flop_[0-9]*: no scan chain$$' $(FAULT_DIR)/spare_cells.log \
	    || { echo "fault missed: spare_cells failed for another reason, see $(FAULT_DIR)/spare_cells.log"; exit 1; }

# The spare list without the four clusters in D and without the pclk flops.
# The decision gates and the type register must fail; the select and the
# synchronisers may, since they too take spares of D's clusters.
spare-sizing-fault:
	@$(call need_file,$(SPARE_DIR)/cells_SS.tsv,spare_sizing)
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/drop_spares.py < $(SPARE_DIR)/cells_SS.tsv > $(FAULT_DIR)/spares_dropped.tsv
	@python3 scripts/spare_sizing.py $(FAULT_DIR)/spare_sizing.rst $(FAULT_DIR)/spares_dropped.tsv > $(FAULT_DIR)/spare_sizing.log 2>&1; \
	$(call expect_failure,spare_sizing,$(FAULT_DIR)/spare_sizing.log)
	@grep -h '^FAIL ' $(FAULT_DIR)/spare_sizing.log
	@failed="$$(grep '^FAIL ' $(FAULT_DIR)/spare_sizing.log | cut -d: -f1 | sed 's/^FAIL //' | sort | tr '\n' ,)"; \
	case "$$failed" in \
	    "decision gates,"*"type register,"*) ;; \
	    *) echo "fault missed: spare_sizing did not fail the decision gates and the type register, see $(FAULT_DIR)/spare_sizing.log"; exit 1;; \
	esac; \
	others="$$(echo "$$failed" | tr , '\n' | grep -v -x -e '' -e 'decision gates' -e 'type register' -e 'type select' -e 'synchronisers')"; \
	[ -z "$$others" ] || { echo "fault missed: spare_sizing failed on parts that take no spare of D or no pclk flop: $$others"; exit 1; }

# FLOORPLAN AND SCAN ON THE FINISHED LAYOUT
# The CI script's targets once more after the tree, repair and routing, which
# add cells to the chains' nets. Utilisation is printed and not judged there,
# since its band holds the placed design. With SPARES_TAKEN the spare rules
# hold the taken spares to the table and count the spares left.
floorplan-final:
	@$(call need_file,$(FLOW_DIR)/final.def,check_floorplan)
	@$(call need_file,$(CHECK_SCAN_DEF),check_floorplan)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) CHECK_FINISHED=1 CHECK_SPARES_TAKEN=$(SPARES_TAKEN) CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) \
	    $(CHECK_PNR) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_final.log 2>&1; \
	status=$$?; grep -E '^(FAIL|MISS|INFO utilisation)' $(CHECK_DIR)/floorplan_final.log; \
	if [ $$status -eq 0 ] && ! grep -q '^FAIL' $(CHECK_DIR)/floorplan_final.log; then \
	    echo "check_floorplan: PASS $$(grep -c '^PASS' $(CHECK_DIR)/floorplan_final.log) targets on the finished layout"; \
	else echo "check_floorplan: FAIL see $(CHECK_DIR)/floorplan_final.log"; exit 1; fi
