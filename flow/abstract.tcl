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
# Layers below the reserved one stay obstructed over the whole die, but for
# the pin notches below. On the reserved layer every track of the chip's
# share stays open by the layer's spacing to a minimum-width wire on either
# side, and the rest is obstructed. The supply layers above carry only the
# pins.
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

# PIN ACCESS
# Each signal pin gets a notch in the obstruction of its own layer: from the
# block edge inwards, as wide as the pin plus the layer's spacing on either
# side and as deep as the pin plus pin_access_end. A chip router then comes in
# on the pin's layer and keeps its spacing to the block's own metal, which the
# obstruction still covers. No other layer is cut.
set notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set side [$layer getSpacing]
      set end [expr {round($pin_access_end * [$layer getPitch])}]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$y1 == 0} {
        set edge south
        set notch [list [expr {$x1 - $side}] 0 [expr {$x2 + $side}] [expr {$y2 + $end}]]
      } elseif {$y2 == $height} {
        set edge north
        set notch [list [expr {$x1 - $side}] [expr {$y1 - $end}] [expr {$x2 + $side}] $height]
      } elseif {$x1 == 0} {
        set edge west
        set notch [list 0 [expr {$y1 - $side}] [expr {$x2 + $end}] [expr {$y2 + $side}]]
      } elseif {$x2 == $width} {
        set edge east
        set notch [list [expr {$x1 - $end}] [expr {$y1 - $side}] $width [expr {$y2 + $side}]]
      } else {
        error "[$bterm getName] on [$layer getName] does not reach the block edge"
      }
      if {[$layer getRoutingLevel] >= $reserved_level} {
        error "[$bterm getName] is on [$layer getName], not below $reserved_layer"
      }
      dict lappend notches [$layer getName] [list {*}$notch [$bterm getNet] $edge]
    }
  }
}

# RULE WIDTH
# The notches and the reserved openings leave the layer's minimum spacing to
# a minimum-width wire. A router counts an obstruction as wide metal, which
# on these layers wants 72 nm, unless the layer carries DESIGNRULEWIDTH, so
# the obstructions of those layers state the minimum width. That holds only
# while the block's own metal beside a notch, an opening or the block edge is
# of minimum width, and a notch must hold nothing but its pin's net: no other
# net, no supply shape and no cell. Both are checked on the layout.
proc bounding {boxes} {
  lassign [lindex $boxes 0] x1 y1 x2 y2
  foreach box $boxes {
    set x1 [expr {min($x1, [lindex $box 0])}]
    set y1 [expr {min($y1, [lindex $box 1])}]
    set x2 [expr {max($x2, [lindex $box 2])}]
    set y2 [expr {max($y2, [lindex $box 3])}]
  }
  return [list $x1 $y1 $x2 $y2]
}

proc wide_spacing {layer} {
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing 1000000 1000000])}]
  }
  return $spacing
}

set rule_width_layers [concat [list $reserved_layer] [dict keys $notches]]
set layout_shapes {}
proc keep_shape {layer x1 y1 x2 y2 net} {
  global layout_shapes rule_width_layers
  set name [$layer getName]
  if {$name in $rule_width_layers} {
    dict lappend layout_shapes $name [list $x1 $y1 $x2 $y2 $net]
  }
}
proc keep_via {via x y net} {
  foreach box [$via getBoxes] {
    keep_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      foreach box $shape {
        keep_shape {*}$box $net
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        keep_via [expr {$via eq "NULL" ? [$box getBlockVia] : $via}] {*}[$box getViaXY] $net
      } else {
        keep_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net
      }
    }
  }
}

