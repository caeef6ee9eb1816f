source [file join [file dirname [info script]] checks_common.tcl]
source [file join [file dirname [info script]] spares_taken.tcl]

# Worst setup slack at SS in the functional mode from each tier's read
# registers and key copy to the decision registers, and from the type select's
# synchronisers, written as tab-separated rows. On the layout of a metal-only
# change the type select's row also starts from the second-stage spare flops
# that the change's table lists (CHECK_SPARES_TAKEN), its new synchronisers.
set output [need_env CHECK_OUT]
read_corner_liberty SS
open_design [need_env CHECK_DB]
set source [time_mode func SS [need_env CHECK_SPEF]]

set decisions [get_cells $decision_field_patterns]
set selects {u_lookup.u_type_sync.sync_q*}
set second_stages {}
if {[spares_taken_path] ne ""} {
  foreach row [read_spares_taken [spares_taken_path]] {
    if {[string match "*second stage" [dict get $row part]] && [regexp "^${spare_prefix}\\d+_${spare_flop_role}_\\d+\$" [dict get $row spare]]} {
      if {![llength [get_cells -quiet [dict get $row spare]]]} {
        error "no cell [dict get $row spare], a second stage in [spares_taken_path]"
      }
      lappend second_stages [dict get $row spare]
    }
  }
  puts "type_select starts: $selects and [llength $second_stages] second stages of [spares_taken_path]: $second_stages"
}
set starts [dict create \
  tier1 [tier_start_patterns 1] \
  tier2 [tier_start_patterns 2] \
  tier3 [tier_start_patterns 3] \
  type_select [concat $selects $second_stages]]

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

# The new synchronisers alone, so that the log shows that the row covers them.
if {[llength $second_stages]} {
  set ends [find_timing_paths -path_delay max -from [get_cells $second_stages] -to $decisions -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set path [lindex $ends 0]
    puts "type_select second stages [ps [get_property $path slack]] ps from\
      [get_full_name [get_property [get_property $path startpoint] instance]] to [get_full_name [get_property [get_property $path endpoint] instance]]"
  } else {
    puts "type_select second stages: no path to the decision registers"
  }
}
puts "parasitics: $source"
