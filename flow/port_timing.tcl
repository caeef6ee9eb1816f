source [file join [file dirname [info script]] handoff_timing.tcl]

set output $::env(HANDOFF_PORTS)

# Each port's worst clocked path at this corner, with the committed SDC, its
# driving cells and derates. The figures count from the clock and the data at
# the block's pins, after the driving cells, since a chip times its own
# drivers: an input's setup or hold requirement and an output's
# clock-to-output time. The offset turns a sign-off slack of the port into the
# same figure.

proc clock_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return ""
  }
  return [get_name $object]
}

# Every endpoint's worst path, with bounds and unclocked ends left out.
proc clocked_ends {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end is_unconstrained]} continue
    if {[$end is_latch_check]} {
      error "[get_full_name [get_property $end endpoint]]: a latch check, which the port figures do not follow"
    }
    lappend found $end
  }
  return $found
}

# The rising edge at the clock pin on the capture side of a path end. Hold
# checks capture on the late edge and setup checks on the early one; an
# output budget's reference pin is captured the same way here.
proc note_pin_edge {end side} {
  global pin_edge
  set clock [clock_of [get_property $end endpoint_clock]]
  set edge [expr {$side eq "min" ? "late" : "early"}]
  lappend pin_edge($clock,$edge) [sta::time_sta_ui [[[$end target_clk_path] start_path] arrival]]
}

proc pin_edge {clock edge} {
  global pin_edge
  if {![info exists pin_edge($clock,$edge)]} {
    error "no path shows the $edge edge of $clock at its pin"
  }
  set values [lsort -real $pin_edge($clock,$edge)]
  if {[lindex $values end] - [lindex $values 0] > 0.01} {
    error "$clock: the $edge edge at the clock pin differs between paths: [lindex $values 0] to [lindex $values end]"
  }
  return [lindex $values [expr {$edge eq "late" ? 0 : "end"}]]
}

set lines {}

# INPUTS
# For each edge at the pin, the worst clocked check. The offset is the
# larger of the two edges', so that it covers a sign-off path of either.
foreach port [lsort [lmap object [all_inputs] {get_name $object}]] {
  set pin [get_ports $port]
  if {[sta::is_clock_src [sta::get_port_pin $pin]]} continue
  foreach side {max min} {
    set worst ""
    set offset ""
    foreach edge {rise fall} {
      set best ""
      foreach end [clocked_ends -${edge}_from $pin -path_delay $side] {
        if {[$end crpr] != 0} {
          error "$port: a path with reconvergence credit, which the offset does not follow"
        }
        set launch [clock_of [get_property $end startpoint_clock]]
        set capture [clock_of [get_property $end endpoint_clock]]
        if {$launch ne $capture} {
          error "$port on $launch reaches [get_full_name [get_property $end endpoint]] on $capture with no exception"
        }
        note_pin_edge $end $side
        set slack [sta::time_sta_ui [$end slack]]
        if {$best ne "" && $slack >= [lindex $best 0]} continue
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
        set clock_delay [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]] \
                                 - [sta::time_sta_ui [[[$end target_clk_path] start_path] arrival]]}]
        set check [sta::time_sta_ui [$end margin]]
        if {$side eq "min"} {
          set figure [expr {$clock_delay + $check - $data}]
        } else {
          set figure [expr {$data - $clock_delay + $check}]
        }
        set best [list $slack [expr {$figure + $slack}] $capture [get_full_name [get_property $end endpoint]]]
      }
      if {$best eq ""} continue
      if {$worst eq "" || [lindex $best 0] < [lindex $worst 0]} {
        set worst $best
      }
      if {$offset eq "" || [lindex $best 1] > $offset} {
        set offset [lindex $best 1]
      }
    }
    if {$worst eq ""} continue
    lassign $worst slack - clock endpoint
    lappend lines [list port $port input $clock $side [format %.4f $slack] [format %.4f $offset] \
      [format %.4f [expr {$offset - $slack}]] $endpoint \
      [format %.4f [get_property $pin slew_${side}_rise]] [format %.4f [get_property $pin slew_${side}_fall]] 0.0000]
  }
}

