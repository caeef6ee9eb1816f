source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set corners $::env(HANDOFF_CORNERS)
set signoff_out [file normalize $::env(HANDOFF_SIGNOFF)]
set raw $::env(HANDOFF_RAW)
set output $::env(HANDOFF_OUT)

# LIBRARIES
# Sign-off's own list for each corner, with its run-time copies of some kit
# views, so that the clock arrivals here are the ones sign-off measured. The
# copies are taken from this sign-off folder, wherever the run wrote them.
proc signoff_libraries {corner} {
  global signoff_out mode
  set script $signoff_out/timing/$mode/$corner/sta.tcl
  set channel [open $script]
  set libraries ""
  set here ""
  foreach line [split [read $channel] \n] {
    regexp {^set ::so::libs \[list (.*)\]$} $line -> libraries
    regexp {^set ::so::here "([^"]+)"$} $line -> here
  }
  close $channel
  if {![string is list $libraries] || [llength $libraries] == 0 || $here eq ""} {
    error "no list of Liberty files in $script"
  }
  set run_out [file dirname [file dirname [file dirname $here]]]
  set found {}
  foreach library $libraries {
    if {[string first $run_out/ $library] == 0} {
      set library $signoff_out/[string range $library [string length $run_out/] end]
    }
    if {![file exists $library]} {
      error "$library of sign-off's list for $corner is missing"
    }
    lappend found $library
  }
  return $found
}

define_corners {*}$corners
foreach corner $corners {
  foreach library [signoff_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

read_platform_lefs
read_def $::env(HANDOFF_DEF)

# PARASITICS AND CONSTRAINTS
# The port budgets count from the mean clock arrival, so the SPEF of every
# corner is read ahead of the constraints. With several corners loaded, each
# budget counts from the register nearest the mean at all of them at once.
foreach corner $corners {
  read_spef -corner $corner $signoff_out/parasitics/$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc

write_sdc -no_timestamp $raw

# PLAIN COPY
# The comments ahead of the first command give way to this script's stamp,
# and a command that comes twice is kept once. Each corner has its own copy of
# the SRAM libraries, so their derates are written once for each.
set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set commands {}
set command ""
set heading 1
foreach line $lines {
  if {$heading && [string match #* $line]} {
    continue
  }
  set heading 0
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}
set kept {}
set repeated 0
foreach command $commands {
  if {![string match #* $command] && [info exists seen($command)]} {
    incr repeated
    continue
  }
  set seen($command) 1
  lappend kept $command
}
# The units of the numbers, which a timer holds against its libraries' own.
set units "set_units"
foreach {quantity option} {time -time capacitance -capacitance resistance -resistance} {
  append units " $option [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]"
}
set at [lsearch -glob $kept "current_design *"]
set kept [linsert $kept [expr {$at + 1}] $units]

# REFERENCE REGISTERS
# A timer adds the reference register's late arrival to a setup budget and its
# early arrival to a hold budget. Sign-off, one corner at a time, counts from
# the register nearest the mean at that corner, and two registers of equal mean
# can split early and late differently by over 1 ps. Each reference is
# therefore the register whose early and late arrivals lie nearest those of
# sign-off's own register, at SS and FF together.
proc edges {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    if {![dict exists $found [list $clock $corner rise]]} {
      error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    lappend times [dict get $found [list $clock $corner rise]]
  }
  return $times
}

proc reference_register {clock} {
  global corners
  lassign [::clock_arrival::measure $clock] name pins means
  set candidates {}
  foreach corner $corners {
    set ranked {}
    dict for {pin times} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
      lappend ranked [list $off [get_full_name $pin] $pin]
      if {$off < 2e-12} {
        dict set candidates [get_full_name $pin] $pin
      }
    }
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    dict set target $corner [edges $chosen $name $corner]
  }
  set best ""
  dict for {label pin} $candidates {
    set gap 0
    foreach corner $corners {
      foreach edge [edges $pin $name $corner] aim [dict get $target $corner] {
        set gap [expr {max($gap, abs($edge - $aim))}]
      }
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $label
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no register of $clock within 2 ps of the mean"
  }
  puts [format "handoff_sdc: %s reference %s, early and late within %.2f ps of sign-off's register's" $name $best \
    [expr {$best_gap * 1e12}]]
  return $best
}

set moved {}
foreach command $kept {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]
      && ![dict exists $moved $pin]} {
    dict set moved $pin [reference_register $clock]
  }
}
set kept [lmap command $kept {
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} {
    string map [list "\{$pin\}" "\{[dict get $moved $pin]\}"] $command
  } else {
    set command
  }
}]

set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [join $kept \n]] {
  lappend references $pin
}

set channel [open $output w]
puts $channel "# Written by flow/handoff_sdc.tcl from $sdc. Each port delay counts from the clock arrival"
puts $channel "# at its -reference_pin register, whose early and late arrivals at [join $corners { and }] lie nearest those of the"
puts $channel "# register nearest the mean at each corner."
puts $channel [join $kept \n]
close $channel
puts "handoff_sdc: $output, mode $mode from $sdc, corners $corners, [llength [lsearch -all -not $kept #*]] commands, $repeated repeated ones left out"
foreach reference [lsort -unique $references] {
  puts "handoff_sdc: reference pin $reference"
}
