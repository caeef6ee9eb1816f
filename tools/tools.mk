# TOOL COMMANDS
PNR     := laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG  = -log $(basename $@).log

# The team's tools must be on the path before CI starts.
TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TEAM_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; \
	echo "tools: $(TEAM_TOOLS) found"

# SYNTHESIS
# TIER1_SLOTS left empty keeps the RTL's own value.
SYNTH_DIR   ?= $(BUILD)/synth
SYNTH_FLOW  ?= constraints/flow_1g2.sdc
SYNTH_SDC   := $(SYNTH_FLOW) constraints/common.sdc constraints/core_ports.sdc
TIER1_SLOTS ?=

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(PLATFORM) $(SYNTH_DIR) $(TOP) $(THREADS) '$(TIER1_SLOTS)' $(SYNTH_FLOW) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log || true

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level down. The netlist has its scan chains stitched: scan_en is held at 0 and the chain outputs
# are compared in neither design.
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR      = $(realpath $(BUILD))/eqcheck
EQ_WALL_S  ?= 3600
EQ_LIBS     = $(foreach vt,LVT RVT SLVT, \
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(PLATFORM)/lib/NLDM/fakeram_256x128.lib \
              $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/$(TOP).v
	test -f "$(EQ_NETLIST)" || { echo "no netlist to prove: '$(EQ_NETLIST)'"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(if $(TIER1_SLOTS),-G TIER1_SLOTS=$(TIER1_SLOTS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(TOP) scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 20 eqcheck.log; exit $$status
