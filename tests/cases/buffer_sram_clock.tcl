source [file join [file dirname [info script]] .. .. scripts checks_common.tcl]

# Writes a copy of a layout in which a buffer stands between the first SRAM's
# clock gate and its clock pin. The per-SRAM table must find no gate on that
# pin and fail.
set buffer BUFx4_ASAP7_75t_R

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
$net setDoNotTouch 0
$pin disconnect

# The copy's signal wires go, as in the other timing bad inputs, and every net
# is estimated from placement.
foreach other [[block] getNets] {
  if {[$other getSigType] ni {POWER GROUND} && [$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
}
set box [$macro getBBox]
set stage [odb::dbInst_create [block] $master buffered_macro_clock]
$stage setLocation [$box xMin] [expr {[$box yMin] - 2 * [$master getHeight]}]
$stage setPlacementStatus PLACED
[$stage findITerm A] connect $net
set buffered [odb::dbNet_create [block] buffered_macro_clock_net]
[$stage findITerm Y] connect $buffered
$pin connect $buffered
puts "[$macro getName] clocked through $buffer after its gate"

if {[file extension $output] eq ".odb"} {
  write_db $output
} else {
  write_def $output
}
