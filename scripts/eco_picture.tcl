source [file join [file dirname [info script]] layout_lefs.tcl]
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# SPARES TAKEN
# The stage's table: part, spare, master, place, distance, pins, cut.
set channel [open $::env(PICTURE_TAKEN)]
gets $channel header
if {[lindex [split $header \t] 1] ne "spare"} {
  puts "Error: $::env(PICTURE_TAKEN) is not a table of spares taken"
  exit 1
}
set taken {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] part spare
  if {[$block findInst $spare] eq "NULL"} {
    puts "Error: $spare of the table is not in $::env(PICTURE_DEF)"
    exit 1
  }
  if {[string match "register*" $part] || [string match "*decode*" $part] || [string match "write enable" $part] || [string match "read data*" $part]} {
    set kind apb
  } else {
    set kind decision
  }
  lappend taken [list $spare $kind]
}
close $channel

set channel [open $::env(PICTURE_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    puts "Error: net $name of the list is not in $::env(PICTURE_DEF)"
    exit 1
  }
}

# LEGEND
set highlight {
  apb      0 green {spares taken on the APB side: register, decode, error and read data}
  decision 4 red   {spares taken at D: synchronisers, select and trap term}
  nets     7 blue  {nets whose pins the change touched, as routed}
}
foreach {kind group colour label} $highlight {
  set group_of($kind) $group
  set count($kind) 0
}
foreach entry $taken {
  incr count([lindex $entry 1])
}
set count(nets) [llength $nets]
foreach {kind group colour label} $highlight {
  puts [format "colour %-6s %-9s %4d  %s" $colour $kind $count($kind) $label]
}
puts "colour grey   outlines  the die, the SRAMs and the region boxes"

# PICTURE
set picture_png $::env(PICTURE_PNG)
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.4}]
file delete -force $picture_png

# Highlights are drawn only while the viewer runs, so the picture is made
# inside gui::show, which opens offscreen here and returns when done.
gui::show {
  foreach name $nets {
    gui::highlight_net $name $group_of(nets)
  }
  foreach entry $taken {
    lassign $entry name kind
    gui::highlight_inst $name $group_of($kind)
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Background" color white
  save_image -resolution $picture_resolution $picture_png
} false

# An error inside gui::show is only logged, so the picture is checked here.
if {![file exists $picture_png]} {
  puts "Error: no picture written to $picture_png"
  exit 1
}
