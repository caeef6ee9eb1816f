source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]
set_dont_use $repair_dont_use
unset_dont_use $hold_cells_freed

# TIMING ON THE ROUTED DESIGN
# The parasitics are those that the routing stage extracted from the same
# database, so the design in memory keeps every wire and patch of the router.
read_spef [file rootname $::env(FLOW_IN)].spef
stage_report 10_eco_before
set setup_misses [expr {[summary_value setup_ss_wns_ps] < 0 || [summary_value setup_ff_wns_ps] < 0}]
set hold_misses [expr {[summary_value hold_ff_wns_ps] < $eco_hold_margin || [summary_value hold_ss_wns_ps] < $eco_hold_margin}]

# REPAIR
# Nets whose pins changed or moved lose their wires, and the router routes
# them again from their new global routes.
set changed 0
if {$setup_misses || $hold_misses} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  # Port buffers are sized for the wire between pin and logic. Hold repair
  # would otherwise resize one into a delay cell, too weak for that wire: on
  # the first layout with the pin plan, scan_in[2]'s and key_tag[0]'s buffers
  # became HB1xp67 and missed the 320 ps slew limit at SS. Held here, the
  # repair puts its delay after them instead.
  set port_buffers [port_buffers]
  set_dont_touch $port_buffers
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  unset_dont_touch $port_buffers
  read_path_to_lvt
  release_group_buffers
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO [dict size $touched] nets routed again"
  global_route -end_incremental
  set drc_report $reports/10_eco.drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1
  set markers [router_markers $drc_report]
  if {$markers} {
    error "the routing of the ECO left $markers router markers, see $drc_report"
  }
  set changed 1
}

# CHECKS
check_supplies 10_eco
check_legal_placement 10_eco

save_checkpoint
set spef [file rootname $::env(FLOW_OUT)].spef
if {$changed} {
  extracted_timing $spef
} else {
  file copy -force [file rootname $::env(FLOW_IN)].spef $spef
}
stage_report 10_eco [list eco_repairs $changed]
check_clock_and_cells 10_eco each
check_no_limit_violations $reports/10_eco.limits.rpt
