source [file join [file dirname [info script]] common.tcl]

open_checkpoint
set block [block]
set db [ord::get_db]

# GRID AND BLOCKAGES
set floorplan [spare_floorplan]
set core_box [lindex $floorplan 0]
set region_boxes [lindex $floorplan 2]
set first_row [lindex [$block getRows] 0]
set site_w [microns [[$first_row getSite] getWidth]]
set row_h [microns [[$first_row getSite] getHeight]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach {name count} $spare_region_clusters {
  if {![dict exists $region_boxes $name]} {
    error "spare cells: the floorplan has no region $name"
  }
}

# CLUSTER SHAPE
# A cluster's cells stand in rows of at most a given width, flops first.
set cluster_masters {}
foreach {role name count} $spare_cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [list $role $index $master]
  }
}

proc cluster_rows {width} {
  global cluster_masters
  set rows {}
  set row {}
  set used 0.0
  foreach entry $cluster_masters {
    set cell_w [microns [[lindex $entry 2] getWidth]]
    if {[llength $row] && $used + $cell_w > $width} {
      lappend rows $row
      set row {}
      set used 0.0
    }
    lappend row $entry
    set used [expr {$used + $cell_w}]
  }
  lappend rows $row
  return $rows
}

proc rows_size {rows} {
  global row_h
  set width 0.0
  foreach row $rows {
    set used 0.0
    foreach entry $row {
      set used [expr {$used + [microns [[lindex $entry 2] getWidth]]}]
    }
    set width [expr {max($width, $used)}]
  }
  return [list $width [expr {[llength $rows] * $row_h}]]
}

set default_rows [cluster_rows 3.5]

# FREE PLACES
# The footprint nearest a point that keeps clear of the macros and their halos,
# of other clusters, and of every region box except its own, inside which it
# must stand. Points are tried in rings of growing Manhattan distance.
set footprints {}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc footprint_at {x y size} {
  global core_box site_w row_h
  lassign $size width height
  lassign $core_box cx1 cy1
  set x1 [snap [expr {$x - $width / 2}] $cx1 $site_w]
  set y1 [snap [expr {$y - $height / 2}] $cy1 $row_h]
  return [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
}

proc free_footprint {x y size region} {
  global floorplan footprints
  set step 0.54
  for {set ring 0} {$ring <= 120} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set dy [expr {$ring - abs($dx)}]
      foreach sign [expr {$dy ? {1 -1} : {1}}] {
        set box [footprint_at [expr {$x + $dx * $step}] [expr {$y + $sign * $dy * $step}] $size]
        if {[spare_place_free $floorplan $box $region $footprints]} {
          return $box
        }
      }
    }
  }
  error "spare cells: no free place for a cluster within [expr {120 * $step}] um of ($x, $y)"
}

# FUNCTION CELLS
set function_cells {}
set function_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || ![$inst isPlaced]} {
    continue
  }
  lappend function_cells [centre $inst]
  set function_area [expr {$function_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Points split into groups of equal count, each cut across the longer side of
# the points' spread.
proc bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set left [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($left) / $count)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left] [bisect [lrange $sorted $cut end] [expr {$count - $left}]]]
}

proc group_point {points} {
  return [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}

# CLUSTERS
# Each cluster is {kind region clock box rows}.
set clusters {}
proc add_cluster {kind region clock point rows} {
  global clusters footprints
  lassign $point x y
  set box [free_footprint $x $y [rows_size $rows] $region]
  lappend footprints $box
  lappend clusters [list $kind $region $clock $box $rows]
  lassign $box x1 y1 x2 y2
  puts [format "SPARE cluster %d %s at (%.2f, %.2f), asked (%.1f, %.1f), clock %s%s" [expr {[llength $clusters] - 1}] $kind \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $x $y $clock [expr {$region eq "" ? "" : ", region $region"}]]
}

# In the regions: the box split into as many cells of a grid as it has clusters.
foreach {name count} $spare_region_clusters {
  lassign [dict get $region_boxes $name] x1 y1 x2 y2
  set columns [expr {int(ceil(sqrt($count)))}]
  set lines [expr {int(ceil(double($count) / $columns))}]
  set rows [cluster_rows [expr {min(3.5, ($x2 - $x1) / $columns)}]]
  for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns}]
    add_cluster region $name clk [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
      [expr {$y1 + ($line + 0.5) * ($y2 - $y1) / $lines}]] $rows
  }
}

# By the APB logic: its cells split into one group a cluster. The groups that
# hold the most pclk registers get the pclk clusters.
set apb_cells {}
foreach inst [$block getInsts] {
  foreach pattern $spare_apb_cells {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lappend apb_cells [concat [centre $inst] $inst]
      break
    }
  }
}
set apb_count [tcl::mathop::+ {*}[dict values $spare_apb_clusters]]
if {[llength $apb_cells] < 4 * $apb_count} {
  error "spare cells: [llength $apb_cells] cells match $spare_apb_cells"
}
set pclk_net [[$block findBTerm pclk] getNet]
set ranked {}
foreach group [bisect $apb_cells $apb_count] {
  set registers 0
  foreach entry $group {
    set clock [[lindex $entry 2] findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_port [$clock getNet]] eq "pclk"} {
      incr registers
    }
  }
  lappend ranked [list [group_point $group] $registers]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -real -index {0 0} $ranked]]
set index 0
foreach {clock count} $spare_apb_clusters {
  for {set n 0} {$n < $count} {incr n} {
    lassign [lindex $ranked $index] point registers
    add_cluster apb "" $clock $point $default_rows
    incr index
  }
}