# OUTPUTS
# This timer counts an output budget from the reference pin's early edge for
# max and its late edge for min, with reconvergence credit, where sign-off
# takes the late edge for max and the early one for min, with none. The
# offset follows sign-off, with the budget and uncertainty taken back out of
# this timer's required time.
set outputs {}
foreach port [lsort [lmap object [all_outputs] {get_name $object}]] {
  foreach side {max min} {
    set worst ""
    foreach end [clocked_ends -to [get_ports $port] -path_delay $side] {
      if {![$end is_output_delay]} continue
      note_pin_edge $end $side
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
      }
    }
    if {$worst ne ""} {
      lappend outputs [list $port $side {*}$worst]
    }
  }
}

# CLOCKS
# Outputs launch on the late edge for max and on the early one for min. The
# reference pin is the register that the port budgets count from.
set channel [open $output w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set source [lindex [[get_clocks $clock] sources] 0]
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "$clock has no reference pin"
  }
  set object [lindex $words end]
  set reference($clock) [get_full_name $object]
  set reference_early($clock) [get_property $object arrival_min_rise]
  set reference_late($clock) [get_property $object arrival_max_rise]
  set early($clock) [pin_edge $clock early]
  set late($clock) [pin_edge $clock late]
  puts $channel [join [list clock $clock [get_full_name $source] \
    [format %.4f [sta::time_sta_ui [[get_clocks $clock] period]]] \
    [format %.4f $early($clock)] [format %.4f $late($clock)] \
    [format %.4f [get_property $source slew_min_rise]] [format %.4f [get_property $source slew_max_rise]] \
    $reference($clock) [format %.4f $reference_early($clock)] [format %.4f $reference_late($clock)]] \t]
}

# Every register's rising edge, early and late, so that a slack measured
# from another reference pin can be read too.
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  foreach pin [lsort [lmap object [all_registers -clock [get_clocks $clock] -clock_pins] {get_full_name $object}]] {
    set object [get_pins $pin]
    puts $channel [join [list sink $clock $pin [format %.4f [get_property $object arrival_min_rise]] \
      [format %.4f [get_property $object arrival_max_rise]]] \t]
  }
}

foreach line $lines {
  puts $channel [join $line \t]
}

foreach found $outputs {
  lassign $found port side slack end
  set pin [get_ports $port]
  set clock [clock_of [get_property $end startpoint_clock]]
  if {[clock_of [get_property $end endpoint_clock]] ne $clock} {
    error "$port: launched on $clock and captured on [clock_of [get_property $end endpoint_clock]] with no exception"
  }
  if {[get_full_name [[$end target_clk_path] pin]] ne $reference($clock)} {
    error "$port: the budget counts from [get_full_name [[$end target_clk_path] pin]], not from $reference($clock)"
  }
  set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
  set capture [sta::time_sta_ui [$end target_clk_arrival]]
  set required [sta::time_sta_ui [$end required]]
  set credit [sta::time_sta_ui [$end crpr]]
  if {$side eq "max"} {
    set figure [expr {$arrival - $late($clock)}]
    set budget [expr {$capture + $credit - $required}]
    set offset [expr {[sta::time_sta_ui [$end target_clk_time]] + $reference_late($clock) - $budget - $late($clock)}]
  } else {
    set figure [expr {$arrival - $early($clock)}]
    set budget [expr {$required - $capture - $credit}]
    set offset [expr {$reference_early($clock) + $budget - $early($clock)}]
  }
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $pin max]]
  puts $channel [join [list port $port output $clock $side [format %.4f $slack] [format %.4f $offset] \
    [format %.4f $figure] [get_full_name [get_property $end startpoint]] \
    [format %.4f [get_property $pin slew_${side}_rise]] [format %.4f [get_property $pin slew_${side}_fall]] \
    [format %.4f $load]] \t]
}
puts $channel end
close $channel
puts "port_timing: $output, mode $mode, corner $corner, [llength $lines] input and [llength $outputs] output figures"
