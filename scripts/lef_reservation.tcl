source [file join [file dirname [info script]] checks_common.tcl]

# TARGET
# The abstract of the block leaves open exactly the M7 tracks that belong to
# the chip, one in three over the whole block: each such track with the
# layer's spacing to a minimum-width wire on either side. The rest of M7 and
# every routing layer below it are obstructed, except for the pin notches: a
# layer below may stay open within one pitch of a pin on that layer. The
# track grid is the layout's, and the phase of the reserved tracks is the
# flow's setting.
set target_layer M7
set target_period 3

open_design [need_env CHECK_DB]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $target_layer]
set grid [[block] findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "no $target_layer tracks in the design"
}
if {[$layer getDirection] ne "VERTICAL"} {
  error "$target_layer is not vertical"
}
set tracks [$grid getGridX]
if {[llength $tracks] < 2 * $target_period} {
  error "only [llength $tracks] $target_layer tracks"
}
set die [[block] getDieArea]
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

# ABSTRACT
set lef [need_env CHECK_LEF]
set master [read_abstract $lef]
set width [$master getWidth]
set height [$master getHeight]

# The abstract is placed with its origin on the die's, so both must match in size.
if {$width != [$die dx] || $height != [$die dy]} {
  error "[$master getName] is [microns $width] by [microns $height], the die [microns [$die dx]] by [microns [$die dy]]"
}
set origin_x [$die xMin]

# Reserved tracks in the abstract's own coordinates, each with its open band.
set bands {}
for {set k $reserved_phase} {$k < [llength $tracks]} {incr k $target_period} {
  set x [expr {[lindex $tracks $k] - $origin_x}]
  lappend bands [list [expr {$x - $reach}] [expr {$x + $reach}]]
}

# SHAPES
# rects: layer name to a list of {x1 y1 x2 y2 kind name}
set rects {}
foreach box [$master getObstructions] {
  dict lappend rects [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction ""]
}
set pin_shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      dict lappend rects [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin [$mterm getName]]
      incr pin_shapes
    }
  }
}

set faults {}

# ON A RESERVED TRACK
# No obstruction or pin of the reserved layer may reach into a band.
set on_layer [expr {[dict exists $rects $target_layer] ? [dict get $rects $target_layer] : {}}]
foreach rect $on_layer {
  lassign $rect x1 y1 x2 y2 kind name
  foreach band $bands {
    lassign $band b1 b2
    if {$b1 < $x2 && $b2 > $x1} {
      lappend faults "[string trim "$kind $name"] on $target_layer at x [microns $x1] to [microns $x2] reaches the reserved track at [microns [expr {($b1 + $b2) / 2}]]"
      break
    }
  }
}

# OPEN AREAS
# A sweep across x: on every slice outside the bands the shapes must cover the
# whole height. Returns the first few open slices as {x1 x2 y1 y2}.
proc open_areas {shapes bands width height} {
  set edges [list 0 $width]
  foreach shape $shapes {
    lappend edges [expr {max(0, min($width, [lindex $shape 0]))}] [expr {max(0, min($width, [lindex $shape 2]))}]
  }
  foreach band $bands {
    lappend edges [expr {max(0, min($width, [lindex $band 0]))}] [expr {max(0, min($width, [lindex $band 1]))}]
  }
  set edges [lsort -integer -unique $edges]
  set shapes [lsort -integer -index 0 $shapes]
  set bands [lsort -integer -index 0 $bands]
  set next_shape 0
  set next_band 0
  set active {}
  set found {}
  for {set i 1} {$i < [llength $edges] && [llength $found] < 20} {incr i} {
    set a [lindex $edges $i-1]
    set b [lindex $edges $i]
    while {$next_band < [llength $bands] && [lindex $bands $next_band 1] <= $a} {
      incr next_band
    }
    if {$next_band < [llength $bands] && [lindex $bands $next_band 0] <= $a && [lindex $bands $next_band 1] >= $b} {
      continue
    }
    while {$next_shape < [llength $shapes] && [lindex $shapes $next_shape 0] <= $a} {
      lappend active [lindex $shapes $next_shape]
      incr next_shape
    }
    set active [lmap shape $active {expr {[lindex $shape 2] >= $b ? $shape : [continue]}}]
    set spans [lsort -integer -index 0 [lmap shape $active {list [lindex $shape 1] [lindex $shape 3]}]]
    set covered 0
    foreach span $spans {
      lassign $span y1 y2
      if {$y1 > $covered} {
        break
      }
      set covered [expr {max($covered, $y2)}]
    }
    if {$covered < $height} {
      lappend found [list $a $b $covered $height]
    }
  }
  return $found
}

foreach area [open_areas $on_layer $bands $width $height] {
  lassign $area x1 x2 y1 y2
  lappend faults "$target_layer open off the reserved tracks at x [microns $x1] to [microns $x2], y from [microns $y1]"
}

# LAYERS BELOW
set below {}
foreach candidate [$tech getLayers] {
  if {[$candidate getType] eq "ROUTING" && [$candidate getRoutingLevel] < [$layer getRoutingLevel]} {
    lappend below [$candidate getName]
  }
}
foreach name $below {
  set shapes [expr {[dict exists $rects $name] ? [dict get $rects $name] : {}}]
  set pitch [[$tech findLayer $name] getPitch]
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2 kind
    if {$kind eq "pin"} {
      lappend shapes [list [expr {max(0, $x1 - $pitch)}] [expr {max(0, $y1 - $pitch)}] \
        [expr {min($width, $x2 + $pitch)}] [expr {min($height, $y2 + $pitch)}] notch ""]
    }
  }
  set open [open_areas $shapes {} $width $height]
  if {[llength $open]} {
    lassign [lindex $open 0] x1 x2 y1 y2
    lappend faults "$name open outside the pin notches, first opening at x [microns $x1] to [microns $x2], y from [microns $y1]"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set stripes [llength [lmap rect $on_layer {expr {[lindex $rect 4] eq "obstruction" ? 1 : [continue]}}]]
puts "lef_reservation: $verdict [llength $faults] faults in [file tail $lef]; [llength $bands] reserved tracks of [llength $tracks] on $target_layer,\
  $stripes obstructions and [expr {[llength $on_layer] - $stripes}] pin shapes there; layers below checked: [join $below {, }]"
if {$verdict ne "PASS"} {
  exit 1
}
