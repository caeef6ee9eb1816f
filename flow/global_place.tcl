source [file join [file dirname [info script]] common.tcl]

open_checkpoint
set block [block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# REGIONS
# The first placement shows where the logic around each group of registers
# settles. Each group's box is derived from it and from the floorplan, the
# members are fenced in exclusive regions, and the placement goes on from
# there. Members are the sequential cells whose names match a group's patterns.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc group_members {patterns} {
  set members {}
  foreach inst [[block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# Logic cells within region_cone_levels of the members: the cells that feed
# their data pins (fanin) or that their outputs feed (fanout).
proc group_cone {members direction} {
  global region_cone_levels
  set names {}
  foreach inst $members {
    dict set names [$inst getName] 1
  }
  set pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      if {$direction eq "fanin" && [$iterm isInputSignal] && $mterm eq "D"} {
        lappend pins [get_pins [$inst getName]/$mterm]
      } elseif {$direction eq "fanout" && [$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/$mterm]
      }
    }
  }
  if {$direction eq "fanin"} {
    set cells [get_fanin -to $pins -only_cells -levels $region_cone_levels]
  } else {
    set cells [get_fanout -from $pins -only_cells -levels $region_cone_levels]
  }
  set cone {}
  foreach cell $cells {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [dict exists $names [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock]
        || ![$inst isPlaced]} {
      continue
    }
    lappend cone $inst
  }
  if {![llength $cone]} {
    error "regions: the members' $direction has no placed logic cell within $region_cone_levels levels"
  }
  return $cone
}

# {x-median y-median x-10% x-90% y-10% y-90%} of the cells' centres
proc placed_spread {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [quantile $xs 0.5] [quantile $ys 0.5] [quantile $xs 0.1] [quantile $xs 0.9] [quantile $ys 0.1] [quantile $ys 0.9]]
}

proc member_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Site and row grid of the core, in microns.
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set first_row [lindex [$block getRows] 0]
set site_w [microns [[$first_row getSite] getWidth]]
set row_h [microns [[$first_row getSite] getHeight]]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Macro boxes grown by the channel.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[microns [$box xMin]] - $region_channel}] [expr {[microns [$box yMin]] - $region_channel}] \
      [expr {[microns [$box xMax]] + $region_channel}] [expr {[microns [$box yMax]] + $region_channel}]]
  }
}

