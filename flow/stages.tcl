# SUMMARY LINES
# Every stage from the clock tree on writes one summary of key and value lines
# to reports/NAME.summary.rpt, beside its path reports.

proc summary_line {key value} {
  global summary_lines summary_values
  dict set summary_values $key [lindex $value 0]
  lappend summary_lines [format "%-34s %s" $key $value]
  puts [format "SUMMARY %-34s %s" $key $value]
}

# Mean of the early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Flop and macro clock pins of a clock, as {flops macros}.
proc clock_sinks {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [is_clock_gate $inst]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  return [list $flops $macros]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Register clock pins of the flops that launch into a macro's inputs.
proc macro_launch_pins {inst} {
  global macro_clock_pin
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $macro_clock_pin} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin instance]] ne [$inst getName]} {
      lappend launch $pin
    }
  }
  return $launch
}

# Latency and skew over flops and macro clock pins at each corner, and each
# macro's arrival against the flops that drive its inputs at FF.
proc clock_summary {name} {
  global reports pin_clock macro_clock_pin
  set detail [open $reports/$name.clock.rpt w]
  foreach clock {clk pclk} {
    lassign [clock_sinks $clock] flops macros
    set slews [lmap pin [concat $flops $macros] {get_property $pin slew_max}]
    summary_line "${clock}_clock_pin_slew_max_ps" [format "%.1f (worst corner, flops and SRAM pins)" [tcl::mathfunc::max {*}$slews]]
    foreach scene {ss ff} {
      set flop_times [lmap pin $flops {clock_arrival $pin $clock $scene}]
      set macro_times [lmap pin $macros {clock_arrival $pin $clock $scene}]
      lassign [spread $flop_times] low mean high skew
      summary_line "${clock}_${scene}_flop_latency_ps" [format "%.1f min, %.1f mean, %.1f max (%d flops)" $low $mean $high [llength $flops]]
      summary_line "${clock}_${scene}_flop_skew_ps" [format %.1f $skew]
      if {[llength $macros]} {
        lassign [spread $macro_times] mlow mmean mhigh mskew
        lassign [spread [concat $flop_times $macro_times]] alow amean ahigh askew
        summary_line "${clock}_${scene}_macro_latency_ps" [format "%.1f min, %.1f mean, %.1f max (%d pins)" $mlow $mmean $mhigh [llength $macros]]
        summary_line "${clock}_${scene}_skew_with_macros_ps" [format %.1f $askew]
        summary_line "${clock}_${scene}_insertion_delay_ps" [format %.1f $ahigh]
      } else {
        summary_line "${clock}_${scene}_insertion_delay_ps" [format %.1f $high]
      }
    }
  }

  # SRAM clocks against their address and write flops
  puts $detail [format "%-64s %9s %9s %9s %9s %9s %8s" macro arrival_ff launch_min launch_mean launch_max lead_ps slew_ss]
  set leads {}
  set earliest {}
  set latest {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/$macro_clock_pin]
    set arrival [clock_arrival $pin $pin_clock ff]
    set launch [lmap start [macro_launch_pins $inst] {clock_arrival $start $pin_clock ff}]
    lassign [spread $launch] low mean high
    set lead [expr {$mean - $arrival}]
    lappend leads $lead
    lappend earliest [expr {$low - $arrival}]
    lappend latest [expr {$high - $arrival}]
    set slew [get_property $pin slew_max]
    puts $detail [format "%-64s %9.1f %9.1f %9.1f %9.1f %9.1f %8.1f" [$inst getName] $arrival $low $mean $high $lead $slew]
  }
  lassign [spread $leads] low mean high
  summary_line macro_clock_lead_mean_min_ps [format "%.1f (at FF, SRAM clock pin ahead of the mean of its launching flops)" $low]
  summary_line macro_clock_lead_mean_max_ps [format %.1f $high]
  summary_line macro_clock_lead_each_min_ps [format "%.1f (at FF, ahead of its earliest launching flop)" [tcl::mathfunc::min {*}$earliest]]
  summary_line macro_clock_lead_each_max_ps [format "%.1f (at FF, ahead of its latest launching flop)" [tcl::mathfunc::max {*}$latest]]
  foreach scene {ss ff} {
    puts $detail "\n[string toupper $scene]"
    puts $detail [with_output_to_variable text {report_clock_skew -scenes $scene}]
    puts $detail [with_output_to_variable text {report_clock_latency -scenes $scene}]
  }
  close $detail
}

