source [file join [file dirname [info script]] checks_common.tcl]

# Worst setup slack at SS in the functional mode from each tier's read
# registers and key copy to the decision registers, and from the type select's
# synchronisers, written as tab-separated rows.
set output [need_env CHECK_OUT]
read_corner_liberty SS
open_design [need_env CHECK_DB]
set source [time_mode func SS [need_env CHECK_SPEF]]

set decisions [get_cells $decision_field_patterns]
set starts [dict create \
  tier1 [tier_start_patterns 1] \
  tier2 [tier_start_patterns 2] \
  tier3 [tier_start_patterns 3] \
  type_select {u_lookup.u_type_sync.sync_q*}]

set channel [open $output w]
dict for {name patterns} $starts {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} {
    error "no start register for $name"
  }
  set ends [find_timing_paths -path_delay max -from $cells -to $decisions -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no path from $name to the decision registers"
  }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property [get_property $path startpoint] instance]]
  set to [get_full_name [get_property [get_property $path endpoint] instance]]
  puts $channel [join [list $name [ps $slack] $from $to] \t]
  puts "$name [ps $slack] ps from $from to $to"
}
close $channel
puts "parasitics: $source"
