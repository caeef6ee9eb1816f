source [file join [file dirname [info script]] common.tcl]

set output $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die starts at [microns [$die xMin]] [microns [$die yMin]], not at the origin"
}
set width [$die xMax]
set height [$die yMax]

proc lef_number {dbu} {
  set text [format %.3f [microns $dbu]]
  return [string trimright [string trimright $text 0] .]
}

proc lef_rect {box} {
  return "RECT [join [lmap value $box {lef_number $value}]] ;"
}

# ROUTER'S ABSTRACT
# Signal pins and one obstruction over the die on each layer in use. The
# supply pins and the obstructions on M7 and above are replaced below.
set draft [file rootname $output].draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set channel [open $draft]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set top [$block getName]
set supply_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}}]
set reserved [$tech findLayer $reserved_layer]
set reserved_level [$reserved getRoutingLevel]

set head {}
set pins {}
set supply_heads {}
set obstructed {}
set tail {}
set section head
set current ""
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^  PIN (\S+)$} {
      set current [lindex $match 1]
      set section [expr {$current in $supply_nets ? "supply" : "pin"}]
      if {$section eq "supply"} {
        dict set supply_heads $current [list $line]
      } else {
        lappend pins $line
      }
    }
    {^  OBS$} {
      set section obs
    }
    {^END (\S+)$} {
      if {[lindex $match 1] eq $top} {
        set section tail
      }
      lappend $section $line
    }
    default {
      switch -- $section {
        head {
          # The router's stamp gives way to the name of this script.
          if {[string match "# generated-by*" $line]} {
            set line "# Written by flow/abstract.tcl from the routed database"
          }
          lappend head $line
        }
        pin { lappend pins $line }
        supply {
          # Direction and use stay as the router wrote them; the shapes are redrawn.
          if {[regexp {^    (DIRECTION|USE|SHAPE) } $line]} {
            dict lappend supply_heads $current $line
          }
        }
        obs {
          if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
            set current $layer
          } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
            if {[list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] ne [list 0 0 $width $height]} {
              error "the router's obstruction on $current is not the whole die: $line"
            }
            lappend obstructed $current
          } elseif {$line ne "  END"} {
            error "unexpected line among the router's obstructions: $line"
          }
        }
        tail { lappend tail $line }
      }
    }
  }
}
if {$reserved_layer ni $obstructed} {
  error "the router's abstract has no obstruction on $reserved_layer"
}
foreach net $supply_nets {
  if {![dict exists $supply_heads $net]} {
    error "the router's abstract has no pin $net"
  }
}

# SUPPLY PINS
# Every shape of VDD and VSS above the reserved layer: the M8 and M9 straps and
# the landing pads of the via stacks on M8.
set supply_pins {}
set shape_count 0
foreach name $supply_nets {
  set net [$block findNet $name]
  set by_layer {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $reserved_level} {
        continue
      }
      dict lappend by_layer [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $by_layer]} {
    error "$name has no shape above $reserved_layer"
  }
  lappend supply_pins {*}[dict get $supply_heads $name] "    PORT"
  foreach layer [lsort [dict keys $by_layer]] {
    lappend supply_pins "      LAYER $layer ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 [dict get $by_layer $layer]]] {
      lappend supply_pins "        [lef_rect $box]"
      incr shape_count
    }
  }
  lappend supply_pins "    END" "  END $name"
}

# OBSTRUCTIONS
# Layers below the reserved one stay obstructed over the whole die. On the
# reserved layer every track of the chip's share stays open by the layer's
# spacing to a minimum-width wire on either side, and the rest is obstructed.
# The supply layers above carry only the pins.
set grid [$block findTrackGrid $reserved]
if {$grid eq "NULL" || [$reserved getDirection] ne "VERTICAL"} {
  error "$reserved_layer has no vertical tracks"
}
set tracks [$grid getGridX]
set reach [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set stripes {}
set from 0
for {set k $reserved_phase} {$k < [llength $tracks]} {incr k $reserved_period} {
  set x [lindex $tracks $k]
  if {$x - $reach > $from} {
    lappend stripes [list $from 0 [expr {$x - $reach}] $height]
  }
  set from [expr {$x + $reach}]
}
if {$from < $width} {
  lappend stripes [list $from 0 $width $height]
}

set obstructions [list "  OBS"]
foreach layer $obstructed {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > $reserved_level} {
    continue
  }
  lappend obstructions "    LAYER $layer ;"
  if {$layer eq $reserved_layer} {
    foreach stripe $stripes {
      lappend obstructions "      [lef_rect $stripe]"
    }
  } else {
    lappend obstructions "      [lef_rect [list 0 0 $width $height]]"
  }
}
lappend obstructions "  END"

set channel [open $output w]
puts $channel [join [concat $head $pins $supply_pins $obstructions $tail] \n]
close $channel
file delete $draft

set signal_pins [llength [lsearch -all -regexp $pins {^  PIN }]]
set open_tracks [expr {([llength $tracks] - $reserved_phase + $reserved_period - 1) / $reserved_period}]
set below [lmap layer $obstructed {expr {[[$tech findLayer $layer] getRoutingLevel] >= $reserved_level ? [continue] : $layer}}]
puts "abstract: $output with $signal_pins signal pins, [llength $supply_nets] supply pins of $shape_count shapes,\
  whole-die obstructions on [join $below {, }], $reserved_layer in [llength $stripes] stripes around $open_tracks open tracks of [llength $tracks]"
