source [file join [file dirname [info script]] handoff_timing.tcl]

set output $::env(HANDOFF_OUT)
set sinks_out $::env(HANDOFF_SINKS)

# MODEL
write_timing_model -library_name ${top}_${mode}_${corner} -cell_name $top $output

# The writer's stamp gives way to the name of this script.
set channel [open $output]
set text [read $channel]
close $channel
set stamp "/* Written by flow/timing_model.tcl: mode $mode, corner $corner */"
if {![regsub {^/\* generated-by:[^*]*\*/} $text $stamp text]} {
  set text "$stamp\n$text"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "timing_model: $output, mode $mode, corner $corner, parasitics [file tail $spef]"

# REGISTER LATENCIES
# The writer's clock tree arcs carry no derate and include the SRAM clock pins,
# which sit on their own earlier tree and reach no port. The least and
# greatest latency over the registers alone, in the same terms, lets the
# margin step replace the least one.
unset_timing_derate
set channel [open $sinks_out w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set source [get_full_name [lindex [[get_clocks $clock] sources] 0]]
  set fall_edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
  set rows {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] in $macro_masters} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    lappend rows [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [expr {[get_property $pin arrival_min_fall] - $fall_edge}] [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
  }
  if {![llength $rows]} {
    error "no register clock pins on $clock"
  }
  set rows [lsort -index 0 $rows]
  foreach {kind column order} {least_rise 1 -increasing greatest_rise 2 -decreasing least_fall 3 -increasing greatest_fall 4 -decreasing} {
    set first [lindex [lsort -real $order -index $column $rows] 0]
    puts $channel [join [list sink $clock $source $kind [format %.4f [lindex $first $column]] [lindex $first 0]] \t]
  }
  puts "timing_model: $clock, [llength $rows] registers"
}
puts $channel end
close $channel
