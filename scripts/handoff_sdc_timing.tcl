source [file join [file dirname [info script]] checks_common.tcl]

# One mode at one corner, timed as a chip team would time the block: the kit's
# Liberty, the hand-off netlist, one corner's SPEF and the hand-off SDC, and
# nothing from the layout.
set mode [need_env CHECK_MODE]
set corner [need_env CHECK_CORNER]
set sdc [need_env CHECK_SDC]
set netlist [need_env CHECK_NETLIST]
set spef [need_env CHECK_SPEF]
set output [need_env CHECK_OUT]
set signoff_script [need_env CHECK_SIGNOFF_TIMING]/$mode/$corner/sta.tcl

# LIBRARIES
# The files that sign-off's list names for the corner, each taken from the
# kit. CHECK_LIBERTY_DIR puts sign-off's run-time copies in their place.
set channel [open $signoff_script]
set libraries ""
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> libraries]} {
    break
  }
}
close $channel
if {![string is list $libraries] || [llength $libraries] == 0} {
  error "no list of Liberty files in $signoff_script"
}
set read_from {}
foreach library $libraries {
  set name [file tail $library]
  if {![string match *_${corner}_* $name] && [file rootname $name] ni $macro_masters} {
    error "$library in the list for $corner is no view of that corner"
  }
  set kit $lib_dir/$name
  if {![file exists $kit]} {
    error "the kit has no $name"
  }
  set library [signoff_copy $kit]
  read_liberty $library
  lappend read_from [expr {$library eq $kit ? "kit" : "sign-off's copy"}]
}
puts "handoff_sdc_timing: Liberty for $corner, [llength [lsearch -all $read_from kit]] files from the kit,\
  [llength [lsearch -all $read_from sign-off*]] of sign-off's run-time copies"

foreach path [list $netlist $spef $sdc] {
  if {![file exists $path]} {
    error "no file $path"
  }
}
read_verilog $netlist
link_design $::env(TOP)

# CONSTRAINTS
# Read with the finders that fail on a name that matches nothing. The lines
# around the reading mark its messages in the log.
puts "handoff_sdc_timing: reading $sdc"
set ::env(FLOW_SDC) $sdc
read_constraints
puts "handoff_sdc_timing: read $sdc"
read_spef $spef

# Sign-off's analysis: on-chip variation, with recovery, removal and clock
# gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
# Worst slack over the design, and over the endpoints whose worst path starts
# at an input port or ends at an output port, each endpoint counted once, as
# in sign-off's endpoint table.
proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

set rows {}
foreach side {max min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst]} {
    error "no worst $side slack"
  }
  lappend rows [list worst $side $worst]
  set from_input ""
  set to_output ""
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000]
  foreach end $ends {
    set slack [get_property $end slack]
    if {[is_port [get_property $end startpoint]] && ($from_input eq "" || $slack < $from_input)} {
      set from_input $slack
    }
    if {[is_port [get_property $end endpoint]] && ($to_output eq "" || $slack < $to_output)} {
      set to_output $slack
    }
  }
  if {$from_input eq "" || $to_output eq ""} {
    error "no $side path from an input port or to an output port among [llength $ends] endpoints"
  }
  lappend rows [list from_input $side $from_input] [list to_output $side $to_output]
}

# The registers that the port delays count from, with their clock arrival.
set channel [open $sdc]
set text [read $channel]
close $channel
set references {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend references $name
}
foreach name [lsort -unique $references] {
  set pin [get_pins $name]
  puts [format "handoff_sdc_timing: reference pin %s, clock arrival at %s early %.2f ps, late %.2f ps" $name $corner \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set channel [open $output w]
puts $channel "mode\tcorner\tfigure\tside\tslack_ps"
foreach row $rows {
  lassign $row figure side slack
  puts $channel "$mode\t$corner\t$figure\t$side\t[format %.4f $slack]"
}
close $channel
puts "handoff_sdc_timing: $mode $corner, [llength $rows] figures in $output"
