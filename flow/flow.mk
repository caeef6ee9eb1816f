# LAYOUT FLOW
# Each stage starts from the checkpoint of the one before. The first reads the
# netlist from synthesis and every stage reads the flow constraints, those of
# the 1.2 GHz grade unless FLOW_SDC names others.
FLOW_DIR       ?= $(BUILD)/flow
FLOW_NETLIST   ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC       ?= constraints/flow_1g2.sdc
FLOW_COMMON    := flow/common.tcl flow/settings.tcl
PLACED_DEF     := $(FLOW_DIR)/6_detail_place.def
PLACED_NETLIST := $(FLOW_DIR)/6_detail_place.v
OPENROAD       ?= openroad

FLOW_ENV = PLATFORM=$(PLATFORM) TOP=$(TOP) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_REPORTS=$(FLOW_DIR)/reports FLOW_IN=$< FLOW_OUT=$@

.PHONY: floorplan scan_swap pdn global_place spares scan_stitch detail_place check_floorplan layout_picture

floorplan:    $(FLOW_DIR)/1_floorplan.odb
scan_swap:    $(FLOW_DIR)/2_scan_swap.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
global_place: $(FLOW_DIR)/4_global_place.odb
spares:       $(FLOW_DIR)/4_spares.odb
scan_stitch:  $(FLOW_DIR)/5_scan_stitch.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb
place:        $(FLOW_DIR)/6_detail_place.odb

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/pin_plan.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/floorplan.tcl

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/scan_swap.tcl

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/pdn.tcl

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/global_place.tcl

$(FLOW_DIR)/4_spares.odb: $(FLOW_DIR)/4_global_place.odb flow/spares.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/spares.tcl

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/scan_stitch.tcl

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl flow/spare_reach.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/detail_place.tcl

$(FLOW_DIR)/2_scan_swap.def: $(FLOW_DIR)/2_scan_swap.odb
$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/6_detail_place.odb

# CHECKS
check_floorplan: $(PLACED_DEF) $(FLOW_DIR)/2_scan_swap.def scripts/check_floorplan.tcl flow/settings.tcl
	PLATFORM=$(PLATFORM) CHECK_DEF=$(PLACED_DEF) CHECK_SCAN_DEF=$(FLOW_DIR)/2_scan_swap.def \
	    $(PNR) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# PICTURE
LAYOUT_PICTURE ?= $(FLOW_DIR)/layout.png

layout_picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_init -no_splash scripts/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1

# TYPE DISABLE CELLS
# Where the placer put the type-disable register, its synchronisers and the
# select gates, against the decision registers, on the routed layout.
.PHONY: type_disable_cells

type_disable_cells: $(FLOW_DIR)/final.def scripts/type_disable_cells.tcl
	PLATFORM=$(PLATFORM) PICTURE_DEF=$< $(OPENROAD) -exit -no_init -no_splash scripts/type_disable_cells.tcl \
	    > $(FLOW_DIR)/type_disable_cells.log 2>&1 || { tail -n 20 $(FLOW_DIR)/type_disable_cells.log; exit 1; }
	@grep -E '^(core|register|synchronisers|select_gates|decision_regs) ' $(FLOW_DIR)/type_disable_cells.log

# UNIT PICTURE
# Cells coloured by unit, from the routed layout. The log holds the colour
# legend and the unit table. doc/placement_units.png is made by the second rule
# and committed.
UNIT_PICTURE     ?= $(FLOW_DIR)/unit_picture.png
UNIT_PICTURE_DEF ?= $(FLOW_DIR)/final.def

.PHONY: unit_picture unit_table readme_unit_picture

unit_picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(UNIT_PICTURE_DEF) scripts/unit_picture.tcl scripts/unit_table.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(UNIT_PICTURE_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/unit_picture.tcl > $(FLOW_DIR)/unit_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/unit_picture.log; exit 1; }

readme_unit_picture: $(UNIT_PICTURE)
	cp $< doc/placement_units.png

unit_table: $(UNIT_PICTURE_DEF) scripts/unit_table.tcl
	PLATFORM=$(PLATFORM) PICTURE_DEF=$(UNIT_PICTURE_DEF) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/unit_table.tcl > $(FLOW_DIR)/unit_table.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/unit_table.log; exit 1; }
	@grep -v '^\[INFO' $(FLOW_DIR)/unit_table.log

# SPARE PICTURE
# The spare cells of the routed layout over the SRAMs and region boxes, the
# other cells left out. The log holds the colour legend. doc/spare_cells.png is
# made by the second rule and committed.
SPARE_PICTURE     ?= $(FLOW_DIR)/spare_picture.png
SPARE_PICTURE_DEF ?= $(FLOW_DIR)/final.def

.PHONY: spare_picture readme_spare_picture

spare_picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(SPARE_PICTURE_DEF) scripts/spare_picture.tcl scripts/layout_lefs.tcl flow/settings.tcl
	@mkdir -p $(FLOW_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$(SPARE_PICTURE_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/spare_picture.tcl > $(FLOW_DIR)/spare_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/spare_picture.log; exit 1; }
	@grep -E '^(colour|spare clusters) ' $(FLOW_DIR)/spare_picture.log

readme_spare_picture: $(SPARE_PICTURE)
	cp $< doc/spare_cells.png

# CLOCK TREE, ROUTING AND FINISHING
# From the tree on, each stage also writes reports/STAGE.summary.rpt. The
# routing stage writes the SPEF of its own extraction, which the ECO reads.
FLOW_STAGES := flow/stages.tcl

.PHONY: cts global_route route eco final gds layout

cts:          $(FLOW_DIR)/7_cts.odb
global_route: $(FLOW_DIR)/8_global_route.odb
route:        $(FLOW_DIR)/9_detail_route.odb
eco:          $(FLOW_DIR)/10_eco.odb
final:        $(FLOW_DIR)/final.odb
gds:          $(FLOW_DIR)/final.gds
layout:       $(FLOW_DIR)/final.gds

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_detail_place.odb flow/cts.tcl $(FLOW_STAGES) $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/cts.tcl

$(FLOW_DIR)/8_global_route.odb: $(FLOW_DIR)/7_cts.odb flow/global_route.tcl $(FLOW_STAGES) $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/global_route.tcl

$(FLOW_DIR)/9_detail_route.odb: $(FLOW_DIR)/8_global_route.odb flow/detail_route.tcl $(FLOW_STAGES) $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/detail_route.tcl

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/9_detail_route.odb flow/eco.tcl $(FLOW_STAGES) $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/eco.tcl

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/10_eco.odb flow/finish.tcl $(FLOW_STAGES) $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR) $(PNR_LOG) flow/finish.tcl

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# GDS
# The cells' layouts come from the kit's GDS files. The SRAMs have none and
# stay empty cells, as the kit ships them.
GDS_LEFS  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The DEF is written with the database, so the GDS depends on the database: a
# target without a recipe keeps its old time in make's eyes.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram_.*' \
	    --out $@ > $(FLOW_DIR)/final_gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final_gds.log; exit 1; }

# README PICTURE
# doc/layout.png is made by this rule from the routed layout and committed.
.PHONY: readme_picture
readme_picture: $(FLOW_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM=$(PLATFORM) PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.4 \
	    $(OPENROAD) -exit -no_init -no_splash scripts/layout_picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1
