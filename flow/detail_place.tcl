source [file join [file dirname [info script]] common.tcl]

open_checkpoint
set block [block]

# PORT BUFFERS
# A buffer at every switching port keeps the outside driver and load off the logic.
buffer_ports -inputs -outputs

# REPAIR
# Electrical repair also builds the buffer tree of scan_en, which reaches every
# scan flop.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
release_group_buffers
detailed_placement -max_displacement $detail_max_displacement
improve_placement
set placement_report $reports/6_detail_place.placement.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  error "check_placement found illegal cells, see $placement_report"
}
require_regions 6_detail_place

# SUPPLY CONNECTIONS
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > $scan_enable_fanout} {
  error "scan_en drives $enable_loads pins directly, more than $scan_enable_fanout"
}

# TIMING AT SS
estimate_parasitics -placement
check_constraints 6_detail_place
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $reports/6_detail_place.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $reports/6_detail_place.hold.rpt
report_worst_slack -max
report_wns
report_tns
report_design_area

save_checkpoint
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells $tap_master [file rootname $::env(FLOW_OUT)].v