# Everywhere else, first density: the function cells split into groups of
# equal count, one cluster at the middle of each, as many as the share of
# spare area allows.
set cluster_area [spare_cluster_area]
set planned [expr {int(round($spare_area_share / 100.0 * $function_area / $cluster_area))}]
set fixed [llength $clusters]
puts [format "SPARE %d function cells of %.1f um2; %.1f%% of that is %d clusters of %.3f um2, %d of them by density" \
  [llength $function_cells] $function_area $spare_area_share $planned $cluster_area [expr {$planned - $fixed}]]
if {$planned <= $fixed} {
  error "spare cells: the regions and the APB logic take all $planned clusters"
}
foreach group [bisect $function_cells [expr {$planned - $fixed}]] {
  add_cluster density "" clk [group_point $group] $default_rows
}

# Then reach: one cluster at a time until every function cell and port pin
# has one within reach, less a margin for legalisation. Port buffers go to the
# pins, and legalisation draws the port logic after them. Buffers and tie
# cells that repair adds later are not function cells. The points are counted
# in bins, and each cluster goes to the free place on a finer grid over the
# core that brings the most of them within reach.
set reach [expr {$spare_reach - $spare_reach_margin}]
proc nearest_cluster {x y} {
  global clusters
  set best 1e9
  set nearest -1
  set index 0
  foreach cluster $clusters {
    lassign [lindex $cluster 3] x1 y1 x2 y2
    set distance [expr {abs($x - ($x1 + $x2) / 2) + abs($y - ($y1 + $y2) / 2)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return [list $best $nearest]
}

# {x y count} for each bin, at the mean of its points
proc binned {points size} {
  set bins {}
  foreach point $points {
    lassign $point x y
    set key [expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] sx sy count
      dict set bins $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    } else {
      dict set bins $key [list $x $y 1]
    }
  }
  return [lmap {key sum} $bins {lassign $sum sx sy count; list [expr {$sx / $count}] [expr {$sy / $count}] $count}]
}

set points $function_cells
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set by_density [llength $clusters]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set candidates {}
for {set x [expr {$core_x1 + $spare_grid / 2}]} {$x < $core_x2} {set x [expr {$x + $spare_grid}]} {
  for {set y [expr {$core_y1 + $spare_grid / 2}]} {$y < $core_y2} {set y [expr {$y + $spare_grid}]} {
    if {[spare_place_free $floorplan [footprint_at $x $y [rows_size $default_rows]] "" $footprints]} {
      lappend candidates [list $x $y]
    }
  }
}
set uncovered {}
foreach point $points {
  if {[lindex [nearest_cluster {*}$point] 0] > $reach} {
    lappend uncovered $point
  }
}
while {[llength $uncovered]} {
  set bins [binned $uncovered $spare_bin]
  set best ""
  set best_count -1
  foreach candidate $candidates {
    lassign $candidate x y
    set count 0
    foreach other $bins {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $reach} {
        incr count [lindex $other 2]
      }
    }
    if {$count > $best_count} {
      set best [list $x $y]
      set best_count $count
    }
  }
  puts [format "SPARE %d function cells and port pins beyond %.1f um of a cluster, %d of them within reach of the next" [llength $uncovered] $reach $best_count]
  add_cluster reach "" clk $best $default_rows
  lassign [lindex $clusters end 3] x1 y1 x2 y2
  set remaining {}
  foreach point $uncovered {
    lassign $point x y
    if {abs($x - ($x1 + $x2) / 2) + abs($y - ($y1 + $y2) / 2) > $reach} {
      lappend remaining $point
    }
  }
  set uncovered $remaining
}

puts [format "SPARE %d clusters: %d in regions and by the APB logic, %d by density, %d for reach" [llength $clusters] $fixed \
  [expr {$by_density - $fixed}] [expr {[llength $clusters] - $by_density}]]

# CELLS
# Gates and the tie cell are dont_touch, so that repair neither sizes nor
# removes them. Flops stay free, since the tree builder stops on a dont_touch
# sink, and take an ungated leaf of their clock.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk $pclk_net]
set spare_cells 0
set spare_area 0.0
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster kind region clock box rows
  set prefix [format "%s%02d" $spare_prefix $cluster_index]
  set low [odb::dbNet_create $block "${prefix}_low"]
  $low setSigType SIGNAL
  set group ""
  if {$region ne ""} {
    set group [$block findGroup $region]
  }
  lassign $box x1 y1
  set y $y1
  foreach row $rows {
    set x $x1
    foreach entry $row {
      lassign $entry role index master
      set inst [odb::dbInst_create $block $master "${prefix}_${role}_$index"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$role eq $spare_tie_role && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {$role eq $spare_flop_role && $pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$role eq $spare_flop_role && $pin in {SI SE}} {
          continue
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$role ne $spare_flop_role} {
        $inst setDoNotTouch 1
      }
      if {$role eq $spare_tie_role} {
        odb::dbStringProperty_create $inst spare_kind $kind
      }
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        $group addInst $inst
      }
      set x [expr {$x + [microns [$master getWidth]]}]
      incr spare_cells
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set y [expr {$y + $row_h}]
  }
  $low setDoNotTouch 1
  incr cluster_index
}
global_connect

set worst 0.0
foreach point $points {
  set worst [expr {max($worst, [lindex [nearest_cluster {*}$point] 0])}]
}
puts [format "SPARE %d clusters, %d cells of %.1f um2 (%.2f%% of the function cells' area); farthest function cell or port pin %.1f um from a cluster" \
  [llength $clusters] $spare_cells $spare_area [expr {100 * $spare_area / $function_area}] $worst]

save_checkpoint