# A box of the given size with its west, south edge at (x, y), snapped to the
# site and row grid, kept a channel inside the core, and moved south of any
# macro (or box) that it would come within a channel of: every macro stands
# along the north band or in the strip above the south rows.
proc fit_box {name x y width height} {
  global core_lx core_ly core_ux core_uy region_channel site_w row_h keepouts
  set width [expr {ceil($width / $site_w) * $site_w}]
  set height [expr {ceil($height / $row_h) * $row_h}]
  set x [snap [expr {max($core_lx + $region_channel, min($x, $core_ux - $region_channel - $width))}] $core_lx $site_w]
  set y [snap [expr {max($core_ly + $region_channel, min($y, $core_uy - $region_channel - $height))}] $core_ly $row_h]
  for {set moves 0} {$moves < [llength $keepouts]} {incr moves} {
    set hit ""
    foreach keepout $keepouts {
      lassign $keepout other u1 v1 u2 v2
      if {$x < $u2 && $u1 < $x + $width && $y < $v2 && $v1 < $y + $height} {
        set hit $keepout
        break
      }
    }
    if {$hit eq ""} {
      break
    }
    lassign $hit other u1 v1 u2 v2
    set y [expr {floor(($v1 - $height - $core_ly) / $row_h) * $row_h + $core_ly}]
    puts [format "REGION %s moved south of %s to y = %.3f um" $name $other $y]
    if {$y < $core_ly + $region_channel} {
      error "regions: no room for $name south of $other"
    }
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc make_region {name members box} {
  global keepouts region_channel
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend keepouts [list $name [expr {$x1 - $region_channel}] [expr {$y1 - $region_channel}] [expr {$x2 + $region_channel}] \
    [expr {$y2 + $region_channel}]]
  puts [format "REGION %s box (%.3f, %.3f) to (%.3f, %.3f) um, %.1f x %.1f um, %d members, %.1f%% of the box in members" $name \
    $x1 $y1 $x2 $y2 [expr {$x2 - $x1}] [expr {$y2 - $y1}] [llength $members] \
    [expr {100.0 * [member_area $members] / (($x2 - $x1) * ($y2 - $y1))}]]
}

# The spare clusters that flow/spares.tcl puts into a region count as members.
proc box_size {name members} {
  global region_density spare_region_clusters
  set spares 0.0
  if {[dict exists $spare_region_clusters $name]} {
    set spares [expr {[dict get $spare_region_clusters $name] * [spare_cluster_area]}]
  }
  set area [expr {([member_area $members] + $spares) / $region_density}]
  set side [expr {sqrt($area)}]
  puts [format "REGION %s %d members of %.1f um2 and spares of %.1f um2, box of %.1f um2 at density %.2f" $name \
    [llength $members] [member_area $members] $spares $area $region_density]
  return [list $side $side]
}

# D: centred on the tier select, the logic that feeds the decision registers.
set decision [group_members $region_decision]
if {![llength $decision]} {
  error "regions: no register matches $region_decision"
}
lassign [placed_spread [group_cone $decision fanin]] sx sy sx10 sx90 sy10 sy90
lassign [placed_spread $decision] dx dy
puts [format "REGION D first placement: members at median (%.1f, %.1f); tier select (fanin, %d levels) at median (%.1f, %.1f), x %.1f to %.1f, y %.1f to %.1f (10%% to 90%%)" \
  $dx $dy $region_cone_levels $sx $sy $sx10 $sx90 $sy10 $sy90]
lassign [box_size D $decision] width height
make_region D $decision [fit_box D [expr {$sx - $width / 2}] [expr {$sy - $height / 2}] $width $height]

# K: between the west edge and the hash logic, the logic that feeds the hash
# registers. Its east edge keeps a channel from the hash logic's west side
# (10% of its cells lie further west), and it stands midway in y between the
# key ports' pins and the hash logic's middle.
set key [group_members $region_key]
set hash [group_members $region_hash]
if {![llength $key] || ![llength $hash]} {
  error "regions: no register matches $region_key or $region_hash"
}
lassign [placed_spread [group_cone $hash fanin]] hx hy hx10 hx90 hy10 hy90
set pin_ys {}
foreach bterm [$block getBTerms] {
  foreach pattern $region_key_ports {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pin_ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {![llength $pin_ys]} {
  error "regions: no port matches $region_key_ports"
}
set port_y [quantile $pin_ys 0.5]
lassign [placed_spread $key] kx ky
puts [format "REGION K first placement: members at median (%.1f, %.1f); hash logic (fanin of H, %d levels) at median (%.1f, %.1f), x %.1f to %.1f, y %.1f to %.1f; key pins (%d) at median y %.1f on the west edge x %.1f" \
  $kx $ky $region_cone_levels $hx $hy $hx10 $hx90 $hy10 $hy90 [llength $pin_ys] $port_y $core_lx]
lassign [box_size K $key] width height
set key_box [fit_box K [expr {$hx10 - $region_channel - $width}] [expr {($port_y + $hy) / 2 - $height / 2}] $width $height]
make_region K $key $key_box

# H: beside K on its east side, across a channel, toward the hash logic, and
# centred in y on the hash logic's middle.
lassign $key_box kx1 ky1 kx2 ky2
lassign [placed_spread $hash] mx my
lassign [box_size H $hash] width height
puts [format "REGION H first placement: members at median (%.1f, %.1f); box east of K, centred in y on the hash logic at %.1f" $mx $my $hy]
make_region H $hash [fit_box H [expr {$kx2 + $region_channel}] [expr {$hy - $height / 2}] $width $height]

# PLACEMENT WITH THE REGIONS
global_placement -timing_driven -density $place_density -random_seed $place_seed -incremental
release_group_buffers
check_regions 4_global_place

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_checkpoint
