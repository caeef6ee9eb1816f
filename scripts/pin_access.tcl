source [file join [file dirname [info script]] checks_common.tcl]

set lef [need_env CHECK_LEF]
set out_dir [need_env CHECK_OUT]
file mkdir $out_dir
set started [clock seconds]

# TRIAL
# The block sits one margin inside the die on every side. 8.64 um is a common
# multiple of the site width, the row height and every routing pitch, so the
# block's rows and tracks fall on the trial's own. Every signal pin goes to a
# port on the die edge it faces, offset along the edge so that each route must
# turn before it enters. The bus is a bundle on consecutive reserved M7
# tracks from the south edge to the north edge, and nothing routes above M7.
set margin 8.64
set port_offset 1.2
set bus_bits 64
set trial_layers M2-M7
set bus_layer M7
set route_iterations 3

read_platform_lefs
set master [read_abstract $lef]
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set offset [expr {round($margin * $units)}]
set die_width [expr {$width + 2 * $offset}]
set die_height [expr {$height + 2 * $offset}]

# BLOCK PINS
# pins: name, direction, layer, box in the block, edge
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] != 1} {
    error "[$mterm getName] has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $rect x1 y1 x2 y2
  if {$y1 == 0} {
    set edge south
  } elseif {$x1 == 0} {
    set edge west
  } elseif {$x2 == $width} {
    set edge east
  } elseif {$y2 == $height} {
    set edge north
  } else {
    error "[$mterm getName] at [expr {double($x1) / $units}] [expr {double($y1) / $units}] is on no edge of the block"
  }
  lappend pins [list [$mterm getName] [$mterm getIoType] [[$box getTechLayer] getName] $rect $edge]
}

# RESERVED TRACKS
# The openings between the M7 obstructions, in the block's coordinates. The
# openings at the block's sides are cut short by the outline and left out.
set stripes {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq $bus_layer} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set openings {}
foreach left [lrange $stripes 0 end-1] right [lrange $stripes 1 end] {
  if {[lindex $right 0] > [lindex $left 1]} {
    lappend openings [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
}
if {[llength $openings] < $bus_bits} {
  error "[llength $openings] openings on $bus_layer, fewer than $bus_bits bus bits"
}

# TRIAL LAYOUT
# Written as DEF and read back: rows over the core, the block, the ports and
# the nets.
proc port_line {name net direction layer rect x y} {
  lassign $rect x1 y1 x2 y2
  return "- $name + NET $net + DIRECTION $direction + USE SIGNAL\n  + LAYER $layer ( $x1 $y1 ) ( $x2 $y2 ) + FIXED ( $x $y ) N ;"
}

set bus [$tech findLayer $bus_layer]
set bus_pitch [$bus getPitch]
set bus_half [expr {[$bus getWidth] / 2}]
set bus_length [expr {2 * $bus_pitch}]
set shift [expr {round($port_offset * $units)}]
set ports {}
set nets {}
foreach pin $pins {
  lassign $pin name direction layer rect edge
  lassign $rect x1 y1 x2 y2
  set half [expr {$edge in {south north} ? ($x2 - $x1) / 2 : ($y2 - $y1) / 2}]
  set depth [expr {$edge in {south north} ? $y2 - $y1 : $x2 - $x1}]
  set along [expr {$offset + $shift + ($edge in {south north} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2)}]
  switch -- $edge {
    south { lappend ports [port_line $name $name $direction $layer [list -$half 0 $half $depth] $along 0] }
    north { lappend ports [port_line $name $name $direction $layer [list -$half -$depth $half 0] $along $die_height] }
    west  { lappend ports [port_line $name $name $direction $layer [list 0 -$half $depth $half] 0 $along] }
    east  { lappend ports [port_line $name $name $direction $layer [list -$depth -$half 0 $half] $die_width $along] }
  }
  lappend nets "- $name ( PIN $name ) ( block $name ) + USE SIGNAL ;"
}
set first [expr {([llength $openings] - $bus_bits) / 2}]
set bus_tracks [lmap x [lrange $openings $first [expr {$first + $bus_bits - 1}]] {expr {$offset + $x}}]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set x [lindex $bus_tracks $bit]
  lappend ports [port_line bus_south\[$bit\] bus\[$bit\] INPUT $bus_layer [list -$bus_half 0 $bus_half $bus_length] $x 0]
  lappend ports [port_line bus_north\[$bit\] bus\[$bit\] OUTPUT $bus_layer [list -$bus_half -$bus_length $bus_half 0] $x $die_height]
  lappend nets "- bus\[$bit\] ( PIN bus_south\[$bit\] ) ( PIN bus_north\[$bit\] ) + USE SIGNAL ;"
}

set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
    break
  }
}
if {$site eq ""} {
  error "no site $site_name"
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [expr {round($core_margin * $units)}]
set row_sites [expr {($die_width - 2 * $core) / $site_width}]
set row_count [expr {($die_height - 2 * $core) / $row_height}]
set rows {}
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {$core + $row * $row_height}]
  lappend rows "ROW ROW_$row $site_name $core $y [expr {$row % 2 ? "FS" : "N"}] DO $row_sites BY 1 STEP $site_width 0 ;"
}

