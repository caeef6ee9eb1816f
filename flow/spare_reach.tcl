# SPARE REACH
# Port buffering, repair and legalisation move a few cells after the spares
# stage. A function cell left beyond reach draws to itself the nearest cluster
# placed by density or reach that leaves every other function cell covered.
# Function cells are those that timing repair did not make. The flops of a
# moved cluster keep their places in the chains.
proc spare_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest_distance {x y centres} {
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  return $nearest
}

proc worst_reach {points centres} {
  set worst 0.0
  set farthest ""
  foreach point $points {
    set nearest [nearest_distance {*}$point $centres]
    if {$nearest > $worst} {
      set worst $nearest
      set farthest $point
    }
  }
  return [list $worst $farthest]
}

proc move_spares_for_reach {} {
  global spare_reach spare_reach_margin tap_master
  set block [block]
  set row_h [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_w [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set floorplan [spare_floorplan]

  set points {}
  set clusters {}
  set movable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst]} {
      regexp {^([^_]+)_} [$inst getName] -> prefix
      dict lappend clusters $prefix $inst
      set kind [odb::dbStringProperty_find $inst spare_kind]
      if {$kind ne "NULL" && [$kind getValue] in {density reach}} {
        lappend movable $prefix
      }
      continue
    }
    if {[$master isBlock] || [$master getName] eq $tap_master || [$inst getSourceType] eq "TIMING" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {![llength $movable]} {
    error "spare reach: no cluster placed by density or reach"
  }
  set limit [expr {$spare_reach - $spare_reach_margin / 4.0}]
  set centres {}
  dict for {prefix insts} $clusters {
    dict set centres $prefix [spare_centre $insts]
  }

  set moved 0
  while {1} {
    lassign [worst_reach $points [dict values $centres]] worst farthest
    if {$worst <= $limit} {
      break
    }
    lassign $farthest fx fy
    set ranked [lsort -real -index 1 [lmap prefix $movable {
      lassign [dict get $centres $prefix] cx cy
      list $prefix [expr {abs($cx - $fx) + abs($cy - $fy)}]
    }]]
    set done 0
    foreach entry [lrange $ranked 0 11] {
      set prefix [lindex $entry 0]
      lassign [dict get $centres $prefix] cx cy
      set insts [dict get $clusters $prefix]
      set x1 1e9
      set y1 1e9
      set x2 -1e9
      set y2 -1e9
      foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [microns [$box xMin]])}]
        set y1 [expr {min($y1, [microns [$box yMin]])}]
        set x2 [expr {max($x2, [microns [$box xMax]])}]
        set y2 [expr {max($y2, [microns [$box yMax]])}]
      }
      set target ""
      for {set ring 0} {$ring <= 40 && $target eq ""} {incr ring} {
        for {set dx -$ring} {$dx <= $ring && $target eq ""} {incr dx} {
          set dy [expr {$ring - abs($dx)}]
          foreach sign [expr {$dy ? {1 -1} : {1}}] {
            set shift_x [expr {round(($fx + $dx * 0.54 - $cx) / $site_w) * $site_w}]
            set shift_y [expr {round(($fy + $sign * $dy * 0.54 - $cy) / $row_h) * $row_h}]
            if {[spare_place_free $floorplan [list [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}] [expr {$x2 + $shift_x}] [expr {$y2 + $shift_y}]] "" {}]} {
              set target [list $shift_x $shift_y]
              break
            }
          }
        }
      }
      if {$target eq ""} {
        continue
      }
      lassign $target shift_x shift_y
      set trial $centres
      dict set trial $prefix [list [expr {$cx + $shift_x}] [expr {$cy + $shift_y}]]
      if {abs($fx - $cx - $shift_x) + abs($fy - $cy - $shift_y) > $limit} {
        continue
      }
      set covered 1
      foreach point $points {
        lassign $point x y
        if {abs($x - $cx) + abs($y - $cy) > $limit} {
          continue
        }
        if {[nearest_distance $x $y [dict values $trial]] > $limit} {
          set covered 0
          break
        }
      }
      if {!$covered} {
        continue
      }
      foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [dbu $shift_x]}] [expr {$y + [dbu $shift_y]}]
        $inst setPlacementStatus PLACED
      }
      set centres $trial
      puts [format "SPARE %s moved by (%.2f, %.2f) um toward a function cell at (%.1f, %.1f), %.1f um from the nearest cluster" \
        $prefix $shift_x $shift_y $fx $fy $worst]
      incr moved
      set done 1
      break
    }
    if {!$done} {
      puts [format "SPARE no cluster can reach the function cell at (%.1f, %.1f), %.1f um from the nearest" $fx $fy $worst]
      break
    }
  }
  return $moved
}
