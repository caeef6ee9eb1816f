source [file join [file dirname [info script]] common.tcl]

read_db $::env(HANDOFF_DB)

# Logic only, as the layout flow writes it, for timing and simulation. The
# second holds every cell, taps and fillers too, with its supply connections.
set physical_masters [concat $tap_master $fill_cells]
write_verilog -remove_cells $physical_masters $::env(HANDOFF_OUT)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_OUT)

set physical 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical
  }
}
puts "netlists: [llength [[block] getInsts]] cells in [file tail $::env(HANDOFF_PHYSICAL_OUT)], $physical of them taps and fillers left out of [file tail $::env(HANDOFF_OUT)]"