set findings {}
set reserved_x [lsort -integer [lmap k [lsearch -all $tracks *] {expr {$k % $reserved_period == $reserved_phase ? [lindex $tracks $k] : [continue]}}]]
foreach name $rule_width_layers {
  set layer [$tech findLayer $name]
  set wide [wide_spacing $layer]
  set layer_notches [expr {[dict exists $notches $name] ? [dict get $notches $name] : {}}]
  set shapes [expr {[dict exists $layout_shapes $name] ? [dict get $layout_shapes $name] : {}}]
  set grown_notches {}
  foreach notch $layer_notches {
    dict lappend grown_notches [lindex $notch 5] [grown [lrange $notch 0 3] $wide]
  }
  set hulls [dict map {edge boxes} $grown_notches {bounding $boxes}]
  foreach shape $shapes {
    set box [lrange $shape 0 3]
    set net [lindex $shape 4]
    set is_wide [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) > [$layer getWidth]}]
    set near {}
    dict for {edge hull} $hulls {
      if {[overlaps $box $hull]} {
        lappend near $edge
      }
    }
    foreach notch $layer_notches {
      if {[lindex $notch 5] ni $near || [lindex $notch 4] eq $net} {
        continue
      }
      if {[overlaps $box [lrange $notch 0 3]]} {
        lappend findings "[$net getName] on $name at [microns [lindex $box 0]] [microns [lindex $box 1]] lies in a pin notch"
      } elseif {$is_wide && [overlaps $box [grown [lrange $notch 0 3] $wide]]} {
        lappend findings "wide [$net getName] on $name at [microns [lindex $box 0]] [microns [lindex $box 1]] next to a pin notch"
      }
    }
    if {$is_wide && ([lindex $box 0] < $wide || [lindex $box 1] < $wide || [lindex $box 2] > $width - $wide
        || [lindex $box 3] > $height - $wide)} {
      lappend findings "wide [$net getName] on $name at [microns [lindex $box 0]] [microns [lindex $box 1]] next to the block edge"
    }
    if {$is_wide && $name eq $reserved_layer} {
      set nearest [lsearch -integer -sorted -bisect $reserved_x [lindex $box 2]]
      foreach x [lrange $reserved_x [expr {max(0, $nearest - 1)}] [expr {$nearest + 1}]] {
        if {[overlaps $box [grown [list [expr {$x - $reach}] 0 [expr {$x + $reach}] $height] $wide]]} {
          lappend findings "wide [$net getName] on $name at [microns [lindex $box 0]] [microns [lindex $box 1]] next to the reserved track at [microns $x]"
        }
      }
    }
  }
}
# The notches lie along the die edges, so a cell is held against them only
# where it meets the bounding box of one edge's notches.
set notch_boxes [lmap notch [concat {*}[dict values $notches]] {lrange $notch 0 3}]
set edge_boxes {}
foreach notch [concat {*}[dict values $notches]] {
  dict lappend edge_boxes [lindex $notch 5] [lrange $notch 0 3]
}
set edge_hulls [lmap boxes [dict values $edge_boxes] {bounding $boxes}]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set near 0
  foreach hull $edge_hulls {
    if {[overlaps $box $hull]} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  foreach notch $notch_boxes {
    if {[overlaps $box $notch]} {
      lappend findings "cell [$inst getName] lies in a pin notch"
    }
  }
}
if {[llength $findings]} {
  error "[llength $findings] shapes break the notches or the rule width, first [join [lrange $findings 0 4] {; }]"
}

# Rectangles that cover the die except the notches: the die in columns at
# every notch side, each column cut where notches cross it, and equal
# neighbouring columns joined.
proc cover_except {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set columns {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      if {[lindex $hole 0] <= $x1 && [lindex $hole 2] >= $x2} {
        lappend cuts [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set spans {}
    set from 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y1 y2
      if {$y1 > $from} {
        lappend spans [list $from $y1]
      }
      set from [expr {max($from, $y2)}]
    }
    if {$from < $height} {
      lappend spans [list $from $height]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $spans} {
      lset columns end 1 $x2
    } else {
      lappend columns [list $x1 $x2 $spans]
    }
  }
  set rects {}
  foreach column $columns {
    lassign $column x1 x2 spans
    foreach span $spans {
      lappend rects [list $x1 [lindex $span 0] $x2 [lindex $span 1]]
    }
  }
  return $rects
}

set obstructions [list "  OBS"]
foreach layer $obstructed {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > $reserved_level} {
    continue
  }
  if {$layer in $rule_width_layers} {
    lappend obstructions "    LAYER $layer DESIGNRULEWIDTH [lef_number [[$tech findLayer $layer] getWidth]] ;"
  } else {
    lappend obstructions "    LAYER $layer ;"
  }
  if {$layer eq $reserved_layer} {
    set rects $stripes
  } elseif {[dict exists $notches $layer]} {
    set rects [cover_except $width $height [lmap notch [dict get $notches $layer] {lrange $notch 0 3}]]
  } else {
    set rects [list [list 0 0 $width $height]]
  }
  foreach rect $rects {
    lappend obstructions "      [lef_rect $rect]"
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
set notched [lmap layer [dict keys $notches] {format "%s %d" $layer [llength [dict get $notches $layer]]}]
puts "abstract: $output with $signal_pins signal pins, [llength $supply_nets] supply pins of $shape_count shapes,\
  obstructions on [join $below {, }] with pin notches on [join $notched {, }],\
  $reserved_layer in [llength $stripes] stripes around $open_tracks open tracks of [llength $tracks]"
