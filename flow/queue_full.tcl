source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]

# TAPS
# The insertion queue's full flag is masked while its write side is in reset.
# Release 1.6's netlist has the flag, its inverse and the reset's inverse as
# nets already, so one spare NAND2 makes the inverse of the masked flag, which
# the error term takes in place of the flag's inverse. The stage stops when a
# net is missing or is driven by another kind of cell, so that a base that has
# changed is never patched.
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "the layout has no net $name"
  }
  return $net
}

proc driver_inst {net} {
  set iterm [output_iterm $net]
  if {$iterm eq ""} {
    error "net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc register_named {register} {
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$register\$" $name] == 0} {
      return $inst
    }
  }
  error "no register is named $register"
}

# key, net, the cell that must drive it and its output pin
set full_taps {
  full      _10153_  FAx1_ASAP7_75t_R   SN
  full_n    _10154_  INVx1_ASAP7_75t_R  Y
  reset_n   _10156_  OR2x2_ASAP7_75t_R  Y
}
# full      fill[3] of the insertion queue's write side, from the adder's sum
# full_n    its inverse
# reset_n   the write side out of reset: apb_queue_reset or core_queue_seen low

set taps {}
foreach {key name master pin} $full_taps {
  set net [find_net $name]
  set driver [output_iterm $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master || [[$driver getMTerm] getName] ne $pin} {
    error "tap $key: net $name is not driven by $master/$pin"
  }
  dict set taps $key $net
}

# The inverter must take the sum, the sum must take the read pointer's
# synchronised top bit, and the OR must take core_queue_seen inverted.
set full_inverter [driver_inst [dict get $taps full_n]]
if {[pin_net $full_inverter A] ne [dict get $taps full]} {
  error "tap full_n: [$full_inverter getName] does not invert [[dict get $taps full] getName]"
}
set sum [driver_inst [dict get $taps full]]
set pointer_top [register_named u_control.u_command_queue.u_read_pointer_sync.sync_q\[3\]]
if {[pin_net $sum B] ne [pin_net $pointer_top QN]} {
  error "tap full: [$sum getName] does not take the read pointer's top bit"
}
set reset_or [driver_inst [dict get $taps reset_n]]
set queue_seen [register_named u_control.u_reset_ctrl.u_queue_echo_sync.sync_q]
if {[pin_net $reset_or B] ne [pin_net $queue_seen QN]} {
  error "tap reset_n: [$reset_or getName] does not take core_queue_seen inverted"
}

# The error term: the gate whose output is high for a CMD_PUSH write that
# meets neither a full queue nor blocked accesses.
set error_gates {}
foreach iterm [[dict get $taps full_n] getITerms] {
  if {[$iterm isInputSignal] && [string match AO331* [[[$iterm getInst] getMaster] getName]]} {
    lappend error_gates $iterm
  }
}
if {[llength $error_gates] != 1} {
  error "net [[dict get $taps full_n] getName] drives [llength $error_gates] AO331 gates, not the error term alone"
}
set error_pin [lindex $error_gates 0]
if {[[$error_pin getMTerm] getName] ne "B2"} {
  error "the error term takes full_n on [[$error_pin getMTerm] getName], not B2"
}
set error_gate [$error_pin getInst]

# SPARE
# The untaken NAND2 nearest the middle of the error term and the two drivers.
proc centre_microns {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {inst point} {
  lassign [centre_microns $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set x 0.0
set y 0.0
set anchors [list $error_gate $sum $reset_or]
foreach inst $anchors {
  lassign [centre_microns $inst] inst_x inst_y
  set x [expr {$x + $inst_x / [llength $anchors]}]
  set y [expr {$y + $inst_y / [llength $anchors]}]
}

set taken_before {}
set channel [open $::env(FLOW_TAKEN)]
gets $channel
while {[gets $channel line] >= 0} {
  lappend taken_before [lindex [split $line \t] 1]
}
close $channel
if {![llength $taken_before]} {
  error "the table of spares taken before, $::env(FLOW_TAKEN), has no row"
}

set spare ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^${spare_prefix}\\d+_nand_\\d+\$" $name] && $name ni $taken_before} {
    set d [distance $inst [list $x $y]]
    if {$spare eq "" || $d < $spare_distance} {
      set spare $inst
      set spare_distance $d
    }
  }
}
if {$spare eq ""} {
  error "no untaken spare NAND2 is left"
}
set full_reach 30.0   ;# um, Manhattan, the spare rule's reach
if {$spare_distance > $full_reach} {
  error "the nearest untaken NAND2, [$spare getName], is [format %.1f $spare_distance] um from the error term"
}

# WIRING
# Each input leaves its tie net. The router follows every net whose pins
# change from here on.
global_route -start_incremental
set touched {}
set pins {}
set cut {}
if {[[$spare findITerm Y] getNet] ne "NULL"} {
  error "[$spare getName]/Y is connected already"
}
set dont_touch [$spare isDoNotTouch]
$spare setDoNotTouch 0
foreach {pin key} {A full B reset_n} {
  set iterm [$spare findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match *_low [$tie getName]]} {
    error "[$spare getName]/$pin is not on its tie net"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  lappend cut "$pin=[$tie getName]"
  dict set touched [$tie getName] $tie
  $iterm connect [dict get $taps $key]
  dict set touched [[dict get $taps $key] getName] [dict get $taps $key]
  lappend pins "$pin=[[dict get $taps $key] getName]"
}
set masked [odb::dbNet_create $block queue_full_masked_n]
if {$masked eq "NULL"} {
  error "net queue_full_masked_n exists already"
}
[$spare findITerm Y] connect $masked
lappend pins "Y=queue_full_masked_n"
dict set touched queue_full_masked_n $masked
$spare setDoNotTouch $dont_touch

$error_pin disconnect
$error_pin connect $masked
dict set touched [[dict get $taps full_n] getName] [dict get $taps full_n]

# Tie nets keep their dont_touch, now with fewer pins.
dict for {name net} $touched {
  if {[string match *_low $name]} {
    $net setDoNotTouch 1
  }
}

# TABLE OF SPARES TAKEN
# One row, as the release 1.6 table has them, with the distance to the pin
# that the spare drives.
lassign [centre_microns $spare] spare_x spare_y
set channel [open $reports/spares_taken_1.7.tsv w]
puts $channel [join {part spare master x_um y_um distance_um pins cut} \t]
puts $channel [join [list "full flag" [$spare getName] [[$spare getMaster] getName] [format %.2f $spare_x] [format %.2f $spare_y] \
  [format %.2f [distance $error_gate [list $spare_x $spare_y]]] [join $pins] [join $cut]] \t]
close $channel
puts "queue full: [$spare getName] taken, [format %.1f $spare_distance] um from the middle of its pins, [dict size $touched] nets with changed pins"
set channel [open $reports/nets_changed.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $reports/1_queue_full.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# CHECKS
set markers [router_markers $drc_report]
set antenna_violations [check_antennas -report_file $reports/1_queue_full.antenna.rpt]
check_legal_placement 1_queue_full
check_supplies 1_queue_full
if {$markers || $antenna_violations} {
  error "routing the change left $markers router markers and $antenna_violations antenna violations, see $drc_report"
}

set stem [file rootname $::env(FLOW_OUT)]
save_checkpoint
write_def $stem.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $stem.v

# TIMING ON EXTRACTED WIRES
extracted_timing $stem.spef
stage_report 1_queue_full [list spares_taken 1 nets_with_changed_pins [dict size $touched] router_markers $markers]
check_clock_and_cells 1_queue_full each