set def $out_dir/trial.def
set channel [open $def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN pin_access_trial ;"
puts $channel "UNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $channel [join $rows \n]
puts $channel "COMPONENTS 1 ;\n- block [$master getName] + FIXED ( $offset $offset ) N ;\nEND COMPONENTS"
puts $channel "PINS [llength $ports] ;\n[join $ports \n]\nEND PINS"
puts $channel "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $channel

read_def $def
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# GRID
# Rows, pins and reserved tracks of the block on the trial's grid.
set faults {}
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
if {($offset - $row_x) % $site_width || ($offset + $core - $row_y) % (2 * $row_height)} {
  lappend faults "the block's rows miss the trial's at origin [microns $offset]"
}
proc track_index {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lsearch -sorted -integer -exact $tracks $value]
}
proc on_grid {layer axis value} {
  return [expr {[track_index $layer $axis $value] >= 0}]
}
set off_grid 0
foreach pin $pins {
  lassign $pin name direction layer rect edge
  lassign $rect x1 y1 x2 y2
  if {$edge in {south north}} {
    incr off_grid [expr {![on_grid $layer x [expr {$offset + ($x1 + $x2) / 2}]]}]
  } else {
    incr off_grid [expr {![on_grid $layer y [expr {$offset + ($y1 + $y2) / 2}]]}]
  }
}
if {$off_grid} {
  lappend faults "$off_grid block pins off the trial's tracks"
}

# A reserved track must fall on a trial track of the reservation's phase.
set off_grid 0
foreach x $openings {
  set index [track_index $bus_layer x [expr {$offset + $x}]]
  incr off_grid [expr {$index < 0 || $index % $reserved_period != $reserved_phase}]
}
if {$off_grid} {
  lappend faults "$off_grid of [llength $openings] reserved $bus_layer tracks off the trial's reserved tracks"
}
puts "trial: die [microns $die_width] by [microns $die_height], block at [microns $offset] [microns $offset],\
  [llength $pins] block pins, $bus_bits bus bits, [llength $openings] reserved tracks checked on the grid"

# BUS
# The global router grows a block's obstructions by the layer's widest
# spacing, 72 nm on M7, which closes every reserved opening, and it would send
# the bus around the block. The chip lays such a bus itself, so each bit is
# routed here on its reserved track from port to port before the routers run.
# The detailed router holds these wires against the abstract with its own.
foreach x $bus_tracks bit [lsearch -all $bus_tracks *] {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create [$block findNet bus\[$bit\]]]
  $encoder newPath $bus ROUTED
  $encoder addPoint $x $bus_half
  $encoder addPoint $x [expr {$die_height - $bus_half}]
  $encoder end
}

# GLOBAL ROUTING
set_routing_layers -signal $trial_layers
set overflow ""
if {[catch {tee -variable grt_log {global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt}} message]} {
  lappend faults "global routing stopped: $message"
} elseif {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $grt_log -> max_h max_v overflow]} {
  lappend faults "no total overflow in the global router's congestion report"
  set overflow ""
} elseif {$overflow > 0} {
  lappend faults "global routing overflow $overflow"
}

# DETAILED ROUTING
set violations ""
set markers ""
if {![llength $faults]} {
  set drc $out_dir/drc.rpt
  file delete $drc
  if {[catch {detailed_route -output_drc $drc -droute_end_iter $route_iterations -verbose 1} message]} {
    lappend faults "detailed routing stopped: $message"
  } else {
    set violations [detailed_route_num_drvs]
    if {![string is integer -strict $violations]} {
      lappend faults "no violation count from the detailed router"
    } elseif {$violations > 0} {
      lappend faults "$violations detailed routing violations"
    }
    if {[file exists $drc]} {
      set channel [open $drc]
      set markers [regexp -all -line {^\s*violation type:} [read $channel]]
      close $channel
      if {$markers != $violations} {
        lappend faults "$markers markers in [file tail $drc] against $violations violations counted"
      }
    } elseif {$violations ne "0"} {
      lappend faults "no marker file $drc"
    } else {
      set markers 0
    }
  }
}

