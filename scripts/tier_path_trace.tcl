source [file join [file dirname [info script]] checks_common.tcl]

# The worst setup path at SS in the functional mode from each tier's read
# registers and key copy to the decision registers, stage by stage: clock
# arrival at both ends, the delay of every cell and net, and the Manhattan
# distance between the centres of each driver and the cell it drives. Written
# as a summary row for each tier and the timer's full report of each path.
set output [need_env CHECK_OUT]
read_corner_liberty SS
open_design [need_env CHECK_DB]
set source [time_mode [need_env CHECK_MODE] SS [need_env CHECK_SPEF]]

# A register's clock arrival, read from the report: in the arrival half for
# the launching register and in the required half for the capturing one.
proc clock_pin_time {report cell half} {
  set time ""
  set in_required 0
  foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} {
      set in_required 1
    }
    if {$in_required == ($half eq "required") && [string first "$cell/CLK" [string map {\\ {}} $line]] >= 0} {
      set time [lindex $line end-3]
    }
  }
  return $time
}

set decisions [get_cells $decision_field_patterns]
set summary [open $output.tsv w]
set stages [open $output.stages.tsv w]
set reports [open $output.rpt w]
puts $stages [join {tier pin master arrival_ps step_ps x_um y_um} \t]
puts $summary [join {tier slack_ps start end launch_clock_ps capture_clock_ps clock_to_output_ps logic_cells cell_delay_ps net_delay_ps wire_um} \t]
set families [list \
  1 [get_cells [tier_start_patterns 1]] $decisions \
  2 [get_cells [tier_start_patterns 2]] $decisions \
  3 [get_cells [tier_start_patterns 3]] $decisions \
  ports [get_cells $decision_register_pattern] [get_ports dec_*]]
foreach {tier starts ends} $families {
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path for $tier"
  }
  set slack [get_property $path slack]
  set points [get_property $path points]
  set first_pin [get_property [lindex $points 0] pin]
  set data_start [get_property [lindex $points 0] arrival]
  set cell_delay 0.0
  set net_delay 0.0
  set wire 0
  set cells 0
  set previous_pin $first_pin
  set previous_arrival $data_start
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous_arrival}]
    if {[get_property $pin is_port]} {
      set master port
    } else {
      set master [[[[block] findInst [get_full_name [get_property $pin instance]]] getMaster] getName]
    }
    lassign [object_centre $pin] x y
    puts $stages [join [list $tier [get_full_name $pin] $master [ps $arrival] [ps $step] \
      [format %.1f [microns $x]] [format %.1f [microns $y]]] \t]
    if {$pin eq $first_pin} {
      continue
    }
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell_delay [expr {$cell_delay + $step}]
      incr cells
    } else {
      set net_delay [expr {$net_delay + $step}]
      lassign [object_centre $previous_pin] x0 y0
      lassign [object_centre $pin] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  if {$previous_pin eq $first_pin} {
    error "tier $tier: the worst path has no stages"
  }
  set start [get_full_name [get_property $first_pin instance]]
  set end_pin [get_property [lindex $points end] pin]
  set end [expr {[get_property $end_pin is_port] ? [get_full_name $end_pin] : [get_full_name [get_property $end_pin instance]]}]

  # The report searches again, after which the path above is no longer valid.
  with_output_to_variable report {
    report_checks -path_delay max -from $starts -to $ends -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout}
  }
  set launch [clock_pin_time $report $start arrival]
  if {$launch eq ""} {
    error "$tier: no clock arrival at $start in the report"
  }
  set clock_to_output [expr {$data_start - $launch}]
  if {$tier eq "ports"} {
    set capture ""
  } else {
    set capture [clock_pin_time $report $end required]
    if {$capture eq ""} {
      error "tier $tier: no clock arrival at $end in the report"
    }
    set capture [ps [expr {$capture - [sta::time_sta_ui [[get_clocks clk] period]]}]]
  }
  puts $summary [join [list $tier [ps $slack] $start $end [ps $launch] $capture [ps $clock_to_output] \
    $cells [ps $cell_delay] [ps $net_delay] [format %.1f [microns $wire]]] \t]
  puts $reports "TIER $tier\n$report"
}
close $summary
close $stages
close $reports
puts "parasitics: $source"
