# PLATFORM
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set vt_tags {R L SL}

# FLOORPLAN
# The outline is fixed. It was sized for 52% utilisation by the macros and the
# scan-inserted cells at an aspect of 2:1, so new cells move the utilisation
# and never the outline.
set core_width 312.876             ;# 5794 sites
set core_height 155.52             ;# 576 rows
set core_margin 2.16               ;# die edge to core, 8 rows
set macro_channel 8.0              ;# least channel between the macros of a pair
set macro_name_rule {tier(\d+)\D*?table\D*?(\d+)\D*?slot\D*?(\d+)}
set band_tier1_limit 8             ;# above this many tier-1 macros, tier 3 leaves the band
# The band's lowest read data pins stand 48 nm above its edge, within M4
# spacing of a macro right below, so tier 3 keeps 8 rows clear of the band.
set strip_gap 2.16
set macro_halo 1.0                 ;# rows kept clear around each macro
set row_min_width 5.0              ;# narrower row pieces beside macros reach no VDD and VSS strap pair
set tap_distance 25

# ROUTING LAYERS
set signal_layers M2-M7            ;# M1 holds the cell pins
set clock_layers M4-M7

# M7 RESERVATION
set reserved_layer M7
set reserved_period 3              ;# one track in three
set reserved_phase 0               ;# first reserved track is track 0 of the layer's grid

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {key_*}
set pins_east {dec_*}
set pins_south {apb_* irq clk rst_n pclk presetn test_mode scan_*}
set pin_clock clk
set pin_plan pin_plan.tcl             ;# release 1.0's pins, written by scripts/pin_plan.py
set pin_corner_clearance 3.0
set pin_access_end 1               ;# abstract's pin notches reach this many pitches past the pin

# POWER GRID
set rail_width 0.018
set strap_m9_width 1.6
set strap_m9_pitch 6.912           ;# 36 reservation periods, a twelfth of the macro column pitch
set strap_m8_width 1.6             ;# over the macros only
set strap_m8_pitch 10.752
set supply_pin_layer M9
set macro_stack_columns {fakeram_256x64 3}  ;# stack columns under each strap, one where not named
set macro_stack_column_periods 2   ;# reservation periods between stack columns
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# GLOBAL PLACEMENT
set place_density 0.55
set place_seed 1

# REGIONS
# Registers fenced in exclusive regions, each found by the name patterns of its
# members (sequential cells alone). flow/global_place.tcl derives each box from
# the floorplan and a first placement and prints the derivation; no box is
# typed in. Clock and repair buffers join no group, and each box keeps a
# channel from the macros, the core edge and the other boxes.
set region_density 0.5             ;# member area over box area
set region_channel 2.16            ;# um between a box and a macro, the core edge or another box (8 rows)
set region_cone_levels 3           ;# logic levels that count as the cells a group feeds or is fed by
# D: the decision registers, beside the tier select that feeds them
set region_decision {u_lookup.dec_* u_lookup.res_valid*}
# K: the key registers and the local copies of key_ready, between the west edge and the hash logic
set region_key {u_lookup.k_* u_lookup.k_ready_copy*}
set region_key_ports {key_*}       ;# ports whose pins K's box leans toward
# H: the hash registers, beside K on the hash logic's side
set region_hash {u_lookup.h_bucket*}

# SPARE CELLS
# Clusters of spare cells for metal-only changes, laid in after global
# placement by flow/spares.tcl. Each line gives a role, its cell and how many a
# cluster holds. Every input is tied low from the cluster's own tie cell and no
# output is connected. Cells are named PREFIX<cluster>_<role>_<index>.
set spare_prefix spare
set spare_cluster {
  flop SDFHx1_ASAP7_75t_L   2
  nand NAND2x1_ASAP7_75t_L  2
  nor  NOR2x1_ASAP7_75t_L   2
  inv  INVx1_ASAP7_75t_L    2
  ao22 AO22x1_ASAP7_75t_L   1
  oa21 OA21x2_ASAP7_75t_L   1
  xor  XOR2x1_ASAP7_75t_L   1
  buf  BUFx2_ASAP7_75t_L    1
  hold HB1xp67_ASAP7_75t_R  1
  tie  TIELOx1_ASAP7_75t_L  1
}
set spare_tie_role tie
set spare_flop_role flop
set spare_area_share 1.9           ;# percent of the function cells' area, which sets how many clusters go by density
set spare_reach 30.0               ;# um, Manhattan, from any function cell to its nearest cluster
set spare_reach_margin 4.0         ;# um kept back for legalisation when the clusters are laid out
set spare_bin 1.08                 ;# um, bins of cells counted together when a cluster is placed for reach
set spare_grid 2.7                 ;# um, pitch of the places tried for such a cluster
set spare_region_clusters {D 4 K 1 H 1}
set spare_apb_cells {u_control.u_apb.*}
set spare_apb_clusters {pclk 4 clk 3}     ;# two pclk clusters for a register like the type disable, two for a second change

