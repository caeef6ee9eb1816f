source [file join [file dirname [info script]] common.tcl]

read_platform_lefs
read_platform_liberty
read_verilog $::env(FLOW_NETLIST)
link_design $::env(TOP)
set_platform_rc
read_constraints
check_constraints 1_floorplan

set db [ord::get_db]
set block [block]

# UTILISATION
# Cells are counted at the area of their scan twins, since the core must hold
# the design after the flops are swapped.
set macro_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain twin} $scan_flop_map {
    if {[regexp "^${plain}(_ASAP7_75t_.*)$" $name -> suffix]} {
      set twin_master [$db findMaster $twin$suffix]
      set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "the core of $core_width x $core_height um is not a whole number of sites and rows"
}
set utilisation [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN macros %.1f um2, cells after scan %.1f um2 (%d flops), core %.3f x %.3f um, utilisation %.2f%%" \
  $macro_area $cell_area $flop_count $core_width $core_height [expr {100 * $utilisation}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# MACROS
# Instance names carry tier, table and slot, as in
# u_lookup.u_tier1.g_table[0].g_slot[2].u_sram.g_macro.u_ram.
set tiers {1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $macro_name_rule [$inst getName] -> tier table slot]} {
    error "macro [$inst getName] does not follow the naming rule $macro_name_rule"
  }
  dict lappend tiers $tier [list $table $slot $inst]
}
foreach tier {1 2 3} {
  dict set tiers $tier [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [dict get $tiers $tier]]] {lindex $entry 2}]
}
set tier1_count [llength [dict get $tiers 1]]
puts "FLOORPLAN macros by tier: [lmap tier {1 2 3} {llength [dict get $tiers $tier]}]"

# A column is a facing pair: a mirrored macro, the channel, a macro in R0.
# Each side holds one macro, or two stacked where they are half the band high.
proc pair_columns {macros stacked} {
  set columns {}
  set per_side [expr {$stacked ? 2 : 1}]
  for {set i 0} {$i < [llength $macros]} {incr i [expr {2 * $per_side}]} {
    lappend columns [list [lrange $macros $i [expr {$i + $per_side - 1}]] \
      [lrange $macros [expr {$i + $per_side}] [expr {$i + 2 * $per_side - 1}]]]
  }
  return $columns
}

set band_columns {}
set strip_columns {}
if {$tier1_count <= $band_tier1_limit} {
  lappend band_columns {*}[pair_columns [dict get $tiers 3] 1]
} else {
  lappend strip_columns {*}[pair_columns [dict get $tiers 3] 0]
}
lappend band_columns {*}[pair_columns [dict get $tiers 2] 0] {*}[pair_columns [dict get $tiers 1] 0]

set macro_width [microns [[[lindex [dict get $tiers 1] 0] getMaster] getWidth]]
set band_height [microns [[[lindex [dict get $tiers 1] 0] getMaster] getHeight]]
set band_bottom [expr {$core_uy - $band_height}]

# Each channel must hold a VDD and a VSS M9 strap in full, since its short
# rails reach the grid only through them. The column pitch is therefore a whole
# number of half strap pitches, so every channel sits alike on the strap pattern.
set half_pitch [expr {$strap_m9_pitch / 2}]
set column_pitch [expr {ceil((2 * $macro_width + $macro_channel) / $half_pitch - 1e-9) * $half_pitch}]
set channel [expr {$column_pitch - 2 * $macro_width}]
set column_count [llength $band_columns]
set band_west [expr {$core_ux - $column_count * $column_pitch}]
if {$band_west < $core_lx} {
  error [format "the macro band needs %.2f um more than the core width of %.2f um" [expr {$core_lx - $band_west}] $core_width]
}
puts [format "FLOORPLAN band of %d pairs, channel %.3f um, west edge %.3f um" $column_count $channel $band_west]

proc place_column {column x y channel} {
  global macro_width
  lassign $column west east
  set x_west $x
  set x_east [expr {$x + $macro_width + $channel}]
  foreach {side x_side orient} [list $west $x_west MY $east $x_east R0] {
    set y_side $y
    foreach inst $side {
      place_macro -macro_name [$inst getName] -location [list $x_side $y_side] -orientation $orient
      set y_side [expr {$y_side + [microns [[$inst getMaster] getHeight]]}]
    }
  }
}

set x $band_west
foreach column $band_columns {
  place_column $column $x $band_bottom $channel
  set x [expr {$x + $column_pitch}]
}

