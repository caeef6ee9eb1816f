source [file join [file dirname [info script]] layout_lefs.tcl]
read_def $::env(PICTURE_DEF)

# GROUPS OF THE CHANGE
# Viewer highlight groups, by the names that the ECO script gives.
set groups {
  2 {u_control.u_apb.type_disable_q* eco1_apb_* eco1_type_disable_*}
  4 {u_lookup.u_type_sync.* eco1_type_sync_*}
  7 {eco1_type_buffer_* eco1_type_inv_* eco1_type_select*}
  6 {eco1_gate_*}
}
set found 0
set picture_png $::env(PICTURE_PNG)
file delete -force $picture_png

# Highlights are drawn only while the viewer runs, so the picture is made
# inside gui::show, which opens offscreen here and returns when done.
gui::show {
  foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
    set name [$inst getName]
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          gui::highlight_inst $name $group
          incr found
          break
        }
      }
    }
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Background" color white
  save_image -resolution 0.25 $picture_png
} false
puts "$found cells of the change highlighted"

# An error inside gui::show is only logged, so the picture is checked here.
if {![file exists $picture_png]} {
  puts "Error: no picture written to $picture_png"
  exit 1
}
