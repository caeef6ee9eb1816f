source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]

# FILL
# Only the gaps left around the new cells; the fillers of release 1.0 stay.
filler_placement -prefix $eco_filler_prefix $fill_cells

# CHECKS
check_supplies eco_final
check_power_grid -net VDD -error_file $reports/eco_final.grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/eco_final.grid_vss.rpt
check_legal_placement eco_final
write_chain_report [trace_chains] $reports/eco_final.chains.rpt

# OUTPUTS
# Written before any extraction, which drops the router's patches.
set stem [file rootname $::env(FLOW_OUT)]
save_checkpoint
write_def $stem.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $stem.v

# FINAL TIMING
extracted_timing $stem.spef
stage_report eco_final [list unconnected_supply_pins [unconnected_supply_pins]]
check_clock_and_cells eco_final each