# Tier 3 beside a band of 7 tier-1 and tier-2 pairs: unstacked, against the
# band at the west end of the south strip, in step with the band's channels.
set west_pin_top $band_bottom
set x [expr {$core_lx + fmod($band_west - $core_lx, $half_pitch)}]
foreach column $strip_columns {
  set height [microns [[[lindex $column 0 0] getMaster] getHeight]]
  place_column $column $x [expr {$band_bottom - $strip_gap - $height}] $channel
  set x [expr {$x + $column_pitch}]
  set west_pin_top [expr {$band_bottom - $strip_gap - $height}]
}

# MACRO CHECK
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    $inst setPlacementStatus FIRM
  }
}
foreach name [dict keys $boxes] {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  foreach other [dict keys $boxes] {
    lassign [dict get $boxes $other] u1 v1 u2 v2
    if {$other ne $name && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      error "macros $name and $other overlap"
    }
  }
}

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Every pin stays where release 1.0 put it, since the chip routes to it. The
# plan was written from that release's abstract. A port that it does not name
# goes on its side through the pin placer, the clock in the middle of the
# south edge.
source [file join [file dirname [info script]] $pin_plan]
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
puts "PINS [expr {[llength [[block] getBTerms]] - [llength $unplaced]}] from the pin plan, [llength $unplaced] placed anew"
if {[llength $unplaced]} {
  if {$pin_clock in $unplaced} {
    place_pin -pin_name $pin_clock -layer $pin_layer_vertical \
      -location [list [expr {($core_lx + $core_ux) / 2}] 0] -force_to_die_boundary
  }
  set west_top [expr {$west_pin_top - $pin_corner_clearance}]
  set east_top [expr {$band_bottom - $pin_corner_clearance}]
  set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:$core_ly-$west_top
  set_io_pin_constraint -pin_names [ports_matching $pins_east] -region right:$core_ly-$east_top
  set_io_pin_constraint -pin_names [ports_matching [lsearch -all -inline -not $pins_south $pin_clock]] -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_clearance -min_distance 2 -min_distance_in_tracks
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SRAM CLOCK GATES
# Each SRAM's clock gate stands beside the macro's clock pin, in the channel
# that the pin faces, on the free site nearest the pin in the pin's row or the
# rows next to it, and is fixed there before placement. Its output net reaches
# the pin alone, and no buffer may be put on it.
proc box_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      return 1
    }
  }
  return 0
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows [$block getRows]
set gate_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [sram_clock_gate $inst]
  set pin_box [[$inst findITerm $macro_clock_pin] getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  # the side that the pin faces: west if it lies on the macro's west edge
  set west [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]}]
  set choices {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_mid [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set distance [expr {abs($row_mid - $pin_y)}]
    if {$distance > ($sram_gate_rows + 0.5) * $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    # sites of the row, nearest the macro edge first
    if {$west} {
      if {[$row_box xMax] > [$pin_box xMin]} {
        continue
      }
      set start [expr {[$row_box xMin] + (([$row_box xMax] - [$row_box xMin] - $width) / $site) * $site}]
      set step [expr {-$site}]
    } else {
      if {[$row_box xMin] < [$pin_box xMax]} {
        continue
      }
      set start [$row_box xMin]
      set step $site
    }
    for {set x $start} {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {incr x $step} {
      set box [list $x [$row_box yMin] [expr {$x + $width}] [expr {[$row_box yMin] + $height}]]
      if {![box_overlaps $box $taken]} {
        lappend choices [list [expr {abs($x + $width / 2 - ($west ? [$pin_box xMin] : [$pin_box xMax])) + $distance}] $row $x]
        break
      }
    }
  }
  if {![llength $choices]} {
    error "no free site for the clock gate [$gate getName] within $sram_gate_rows rows of the clock pin of [$inst getName]"
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] reach row x
  set y [[$row getBBox] yMin]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus LOCKED
  [[$gate findITerm GCLK] getNet] setDoNotTouch 1
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  incr gate_count
  puts [format "FLOORPLAN gate %s at (%.3f, %.3f), %.3f um from the clock pin of %s" [$gate getName] [microns $x] [microns $y] \
    [microns $reach] [$inst getName]]
}
puts "FLOORPLAN $gate_count SRAM clock gates fixed beside their macros' clock pins"

report_design_area
save_checkpoint