proc worst_slack {delay scene} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc total_negative_slack {delay scene} {
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr count
  }
  return [list $total $count]
}

# Cells made by hold repair go by the hold cells and the names that repair
# gives its hold buffers.
proc hold_cells {} {
  global hold_cell_pattern hold_name_pattern
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match $hold_cell_pattern [$master getName]] || [regexp $hold_name_pattern [$inst getName]]} {
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return [list $count $area]
}

# Cells without taps and fillers, as {count SLVT-count area tap-area macro-area}.
proc cell_mix {} {
  global tap_master
  set cells 0
  set slvt 0
  set area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getName] eq $tap_master} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area $tap_area $macro_area]
}

# Threshold voltages of the cells on the worst read data to decision paths.
proc read_to_decision_vt {} {
  global read_register_pattern decision_register_pattern hold_cell_pattern
  set vts {}
  set ends [find_timing_paths -path_delay max -scenes ss -from [get_cells $read_register_pattern] \
    -to [get_cells $decision_register_pattern] -group_path_count 200 -endpoint_path_count 1]
  set seen {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set cell [get_full_name [get_property [get_property $point pin] instance]]
      if {[dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      set inst [[block] findInst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match $hold_cell_pattern $master]} {
        dict incr vts hold
      } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr vts $vt
      }
    }
  }
  return $vts
}