# SCAN
set scan_chains 8
set scan_clocks {clk pclk}        ;# chains of the first clock take the lowest scan port numbers
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_unmapped_sequential {^(DFF|DHL|DLL|SDFL)}
set scan_chain_balance 0.10        ;# each chain within this share of the mean length
set scan_band_height 10.8          ;# serpentine band of the chain order
set scan_enable_fanout 64          ;# most pins on scan_en itself once it is buffered
set scan_sync_first_stage {\.meta_q}
set scan_lockup_cell DLLx1         ;# open while its clock is low
set scan_tap_cell BUFx2            ;# chain tap beside a flop that drives an output port
# Flops whose paths carry crossing exceptions launch no lockup path.
set scan_lockup_avoid {\.meta_q|_queue\.g_word}

# DECISION PORTS
# Each decision port gets a port buffer of at least this cell at its pin, and
# one buffer on the long wire from D to it, of the size and at the place along
# the wire that bring the port's data earliest.
set decision_ports {dec_*}
set decision_port_buffer BUFx4_ASAP7_75t_L
set decision_wire_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set decision_wire_buffer_places {0.0 0.33 0.5}  ;# shares of the way from beside D to the port buffer

# DETAILED PLACEMENT
set detail_max_displacement {40 20}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_wire_layer M5              ;# clock trunks are estimated on M5
set cts_max_skew 20                ;# ps over the flops alone, which leaves the rest of the budget to the SRAM lead
set macro_clock_pin clk
set sram_gate_pattern ICGx*_ASAP7_75t_*  ;# each SRAM's own clock gate, which drives its clock pin alone
set sram_gate_rows 4               ;# rows searched above and below a macro clock pin for a free site for its gate
set macro_tree_root BUFx12f_ASAP7_75t_L
set macro_tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_tree_max_skew 20         ;# ps over the SRAM clock pins
set macro_clock_window {0.0 40.0}  ;# ps at FF, lead over every launching flop
set macro_clock_lead_floor 2.0     ;# ps at FF on estimated wires, least lead over any launching flop
set macro_clock_lead_aim 20.0      ;# ps at FF on routed wires: the middle of the leads at the middle of the window
set macro_clock_lead_route_gain 4.0 ;# ps that detailed routing added to the leads over the tree's estimates (run 21: 9.1 to 36.1, routed 12.5 to 40.1)
set macro_clock_lead_tolerance 4.0 ;# ps off the aim that the SRAM tree is left without a delay buffer
set macro_clock_delay_buffer BUFx12f_ASAP7_75t_L
set macro_clock_delay_limit 8
set macro_clock_delay_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew_limit 80.0          ;# ps over flops and SRAM clock pins
set clock_latency_limit 350.0      ;# ps

# TIMING REPAIR
# The kit's HB delay cells fall under the platform's bar on *xp* cells and are
# freed for hold repair. SLVT stays barred unless LVT cannot close a path.
set repair_dont_use {*_ASAP7_75t_SL}
set hold_cells_freed {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10.0              ;# ps
set hold_margin 8.0                ;# ps at FF, for the change from estimated to extracted wires
set hold_cell_pattern HB*
set hold_name_pattern {^hold}
set hold_area_limit 10.0           ;# percent of cell area
set slvt_limit 32.0                ;# percent of cells
set read_register_pattern {u_lookup.u_tier*.r_word*}
set decision_register_pattern {u_lookup.dec_*}

# GLOBAL ROUTING
# Capacity kept back on each layer for the detailed router. The horizontal
# layers keep none: the power grid's via stacks already take their tracks at
# every M9 strap, which the router counts, and the logic under the band is
# crossed there by every bus to the SRAMs. M7 has lost one track in three to
# the reservation.
set route_adjustments {M2 0.0 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.10}
# Just under zero, hold repair on global routes mends misses alone and pads
# no end that meets hold narrowly; the tree stage padded those already.
set route_hold_margin -0.5         ;# ps at FF

# DETAILED ROUTING
set route_bottom_layer M2
set route_top_layer M7

# ECO
set eco_hold_margin 2.0            ;# ps at FF on extracted wires

# FINISHING
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
