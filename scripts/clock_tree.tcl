source [file join [file dirname [info script]] checks_common.tcl]

# TARGETS
set skew_limit 80.0                ;# ps over flops and SRAM clock pins together
set insertion_limit 350.0          ;# ps
set macro_internal_delay 0.0       ;# ps, none in the fakeram Liberty
set lead_window {0.0 40.0}         ;# ps at FF, SRAM clock pin ahead of each launching flop

set corner [need_env CHECK_CORNER]
read_corner_liberty $corner
open_design [need_env CHECK_DB]
set parasitics [time_mode func $corner ""]

# SINKS
# Flop clock pins come from the timer, clock gates left out. Macro clock pins
# come from the database, so that a macro the timer misses is still counted.
set macro_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
if {![llength $macro_pins]} {
  error "the design has no macros"
}

set failures 0
set words {}
foreach clock {clk pclk} {
  set times {}
  set unclocked {}
  set flops 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend times $time
      incr flops
    }
  }
  set macros 0
  if {$clock eq "clk"} {
    foreach pin $macro_pins {
      set time [arrival $pin]
      if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend times [expr {$time + $macro_internal_delay}]
        incr macros
      }
    }
  }
  if {$flops == 0 || [llength $unclocked]} {
    puts "FAIL $clock: $flops flops, [llength $unclocked] sinks without an arrival: [lrange $unclocked 0 4]"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  set ok [expr {$skew <= $skew_limit && $high <= $insertion_limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s: %d flops, %d macro clock pins, arrival %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
    [expr {$ok ? "PASS" : "FAIL"}] $clock $flops $macros $low $high $skew $high]
  lappend words [format "%s skew %.1f ps insertion %.1f ps" $clock $skew $high]
}

# SRAM CLOCK LEAD
# Each launching flop is a register clock pin in the fan-in of the SRAM's
# other inputs. The window is stated at FF, where hold into the SRAM binds.
if {$corner eq "FF"} {
  lassign $lead_window lead_low lead_high
  set leads {}
  set outside {}
  foreach pin $macro_pins {
    set name [get_full_name [get_property $pin instance]]
    set inputs [lsearch -all -inline -not -exact [get_pins -of_objects [get_cells $name] -filter "direction == input"] $pin]
    set macro_time [expr {[arrival $pin] + $macro_internal_delay}]
    set flops 0
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $start is_register_clock] || [get_full_name [get_property $start instance]] eq $name} {
        continue
      }
      set time [arrival $start]
      if {$time eq ""} {
        lappend outside "$name: no arrival at [get_full_name $start]"
        continue
      }
      set lead [expr {$time - $macro_time}]
      lappend leads $lead
      incr flops
      if {$lead < $lead_low || $lead > $lead_high} {
        lappend outside [format "%s: %.1f ps ahead of %s" $name $lead [get_full_name $start]]
      }
    }
    if {$flops == 0} {
      lappend outside "$name: no launching flop found"
    }
  }
  if {![llength $leads] || [llength $outside]} {
    incr failures
    puts [format "FAIL lead: %d of the leads outside %.0f to %.0f ps, first: %s" [llength $outside] $lead_low $lead_high \
      [lrange $outside 0 2]]
    lappend words "SRAM lead outside the window"
  } else {
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    puts [format "PASS lead: %d SRAM clock pins, %.1f to %.1f ps ahead of their %d launching flops" \
      [llength $macro_pins] $low $high [llength $leads]]
    lappend words [format "SRAM lead %.1f to %.1f ps" $low $high]
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "clock_tree $corner: $verdict [join $words {, }] (limits $skew_limit and $insertion_limit ps[expr {$corner eq "FF" ? ", lead $lead_low to $lead_high ps" : ""}]; macro internal delay taken as 0, an estimate; parasitics $parasitics)"
if {$failures} {
  exit 1
}
