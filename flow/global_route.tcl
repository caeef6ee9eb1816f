source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]
set_dont_use $repair_dont_use
unset_dont_use $hold_cells_freed

# LAYER CAPACITY
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes its congestion report only when gcell edges are left over
# their adjusted capacity, even where free tracks remain. Every such edge
# counts as overflow here and stops the stage.
set congestion_report $reports/8_global_route.congestion.rpt

proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set edges [regexp -all {violation type} [read $channel]]
  close $channel
  if {$edges == 0 && [file size $report] > 0} {
    error "global routing wrote a congestion report that could not be read, see $report"
  }
  return $edges
}

file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[set overflow [overflow_edges $congestion_report]]} {
  error "global routing left $overflow gcell edges over capacity, see $congestion_report"
}
estimate_parasitics -global_routing
stage_report 8_global_route_first

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
read_path_to_lvt
release_group_buffers
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit has no diode cell,
# so there is nothing for repair_antennas to work on. The check still runs and
# fails the stage on any violation; the detailed router cures antennas with
# bridges and is checked again after it.
set antenna_report $reports/8_global_route.antenna.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations} {
  error "$antenna_violations antenna violations on global routes, see $antenna_report"
}

# CHECKS
set overflow [overflow_edges $congestion_report]
check_legal_placement 8_global_route
check_supplies 8_global_route
check_constraints 8_global_route
stage_report 8_global_route [list overflow_edges $overflow antenna_violations $antenna_violations]
if {$overflow} {
  error "global routing left $overflow gcell edges over capacity, see $congestion_report"
}
# Global-route wire estimates put the register tree's leaves later than
# extraction does: the SS skew over flops and SRAM pins read 77.0 and 80.2 ps
# here where the routed design had 57.8 and 68.7, and the SRAM lead up to
# 11 ps larger. The clock targets are therefore judged from detailed routing
# on, on extracted wires, and only reported here.
check_clock_and_cells 8_global_route mean 0

save_checkpoint
