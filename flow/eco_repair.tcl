source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]
set_dont_use $repair_dont_use
unset_dont_use $hold_cells_freed

# TIMING ON THE PATCHED DESIGN
# The constraints are read again here, so that the new synchronisers' first
# stages carry the crossing exceptions of their pattern.
read_spef [file rootname $::env(FLOW_IN)].spef
stage_report eco_repair_before
set setup_misses [expr {[summary_value setup_ss_wns_ps] < 0 || [summary_value setup_ff_wns_ps] < 0}]
set hold_misses [expr {[summary_value hold_ff_wns_ps] < $eco_hold_margin || [summary_value hold_ss_wns_ps] < $eco_hold_margin}]

# REPAIR BY BUFFERS
# Start cells keep their size and place: the repair may only add buffers, and
# the stage stops if it changed any cell of the patched design.
set added 0
set rerouted 0
if {$setup_misses || $hold_misses} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0 -sequence buffer -skip_cell_moves
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down -skip_cell_moves
  }
  set changed {}
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new_cells $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "timing repair resized [llength $changed] cells of the patched design: [lrange $changed 0 9]"
  }

  set fillers [lift_fillers]
  legalise $new_cells
  restore_fillers $fillers $new_cells
  set added [llength $new_cells]
  set rerouted [route_again $new_cells eco_repair]
}

# CHECKS
check_supplies eco_repair
check_legal_placement eco_repair
save_checkpoint
set spef [file rootname $::env(FLOW_OUT)].spef
if {$added} {
  extracted_timing $spef
} else {
  file copy -force [file rootname $::env(FLOW_IN)].spef $spef
}
stage_report eco_repair [list repair_buffers $added repair_nets_rerouted $rerouted]