# Figures that only the stage knows, such as overflow or router markers, come
# in as key and value pairs.
proc stage_report {name {figures {}}} {
  global reports summary_lines summary_values
  set summary_lines {}
  set summary_values {}
  foreach {key value} $figures {
    summary_line $key $value
  }

  # SETUP AND HOLD
  foreach {delay scene label} {max ss setup_ss max ff setup_ff min ff hold_ff min ss hold_ss} {
    lassign [total_negative_slack $delay $scene] total count
    summary_line ${label}_wns_ps [format %.1f [worst_slack $delay $scene]]
    summary_line ${label}_tns_ps [format "%.1f (%d ends)" $total $count]
  }
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    > $reports/$name.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    > $reports/$name.hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/$name.limits.rpt

  # CLOCKS
  clock_summary $name

  # AREA AND CELLS
  lassign [cell_mix] cells slvt area tap_area macro_area
  lassign [hold_cells] hold_count hold_area
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  summary_line cell_count $cells
  summary_line cell_area_um2 [format %.1f $area]
  summary_line utilisation_pct [format "%.1f (cells, taps and macros over the core)" [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
  summary_line hold_cells $hold_count
  summary_line hold_cell_area_pct [format "%.2f (%.1f um2)" [expr {100.0 * $hold_area / $area}] $hold_area]
  summary_line slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
  summary_line read_to_decision_vt [read_to_decision_vt]

  set channel [open $reports/$name.summary.rpt w]
  puts $channel [join $summary_lines \n]
  close $channel
}

proc summary_value {key} {
  global summary_values
  if {![dict exists $summary_values $key]} {
    return ""
  }
  return [dict get $summary_values $key]
}

# Targets that every stage from the tree on holds: skew and insertion delay
# over flops and SRAM clock pins, the SRAM clock lead, hold cell area and the
# SLVT share. On estimated wires the lead is held over the mean of each SRAM's
# launching flops; on extracted wires over every one of them. The clock
# figures can be left unjudged at a stage whose estimates are known to be off,
# and are then only reported.
proc check_clock_and_cells {name {lead_over mean} {judge_clock 1}} {
  global clock_skew_limit clock_latency_limit macro_clock_window hold_area_limit slvt_limit
  set checks {}
  if {$judge_clock} {
    foreach scene {ss ff} {
      lappend checks "clk skew over flops and SRAM clock pins at [string toupper $scene] (ps)" \
        [summary_value clk_${scene}_skew_with_macros_ps] $clock_skew_limit
      lappend checks "clk insertion delay at [string toupper $scene] (ps)" [summary_value clk_${scene}_insertion_delay_ps] $clock_latency_limit
    }
    set lead_min [summary_value macro_clock_lead_${lead_over}_min_ps]
    lappend checks "least SRAM clock lead over the $lead_over launching flop at FF, negated (ps)" \
      [expr {$lead_min eq "" ? "" : -$lead_min}] [expr {-[lindex $macro_clock_window 0]}]
    lappend checks "largest SRAM clock lead over the $lead_over launching flop at FF (ps)" \
      [summary_value macro_clock_lead_${lead_over}_max_ps] [lindex $macro_clock_window 1]
  } else {
    puts "$name: clock skew, insertion delay and SRAM clock lead reported, not judged at this stage"
  }
  lappend checks "hold cell area (% of cells)" [summary_value hold_cell_area_pct] $hold_area_limit
  lappend checks "SLVT share (% of cells)" [summary_value slvt_share_pct] $slvt_limit
  check_limits $name $checks
}

# PORT BUFFERS
# The cells on the nets of the block's ports, other than macros and cells
# that are held already, such as the clock roots.
proc port_buffers {} {
  set cells {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  if {![dict size $cells]} {
    error "no port buffers found"
  }
  puts "port buffers: [dict size $cells]"
  return [get_cells [dict keys $cells]]
}

# SLEW, LOAD AND FANOUT
# The last stage that changes cells fails on any limit that its report lists.
proc check_no_limit_violations {report} {
  if {![file exists $report]} {
    error "no limits report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set violations [lsearch -all -inline $lines {*VIOLATED*}]
  if {[llength $violations]} {
    error "[llength $violations] pins over their slew, load or fanout limit, see $report:\n[join $violations \n]"
  }
  puts "limits: none violated in $report"
}

# LIMITS
# A stage fails on what it must not pass. The limits are the targets of the
# block, and each stage checks those that it can already judge.
proc check_limits {name checks} {
  set failures {}
  foreach {what value limit} $checks {
    if {$value eq "" || ![string is double -strict $value]} {
      lappend failures "$what could not be measured"
    } elseif {$value > $limit} {
      lappend failures "$what is $value, over the limit of $limit"
    }
  }
  if {[llength $failures]} {
    error "$name: [join $failures {; }]"
  }
}

# READ DATA TO DECISION IN LVT
# The compare and tier resolution cycle is the tightest of the pipeline, so
# its logic is held to LVT whatever its slack, after every repair that may
# have sized it down. Hold cells keep their threshold.
proc read_path_to_lvt {} {
  global read_register_pattern decision_register_pattern hold_cell_pattern
  set db [ord::get_db]
  set read_outputs [get_pins -of_objects [get_cells $read_register_pattern] -filter "direction == output"]
  set decision_inputs [get_pins [lmap cell [get_cells $decision_register_pattern] {string cat [get_full_name $cell] /D}]]
  set read_fanout {}
  foreach cell [get_fanout -from $read_outputs -only_cells] {
    dict set read_fanout [get_full_name $cell] 1
  }
  set swapped 0
  foreach cell [get_fanin -to $decision_inputs -only_cells] {
    set name [get_full_name $cell]
    set inst [[block] findInst $name]
    if {![dict exists $read_fanout $name] || $inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match $hold_cell_pattern $master] || ![regexp {^(.*_ASAP7_75t_)(R|SL)$} $master -> base]} {
      continue
    }
    set twin [$db findMaster ${base}L]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "$swapped cells from read data to decision set to LVT"
}

# EXTRACTED TIMING
# The database must be written before this, since extraction drops the
# router's patches from the design in memory.
proc extracted_timing {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Markers that the router left at its end, from its report.
proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$markers == 0 && [file size $report] > 0} {
    error "the router's marker report could not be read, see $report"
  }
  return $markers
}

proc check_legal_placement {name} {
  global reports
  set report $reports/$name.placement.rpt
  file delete $report
  check_placement -verbose -report_file_name $report
  if {[file exists $report] && [file size $report] > 0} {
    error "$name: check_placement found illegal cells, see $report"
  }
  require_regions $name
}

proc check_supplies {name} {
  global_connect
  set unconnected [unconnected_supply_pins]
  if {$unconnected} {
    error "$name: $unconnected supply pins are not connected"
  }
}

proc unconnected_supply_pins {} {
  set unconnected 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  return $unconnected
}
