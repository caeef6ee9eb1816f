source [file join [file dirname [info script]] common.tcl]

open_checkpoint
set block [block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Each crossing of a rail or a macro supply pin with an M9 strap gets one stack
# of single-cut technology vias, whose M7 pad is one wire wide, under the middle
# of the strap. The straps are
# centred on free M7 tracks (the strap offset is to its centre line) and half
# their pitch is a whole number of reservation periods, so no stack lands on a
# reserved track. A VDD and a VSS strap stand in the middle of every channel.
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set period [expr {$track_pitch * $reserved_period}]
set half_pitch [dbu [expr {$strap_m9_pitch / 2}]]
if {$half_pitch % $period} {
  error "half the M9 strap pitch ($strap_m9_pitch um) is not a whole number of reservation periods ([microns $period] um)"
}

set channel_centre ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] && [$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
          && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] < [dbu 20]} {
        set channel_centre [expr {([$box xMax] + [$other_box xMin]) / 2}]
      }
    }
  }
}
set core_lx [[$block getCoreArea] xMin]
set first_strap [expr {$channel_centre eq "" ? $core_lx : $channel_centre - $half_pitch / 2}]
set first_strap [expr {$first_strap - (($first_strap - $core_lx) / $half_pitch) * $half_pitch}]
set track_index [expr {round(double($first_strap - [lindex $tracks 0]) / $track_pitch)}]
if {$track_index % $reserved_period == $reserved_phase} {
  incr track_index
}
set m9_offset [microns [expr {[lindex $tracks $track_index] - $core_lx}]]
set m9_spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}]
set m8_spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}]
set stack_vias {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $m9_spacing -pitch $strap_m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -fixed_vias $stack_vias

# MACRO GRID
# M8 runs along the rails and would cut off the stacks of the rails beside it,
# so the M8 straps stay over the macros, where there are no rows.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer M8 -width $strap_m8_width -spacing $m8_spacing -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1 -fixed_vias [lrange $stack_vias 2 end]
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# M7 RESERVATION
# The chip routes on one M7 track in three over the whole block. Each of those
# tracks gets a routing obstruction the width of a wire, from die edge to die
# edge. The grid is built first because the grid builder refuses a stack on a
# track next to an obstruction, which every free track is.
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set die [$block getDieArea]
set reserved {}
set index 0
foreach x $tracks {
  if {$index % $reserved_period == $reserved_phase} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    lappend reserved $x
  }
  incr index
}
puts "PDN [llength $reserved] of $index $reserved_layer tracks reserved"

proc first_reserved_inside {x1 x2} {
  global reserved half_width spacing
  foreach x $reserved {
    if {$x + $half_width + $spacing > $x1 && $x - $half_width - $spacing < $x2} {
      return $x
    }
  }
  return ""
}

# A strap that only partly covers a macro's supply pins puts its stack off the
# middle of the strap, and so possibly beside a reserved track. Such stacks are
# removed whole; every macro keeps the stacks under the straps that cross it
# in full.
foreach net {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach box [$sbox getViaBoxes] {
        if {[$box getTechLayer] eq $layer && [first_reserved_inside [$box xMin] [$box xMax]] ne ""} {
          dict set stacks [$sbox getViaXY] 1
        }
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      if {[$sbox isVia]} {
        set centre [$sbox getViaXY]
      } elseif {[[$sbox getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8} || [$sbox getDX] > [dbu 1] || [$sbox getDY] > [dbu 1]} {
        continue
      }
      if {[dict exists $stacks $centre]} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  puts "PDN $net: [dict size $stacks] stacks beside reserved tracks removed"
}

# EXTRA STACKS ON THE HALF-HEIGHT SRAMS
# A 256x64 SRAM has half the supply pins of a 256x128 one for about the same
# current, so each of its stacks is copied to further columns under the same
# strap, a whole number of reservation periods away. Every copy then stands on
# a free M7 track, as the original does.
set column_step [expr {$period * $macro_stack_column_periods}]
set stack_counts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set columns [expr {[dict exists $macro_stack_columns $master] ? [dict get $macro_stack_columns $master] : 1}]
  set offsets {}
  for {set column 1} {$column < $columns} {incr column} {
    lappend offsets [expr {($column % 2 ? 1 : -1) * (($column + 1) / 2) * $column_step}]
  }
  set macro_box [$inst getBBox]
  foreach net {VDD VSS} {
    set stacks {}
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          if {[$sbox getTechVia] ne "NULL" && $x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
            dict lappend stacks "$x $y" $sbox
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M9"} {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
        } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
            dict lappend stacks "$x $y" $sbox
          }
        }
      }
    }
    set count 0
    dict for {centre shapes} $stacks {
      if {[llength [lsearch -all -inline -not [lmap shape $shapes {$shape isVia}] 0]] < 2} {
        continue
      }
      incr count
      lassign $centre x y
      foreach offset $offsets {
        set inside 0
        foreach strap $straps {
          if {$x + $offset - [dbu 0.1] > [lindex $strap 0] && $x + $offset + [dbu 0.1] < [lindex $strap 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          continue
        }
        foreach shape $shapes {
          set swire [$shape getSWire]
          if {[$shape isVia]} {
            odb::dbSBox_create $swire [$shape getTechVia] [expr {$x + $offset}] $y STRIPE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $offset}] [$shape yMin] \
              [expr {[$shape xMax] + $offset}] [$shape yMax] DRCFILL
          }
        }
        incr count
      }
    }
    dict lappend stack_counts "$master $net" $count
  }
}
dict for {key counts} $stack_counts {
  puts "PDN $key: [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] stacks for each of [llength $counts] macros"
}

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach box $boxes {
        if {[$box getTechLayer] eq $layer && [set x [first_reserved_inside [$box xMin] [$box xMax]]] ne ""} {
          error "$net shape at ([microns [$box xMin]], [microns [$box yMin]]) on $reserved_layer meets the reserved track at [microns $x]"
        }
      }
    }
  }
}

# SUPPLY CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

save_checkpoint
