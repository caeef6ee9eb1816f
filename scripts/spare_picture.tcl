source [file join [file dirname [info script]] layout_lefs.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK OF A FLOP
# Spare flops sit on ungated leaves, but a clock gate is passed through its
# CLK pin all the same, so that a flop moved onto a gated leaf still shows.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[set gate_clock [$driver findITerm CLK]] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SPARE CELLS
# Each cluster is {kind x_sum y_sum cells fenced}, its kind the clock of its
# flops.
set clusters {}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(\\w+?)_\\d+\$" [$inst getName] -> cluster role]} {
    continue
  }
  if {$role eq $spare_flop_role} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
      puts "Error: spare flop [$inst getName] is on no clock port"
      exit 1
    }
    set kind flops_$clock
  } else {
    set kind gates
  }
  lappend spares [list [$inst getName] $kind]

  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [list "" 0.0 0.0 0 [expr {[$inst getGroup] ne "NULL"}]]
  }
  lassign [dict get $clusters $cluster] cluster_kind x_sum y_sum cells fenced
  set box [$inst getBBox]
  if {$kind ne "gates"} {
    set cluster_kind $kind
  }
  dict set clusters $cluster [list $cluster_kind [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [incr cells] $fenced]
}
if {[llength $spares] == 0} {
  puts "Error: no cells named ${spare_prefix}NN_ROLE_N in $::env(PICTURE_DEF)"
  exit 1
}

# LEGEND
# A cluster is some 3.5 um wide, a few pixels at README size, so each one
# outside the region boxes also gets a ring in the colour of its flops' clock.
set highlight {
  gates      4 red   {spare gates, hold and tie cells}
  flops_clk  7 blue  {spare flops on clk, and rings round their clusters}
  flops_pclk 0 green {spare flops on pclk, and rings round their clusters}
}
foreach {kind group colour label} $highlight {
  set group_of($kind) $group
  set colour_of($kind) $colour
  set cell_count($kind) 0
  set ring_count($kind) 0
}
foreach entry $spares {
  incr cell_count([lindex $entry 1])
}
dict for {cluster fields} $clusters {
  lassign $fields kind x_sum y_sum count fenced
  if {$kind eq ""} {
    puts "Error: spare cluster $cluster has no flop"
    exit 1
  }
  if {!$fenced} {
    incr ring_count($kind)
  }
}
foreach {kind group colour label} $highlight {
  puts [format "colour %-6s %-10s %4d cells %3d rings  %s" $colour $kind $cell_count($kind) $ring_count($kind) $label]
}
puts "colour grey   outlines   the die and the SRAMs"
puts "colour grey   filled     region boxes [join [lmap region [$block getRegions] {$region getName}] {, }], whose clusters have no ring"
puts "spare clusters [dict size $clusters], cells [llength $spares]"

# PICTURE
set picture_png $::env(PICTURE_PNG)
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.4}]

file delete -force $picture_png

# Highlights and labels are drawn only while the viewer runs, so the picture
# is made inside gui::show, which opens offscreen here and returns when done.
gui::show {
  foreach entry $spares {
    lassign $entry name kind
    gui::highlight_inst $name $group_of($kind)
  }
  dict for {cluster fields} $clusters {
    lassign $fields kind x_sum y_sum count fenced
    if {!$fenced} {
      add_label -position [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] -anchor center \
        -color $colour_of($kind) -size 14 "\u25cb"
    }
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / $dbu + 0.5}]] \
      -anchor "bottom center" -color black -size 10 [$region getName]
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
