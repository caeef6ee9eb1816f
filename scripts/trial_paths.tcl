source [file join [file dirname [info script]] checks_common.tcl]

# Setup at SS and hold at FF on a database of the flow, with the flow's own
# constraints and parasitics. Two tab-separated files: every endpoint below its
# margin, and the worst path of each named path family with its count of
# endpoints below 0 and below the margin. Wire is the Manhattan distance from
# each driving cell's centre to the centre of the cell it drives, summed along
# the path.
set ::clock_tree_built 1
open_checkpoint
set parasitics $::env(TRIAL_PARASITICS)
switch -- $parasitics {
  global_route {
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    read_spef $parasitics
  }
}
set setup_margin $::env(TRIAL_SETUP_MARGIN)
set hold_margin $::env(TRIAL_HOLD_MARGIN)

# PATH FAMILIES
# name, start and end objects for the timer, and the start and end names that
# place an endpoint in the family
set families [list \
  victim_choice {get_cells u_lookup.m_*} {get_cells u_control.u_engine.victim_slot_q*} \
    {u_lookup.m_*} {u_control.u_engine.victim_slot_q*} \
  tier1_r_to_d [list get_cells [tier_start_patterns 1]] [list get_cells $decision_register_pattern] \
    {u_lookup.u_tier1.*} $decision_register_pattern \
  tier2_r_to_d [list get_cells [tier_start_patterns 2]] [list get_cells $decision_register_pattern] \
    {u_lookup.u_tier2.*} $decision_register_pattern \
  tier3_r_to_d [list get_cells [tier_start_patterns 3]] [list get_cells $decision_register_pattern] \
    {u_lookup.u_tier3.*} $decision_register_pattern \
  d_to_ports [list get_cells $decision_register_pattern] {get_ports dec_*} \
    $decision_register_pattern {dec_*} \
  hash_k_to_h {get_cells u_lookup.k_*} {get_cells u_lookup.h_*} \
    {u_lookup.k_*} {u_lookup.h_*} \
  engine_to_k {get_cells u_control.u_engine.*} {get_cells u_lookup.k_*} \
    {u_control.u_engine.*} {u_lookup.k_*} \
  key_valid_to_engine {get_ports key_valid} {get_cells u_control.u_engine.*} \
    {key_valid} {u_control.u_engine.*} \
  key_ports_to_k {get_ports key_*} {get_cells u_lookup.k_*} \
    {key_*} {u_lookup.k_*} \
  sram_gate_enables {all_registers} {get_pins *.u_sram.u_clock_gate.g_icg.u_icg/ENA} \
    {*} {*.u_sram.u_clock_gate.g_icg.u_icg} \
  address_cycle {all_registers} {get_pins {*.u_ram/addr_in* *.u_ram/ce_in *.u_ram/we_in *.u_ram/wd_in*}} \
    {*} {*.u_ram} \
]

# PATH FIGURES
proc object_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

proc path_figures {path} {
  set points [get_property $path points]
  set cells {}
  set wire 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_full_name [get_property $pin instance]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    set location [object_centre $pin]
    if {$previous ne "" && ([get_property $pin direction] eq "input" || [get_property $pin is_port])} {
      lassign $previous x0 y0
      lassign $location x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $location
  }
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set logic [expr {[llength $cells] - ([get_property $start_pin is_port] ? 0 : 1) - ([get_property $end_pin is_port] ? 0 : 1)}]
  lassign [object_centre $start_pin] start_x start_y
  lassign [object_centre $end_pin] end_x end_y
  return [list [format %.1f [get_property $path slack]] [object_name $start_pin] [object_name $end_pin] $logic \
    [format %.1f [microns $wire]] [format %.1f [microns $start_x]] [format %.1f [microns $start_y]] \
    [format %.1f [microns $end_x]] [format %.1f [microns $end_y]]]
}

proc family_of {start end} {
  global families
  foreach {name from to start_pattern end_pattern} $families {
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
  return other
}

set columns {slack_ps start end logic_cells wire_um start_x_um start_y_um end_x_um end_y_um}

# ENDPOINTS BELOW THE MARGINS
set output [open $::env(TRIAL_OUT)/endpoints.tsv w]
puts $output [join [concat check family $columns] \t]
foreach {check delay scene margin} [list setup max ss $setup_margin hold min ff $hold_margin] {
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set figures [path_figures $end]
    puts $output [join [concat $check [family_of [lindex $figures 1] [lindex $figures 2]] $figures] \t]
  }
}
close $output

# NAMED FAMILIES AT SS
set output [open $::env(TRIAL_OUT)/families.tsv w]
set reports [open $::env(TRIAL_OUT)/families.rpt w]
puts $output [join [concat family failing_ends marginal_ends tns_ps $columns] \t]
foreach {name from to start_pattern end_pattern} $families {
  set from_objects [{*}$from]
  set to_objects [{*}$to]
  if {![llength $from_objects] || ![llength $to_objects]} {
    error "path family $name: no start or no end objects"
  }
  set worst [find_timing_paths -path_delay max -scenes ss -from $from_objects -to $to_objects -group_path_count 1]
  if {![llength $worst]} {
    error "path family $name: no path from its starts to its ends"
  }
  set failing 0
  set marginal 0
  set total 0.0
  foreach end [find_timing_paths -path_delay max -scenes ss -from $from_objects -to $to_objects \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set slack [get_property $end slack]
    incr marginal
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  puts $output [join [concat $name $failing $marginal [format %.1f $total] [path_figures [lindex $worst 0]]] \t]
  with_output_to_variable report {
    report_checks -path_delay max -scenes ss -from $from_objects -to $to_objects -group_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout}
  }
  puts $reports "FAMILY $name\n$report"
}
close $output
close $reports
