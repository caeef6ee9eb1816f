source [file join [file dirname [info script]] unit_table.tcl]

# PICTURE
# The viewer's highlight groups have fixed colours. On the white background
# the buffers, found all over, get the faint yellow, and units that lie side
# by side get colours far apart.
set highlight {
  key      0 green
  buffers  1 yellow
  control  2 cyan
  tier1    3 magenta
  decision 4 red
  tier3    5 {dark green}
  tier2    6 {dark magenta}
  engine   7 blue
}
foreach {unit group colour} $highlight {
  set group_of($unit) $group
  puts [format "colour %-12s %-9s %s" $colour $unit $unit_label($unit)]
}
puts "colour none         unreached"

set picture_png $::env(PICTURE_PNG)
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.4}]

file delete -force $picture_png

# Highlights are drawn only while the viewer runs, so the picture is made
# inside gui::show, which opens offscreen here and returns when done.
gui::show {
  foreach inst $cells {
    if {[info exists group_of($unit_of($inst))]} {
      gui::highlight_inst [$inst getName] $group_of($unit_of($inst))
    }
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Background" color white
  save_image -resolution $picture_resolution $picture_png
} false

# An error inside gui::show is only logged, so the picture is checked here.
if {![file exists $picture_png]} {
  puts "Error: no picture written to $picture_png"
  exit 1
}
