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

# DECISION PORTS
# The port buffer of each decision port becomes at least decision_port_buffer
# and stands at the pin. A buffer beside the D region drives the long wire to
# it, sized for that wire: each size of decision_wire_buffers is timed at SS on
# placement estimates, and each port keeps the one that brings its data
# earliest. Both are then held, so that repair neither removes nor shrinks them.
proc single_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set db [ord::get_db]
set port_master [$db findMaster $decision_port_buffer]
set core [$block getCoreArea]
set decision_box ""
foreach region [$block getRegions] {
  if {[$region getName] eq "D"} {
    set decision_box [lindex [$region getBoundaries] 0]
  }
}
set wire_buffers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![llength [lmap pattern $decision_ports {expr {[string match $pattern $port] ? 1 : [continue]}}]]} {
    continue
  }
  set driver [single_driver [$bterm getNet]]
  if {$driver eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
    error "decision port $port is not driven by a port buffer alone"
  }
  set port_buffer [$driver getInst]
  set master [$port_buffer getMaster]
  if {![regexp {^BUFx(\d+)} [$master getName] -> drive] || $drive < [regexp -inline {\d+} $decision_port_buffer]} {
    $port_buffer swapMaster $port_master
  }
  # at the pin, inside the core's east edge
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $port_buffer setLocation [expr {[$core xMax] - [[$port_buffer getMaster] getWidth]}] $pin_y
  $port_buffer setPlacementStatus PLACED
  # the register behind the port, through single-input cells
  set input [lindex [lmap iterm [$port_buffer getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
  set net [$input getNet]
  set register ""
  for {set hops 0} {$hops < 8 && $register eq ""} {incr hops} {
    set from [single_driver $net]
    if {$from eq ""} break
    set inst [$from getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  if {$register ne "" && $decision_box ne ""} {
    set location [list [microns [expr {[$decision_box xMax] + [dbu 1.0]}]] [microns [lindex [$register getLocation] 1]]]
  } else {
    set location [lmap value [[single_driver [$input getNet]] getInst] getLocation] {microns $value}]
  }
  set buffer [insert_buffer -buffer_cell [lindex $decision_wire_buffers 0] -load_pins [get_pins [$port_buffer getName]/[[$input getMTerm] getName]] \
    -location $location -buffer_name decision_wire -net_name decision_wire]
  dict set wire_buffers $port [list $buffer $port_buffer [expr {$register eq "" ? "" : [$register getName]}] \
    [lmap value $location {dbu $value}]]
}
puts "DECISION [dict size $wire_buffers] decision ports, port buffers at least $decision_port_buffer at the pins"

proc port_slack {port} {
  set paths [find_timing_paths -path_delay max -scenes ss -to [get_ports $port] -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
# Each place along the wire (a share of the way from beside D to the port
# buffer) and each size are timed for every port at once.
set best {}
foreach share $decision_wire_buffer_places {
  dict for {port entry} $wire_buffers {
    lassign $entry buffer port_buffer register start
    set inst [$block findInst [get_full_name $buffer]]
    lassign $start x0 y0
    lassign [$port_buffer getLocation] x1 y1
    $inst setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
  }
  foreach cell $decision_wire_buffers {
    dict for {port entry} $wire_buffers {
      replace_cell [lindex $entry 0] $cell
    }
    estimate_parasitics -placement
    dict for {port entry} $wire_buffers {
      set slack [port_slack $port]
      if {![dict exists $best $port] || $slack > [lindex [dict get $best $port] 2]} {
        dict set best $port [list $share $cell $slack]
      }
    }
  }
}
dict for {port entry} $wire_buffers {
  lassign $entry buffer port_buffer register start
  lassign [dict get $best $port] share cell slack
  set inst [$block findInst [get_full_name $buffer]]
  lassign $start x0 y0
  lassign [$port_buffer getLocation] x1 y1
  $inst setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
  replace_cell $buffer $cell
  set_dont_touch [list $buffer [get_cells [$port_buffer getName]]]
  puts [format "DECISION %s: register %s, wire buffer %s at %.2f of the way to the pin, port buffer %s, slack %.1f ps at SS on placement estimates" \
    $port $register $cell $share [[$port_buffer getMaster] getName] $slack]
}

# DETAILED PLACEMENT
release_group_buffers
detailed_placement -max_displacement $detail_max_displacement
improve_placement
source [file join [file dirname [info script]] spare_reach.tcl]
if {[move_spares_for_reach]} {
  detailed_placement -max_displacement $detail_max_displacement
}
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
