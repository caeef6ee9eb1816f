source [file join [file dirname [info script]] .. .. scripts checks_common.tcl]

# Writes a copy of a layout in which the first SRAM's clock pin hangs behind a
# string of buffers after its clock gate. With the default 12 stages it arrives
# far later than every flop, and the clock tree check must fail on the copy.
# With FAULT_STAGES=1 the pin has no clock gate on its net, and the per-SRAM
# table must fail.
set stages [expr {[info exists ::env(FAULT_STAGES)] ? $::env(FAULT_STAGES) : 12}]
set buffer BUFx2_ASAP7_75t_R

open_design [need_env CHECK_DB]
set output [need_env FAULT_DB]
set master [[ord::get_db] findMaster $buffer]
if {$master eq "NULL"} {
  error "no cell $buffer"
}

set macro ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  error "the design has no macros"
}
set pin [$macro findITerm clk]
set net [$pin getNet]
if {$net eq "NULL"} {
  error "[$macro getName] has no clock net"
}

# The net from the SRAM's clock gate to its pin takes no buffer in the flow,
# so the copy clears that mark before the stages go in.
$net setDoNotTouch 0
$pin disconnect

# The new stages have no wires, and extraction refuses a layout with open
# nets, so the copy loses all its signal wires and the check estimates every
# net from placement. The stages stand in a row beside the SRAM.
foreach other [[block] getNets] {
  if {[$other getSigType] ni {POWER GROUND} && [$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
}
set box [$macro getBBox]
set step [expr {2 * [$master getWidth]}]
for {set i 0} {$i < $stages} {incr i} {
  set stage [odb::dbInst_create [block] $master delayed_macro_clock_$i]
  $stage setLocation [expr {[$box xMin] + $i * $step}] [expr {[$box yMin] - 2 * [$master getHeight]}]
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  set net [odb::dbNet_create [block] delayed_macro_clock_net_$i]
  [$stage findITerm Y] connect $net
}
$pin connect $net
puts "[$macro getName] clocked through $stages $buffer"

if {[file extension $output] eq ".odb"} {
  write_db $output
} else {
  write_def $output
}
