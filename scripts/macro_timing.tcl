source [file join [file dirname [info script]] checks_common.tcl]

# One mode at one corner: each SRAM's clock arrival, the worst setup and hold
# slack over its data pins, and its clock gate with the gate's enable slack and
# the slew at the SRAM clock pin, written as tab-separated rows.
set mode [need_env CHECK_MODE]
set corner [need_env CHECK_CORNER]
set output [need_env CHECK_OUT]

# PARASITICS
# Sign-off writes one SPEF per corner. The one whose name holds the corner is
# taken, or the only one there is.
set spef ""
if {[info exists ::env(CHECK_SPEF_DIR)] && [file isdirectory $::env(CHECK_SPEF_DIR)]} {
  set files [glob -nocomplain -directory $::env(CHECK_SPEF_DIR) *.spef]
  set named [lmap file $files {expr {[string match -nocase *$corner* [file tail $file]] ? $file : [continue]}}]
  if {[llength $named] == 1} {
    set spef [lindex $named 0]
  } elseif {[llength $files] == 1} {
    set spef [lindex $files 0]
  } elseif {[llength $files]} {
    error "cannot tell the $corner SPEF among [lmap file $files {file tail $file}]"
  }
}

read_corner_liberty $corner
open_design [need_env CHECK_DB]
set parasitics [time_mode $mode $corner $spef]

# Slack of an unconstrained pin reads as a huge number and is left out.
proc worst_pin {pins property} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  return [list $worst $worst_pin]
}

proc design_worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $delay path in mode $::mode"
  }
  return [get_property [lindex $ends 0] slack]
}

# MACROS
set rows {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set time [arrival $clock_pin]
  if {$time eq ""} {
    error "$name: no clock arrives at its clock pin in mode $mode"
  }
  set data_pins [get_pins -of_objects [get_cells $name] -filter "direction != internal"]
  set data_pins [lsearch -all -inline -not -exact $data_pins $clock_pin]
  lassign [worst_pin $data_pins slack_max] setup setup_pin
  lassign [worst_pin $data_pins slack_min] hold hold_pin
  if {$setup eq "" || $hold eq ""} {
    error "$name: no constrained data pin in mode $mode"
  }

  # CLOCK GATE
  # The gate is found on the SRAM's clock net, not by its name. The only other
  # pin on that net must be the output of a clock gating cell. Any other net is
  # written as a gate fault, for the table to fail on.
  set gate -
  set gate_master -
  set gate_fault -
  set enable -
  set clock_iterm [$inst findITerm clk]
  set clock_net [$clock_iterm getNet]
  if {$clock_net eq "NULL"} {
    set gate_fault "clock pin unconnected"
  } else {
    set others [lsearch -all -inline -not -exact [$clock_net getITerms] $clock_iterm]
    set ports [llength [$clock_net getBTerms]]
    if {[llength $others] != 1 || $ports} {
      set gate_fault "[llength $others] cell pins and $ports ports beside the SRAM on net [$clock_net getName]"
    } else {
      set driver [lindex $others 0]
      set gate [[$driver getInst] getName]
      set gate_master [[[$driver getInst] getMaster] getName]
      if {[get_property [get_cells $gate] is_clock_gate] != 1} {
        set gate_fault "$gate_master is no clock gating cell"
      } elseif {![$driver isOutputSignal]} {
        set gate_fault "net [$clock_net getName] meets the gate at its input [[$driver getMTerm] getName]"
      } else {
        set enable [lindex [worst_pin [get_pins -quiet $gate/ENA] slack_max] 0]
      }
    }
  }
  set slew [get_property $clock_pin slew_max]
  if {![string is double -strict $slew]} {
    error "$name: no slew at its clock pin in mode $mode"
  }
  lappend rows [list $name [[$inst getMaster] getName] $time $setup $setup_pin $hold $hold_pin \
    $gate $gate_master $gate_fault $enable $slew]
}
if {![llength $rows]} {
  error "the design has no macros"
}

set channel [open $output w]
puts $channel [join {record mode corner name master arrival_ps setup_ps setup_pin hold_ps hold_pin
  gate gate_master gate_fault enable_ps clock_slew_ps} \t]
foreach row [lsort -index 0 $rows] {
  lassign $row name master time setup setup_pin hold hold_pin gate gate_master gate_fault enable slew
  set enable [expr {[string is double -strict $enable] ? [ps $enable] : "-"}]
  puts $channel [join [list macro $mode $corner $name $master [ps $time] [ps $setup] $setup_pin [ps $hold] $hold_pin \
    $gate $gate_master $gate_fault $enable [ps $slew]] \t]
}
puts $channel [join [list design $mode $corner * * "" [ps [design_worst max]] "" [ps [design_worst min]] ""] \t]
puts $channel [join [list parasitics $mode $corner $parasitics] \t]
puts $channel [join [list database $mode $corner $::env(CHECK_DB)] \t]
close $channel
puts "macro_timing $mode $corner: [llength $rows] macros written to $output; parasitics $parasitics"
