set path [lindex $argv 0]
if {[llength $argv] != 1 || ![file readable $path]} {
  puts "plain_sdc: FAIL no file '$path'"
  exit 1
}

set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
  set_input_delay set_input_transition set_load set_logic_one set_logic_zero set_max_capacitance
  set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path set_operating_conditions
  set_output_delay set_propagated_clock set_timing_derate set_units set_wire_load_model
}
set finders {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports}

proc fail {message} {
  puts "plain_sdc: FAIL $::path $message"
  exit 1
}

# FINDERS
# Each returns its objects as kind:name, so that the commands can tell an
# object from a bare word. Options and patterns are refused, since a plain
# file names every object.
proc find {kind args} {
  set found {}
  foreach word $args {
    if {[string match -* $word]} {
      error "$kind with option $word"
    }
    foreach name $word {
      if {[string first * $name] >= 0 || [string first ? $name] >= 0} {
        error "$kind with pattern $name"
      }
      lappend found $kind:$name
    }
  }
  if {![llength $found]} {
    error "$kind names nothing"
  }
  return $found
}

proc command {name args} {
  incr ::count($name)
  foreach option {-clock -reference_pin} kind {clocks pins} {
    set at [lsearch -exact $args $option]
    if {$at < 0} {
      continue
    }
    set value [lindex $args $at+1]
    if {$option eq "-clock" && ![string match clocks:* $value]} {
      set value clocks:$value
    }
    if {[llength $value] != 1 || ![string match $kind:* [lindex $value 0]]} {
      error "$name $option takes one object of $kind, not '$value'"
    }
    if {$option eq "-reference_pin"} {
      dict incr ::references [string range [lindex $value 0] 5 end]
    }
  }
}

# READING
# A safe interpreter with every Tcl command hidden holds only the SDC commands
# and finders above. A variable, a procedure, a loop, a condition, source or
# any other command stops the reading at its line.
set text [read [set channel [open $path]]]
close $channel
if {[string first :: $text] >= 0} {
  fail "holds a namespace name (::)"
}
if {[regexp -line {^.*_(SS|TT|FF)_nldm.*$} $text line]} {
  fail "names a corner's library: [string range $line 0 120]"
}

set reader [interp create -safe]
foreach name [$reader eval {info commands}] {
  $reader hide $name
}
foreach name $sdc_commands {
  $reader alias $name command $name
}
foreach name $finders {
  $reader alias $name find [string range $name 4 end]
}
$reader alias list list
set references {}
if {[catch {$reader invokehidden source $path} message options]} {
  set line ?
  regexp {\(file "[^"]*" line (\d+)\)} [dict get $options -errorinfo] -> line
  fail "line $line: $message"
}

set total 0
set counts {}
foreach name [lsort [array names count]] {
  incr total $count($name)
  lappend counts "$count($name) $name"
}
if {$total == 0} {
  fail "holds no command"
}
puts "plain_sdc: [join $counts {, }]"
dict for {pin uses} $references {
  puts "plain_sdc: reference pin $pin, $uses delays"
}
puts "plain_sdc: PASS $path, $total commands, [dict size $references] reference pins"