# CONNECTIONS
# Every net's wires, vias and terminals are joined where they touch on a
# layer. A net whose terminals do not all fall into one group is open.
proc touch {a b} {
  foreach ra $a {
    lassign $ra la ax1 ay1 ax2 ay2
    foreach rb $b {
      lassign $rb lb bx1 by1 bx2 by2
      if {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc net_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  foreach shape [wire_shapes $wire] {
    set item {}
    foreach box $shape {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getType] eq "ROUTING"} {
        lappend item [list [$layer getName] $x1 $y1 $x2 $y2]
      }
    }
    lappend items $item
  }
  return $items
}

proc term_items {net} {
  set items {}
  foreach bterm [$net getBTerms] {
    set item {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend item [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend items $item
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set item {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend item [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    lappend items $item
  }
  return $items
}

# Returns how many terminals lie outside the group of the first one.
proc open_terms {net} {
  set terms [term_items $net]
  set items [concat $terms [net_items $net]]
  set reached [list 0]
  set queue [list 0]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set i 0} {$i < [llength $items]} {incr i} {
      if {$i ni $reached && [touch [lindex $items $current] [lindex $items $i]]} {
        lappend reached $i
        lappend queue $i
      }
    }
  }
  set missing 0
  for {set i 1} {$i < [llength $terms]} {incr i} {
    incr missing [expr {$i ni $reached}]
  }
  return $missing
}

set open_nets ""
set open_pins ""
set unrouted ""
set crossing ""
if {$violations ne ""} {
  set open_nets 0
  set open_pins 0
  set unrouted 0
  set nets_checked 0
  set too_high 0
  set top_level [[$tech findLayer [lindex [split $trial_layers -] end]] getRoutingLevel]
  foreach net [$block getNets] {
    incr nets_checked
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
    foreach item [net_items $net] {
      foreach rect $item {
        incr too_high [expr {[[$tech findLayer [lindex $rect 0]] getRoutingLevel] > $top_level}]
      }
    }
    set missing [open_terms $net]
    if {$missing} {
      incr open_nets
      incr open_pins $missing
      if {$open_nets <= 10} {
        puts "open: [$net getName], $missing terminals apart"
      }
    }
  }
  if {$nets_checked != [llength $pins] + $bus_bits} {
    lappend faults "$nets_checked nets in the trial, not [expr {[llength $pins] + $bus_bits}]"
  }
  if {$unrouted} {
    lappend faults "$unrouted nets without wires"
  }
  if {$too_high} {
    lappend faults "$too_high wire shapes above [lindex [split $trial_layers -] end]"
  }
  if {$open_nets} {
    lappend faults "$open_nets open nets, $open_pins terminals unconnected"
  }

  # BUS OVER THE BLOCK
  # Each bit must still cross on one M7 wire over its reserved track, from
  # below the block to above it.
  set crossing 0
  foreach x $bus_tracks bit [lsearch -all $bus_tracks *] {
    set found 0
    foreach item [net_items [$block findNet bus\[$bit\]]] {
      foreach rect $item {
        lassign $rect layer x1 y1 x2 y2
        if {$layer eq $bus_layer && $y1 <= $offset && $y2 >= $offset + $height && ($x1 + $x2) / 2 == $x} {
          set found 1
        }
      }
    }
    incr crossing $found
  }
  if {$crossing != $bus_bits} {
    lappend faults "[expr {$bus_bits - $crossing}] bus bits do not cross the block on their reserved $bus_layer track"
  }
}

write_db $out_dir/trial.odb

# RESULT
proc figure {value} {
  return [expr {$value eq "" ? "not reached" : $value}]
}
if {![llength $faults]} {
  foreach {name value} [list overflow $overflow violations $violations markers $markers "open nets" $open_nets crossings $crossing] {
    if {$value eq ""} {
      lappend faults "no figure for $name"
    }
  }
}
set seconds [expr {[clock seconds] - $started}]
foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "pin_access: $verdict [file tail $lef] in a chip trial, [llength $pins] block pins and $bus_bits bus bits on $trial_layers:\
  overflow [figure $overflow], [figure $violations] routing violations, [figure $markers] markers, [figure $open_nets] open nets,\
  [figure $open_pins] open terminals, [figure $crossing] bits over reserved $bus_layer tracks; $seconds s"
if {$verdict ne "PASS"} {
  exit 1
}
