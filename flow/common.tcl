source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# LIBRARY FILES
set lib_dir $platform/lib/NLDM
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set macro_masters {fakeram_256x128 fakeram_256x64}

proc read_platform_lefs {} {
  global platform vt_tags macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# The SRAMs have one typical view only, so the same file serves both corners.
proc read_platform_liberty {} {
  global lib_dir vt_tags cell_groups macro_masters
  define_corners ss ff
  foreach {corner process} {ss SS ff FF} {
    foreach vt $vt_tags {
      foreach group $cell_groups {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${vt}VT $process]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc set_platform_rc {} {
  global platform m8_resistance m9_resistance dont_use_cells
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use $dont_use_cells
}

# STRICT CONSTRAINTS
# Object queries inside the SDC fail when a pattern finds nothing, so that a
# constraint on a renamed or removed object stops the stage instead of warning.
set sdc_finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc sdc_find {finder words} {
  set options {}
  set patterns {}
  set quiet 0
  set of_objects 0
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -quiet { set quiet 1 }
      -filter - -hsc {
        lappend options $word [lindex $words [incr i]]
      }
      -of_objects {
        set of_objects 1
        incr i
      }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  if {!$quiet && !$of_objects} {
    foreach pattern $patterns {
      if {[llength [::sdc_original_$finder -quiet {*}$options $pattern]] == 0} {
        error "constraint matches nothing: $finder $pattern"
      }
    }
  }
  return [::sdc_original_$finder {*}$words]
}

proc read_constraints {} {
  global sdc_finders
  foreach finder $sdc_finders {
    rename ::$finder ::sdc_original_$finder
    proc ::$finder args "return \[sdc_find $finder \$args\]"
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach finder $sdc_finders {
    rename ::$finder {}
    rename ::sdc_original_$finder ::$finder
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# SETUP CHECK
proc check_constraints {name} {
  global reports
  set report $reports/$name.check_setup.rpt
  report_worst_slack -max
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set text [string trim [read [set channel [open $report]]]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "check_setup found gaps in the constraints, see $report"
  }
}

# CHECKPOINTS
proc open_checkpoint {} {
  global signal_layers clock_layers
  read_platform_liberty
  read_db $::env(FLOW_IN)
  set_platform_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_constraints
}

proc save_checkpoint {} {
  write_db $::env(FLOW_OUT)
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# SRAM CLOCK GATES
# The clock gate of an SRAM, found from the macro: the one cell on its clock
# pin's net, an integrated clock gate whose output drives that pin alone.
proc sram_clock_gate {macro} {
  global macro_clock_pin sram_gate_pattern
  set pin [$macro findITerm $macro_clock_pin]
  if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
    error "macro [$macro getName] has no net on its clock pin $macro_clock_pin"
  }
  set others [lsearch -all -inline -not -exact [$net getITerms] $pin]
  if {[llength $others] != 1 || [llength [$net getBTerms]]} {
    error "the clock pin of macro [$macro getName] shares its net [$net getName] with [expr {[llength $others] - 1}] more pins"
  }
  set gate [[lindex $others 0] getInst]
  if {![string match $sram_gate_pattern [[$gate getMaster] getName]] || [[[lindex $others 0] getMTerm] getName] ne "GCLK"} {
    error "the clock pin of macro [$macro getName] is driven by [$gate getName] ([[$gate getMaster] getName]), not by its clock gate"
  }
  return $gate
}

# Every shape of a routed wire, each as a list of {layer x1 y1 x2 y2} boxes:
# one box for a segment, one for each layer of a via, cut layers included.
proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set element [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $element]} {
      set shape [odb::dbWirePathShape_shape_get $element]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [lmap box [$via getBoxes] {list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]}]
      } else {
        lappend shapes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $shapes
}

# REGIONS
# Every member of a region's group lies inside one of its boxes, and no other
# cell overlaps an exclusive region's box. Prints one line for each region.
proc check_regions {name} {
  set failures {}
  foreach region [[block] getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members 0
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set bbox [$inst getBBox]
        set inside 0
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$bbox xMin] >= $x1 && [$bbox yMin] >= $y1 && [$bbox xMax] <= $x2 && [$bbox yMax] <= $y2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr outside
        }
      }
    }
    set intruders 0
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        set bbox [$inst getBBox]
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$bbox xMin] < $x2 && $x1 < [$bbox xMax] && [$bbox yMin] < $y2 && $y1 < [$bbox yMax]} {
            set master [[$inst getMaster] getName]
            if {$master ne $::tap_master && $master ni $::fill_cells} {
              incr intruders
            }
            break
          }
        }
      }
    }
    puts [format "REGION %s %s: %d members, %d outside the box, %d other cells inside" $name [$region getName] $members $outside $intruders]
    if {$outside} {
      lappend failures "[$region getName] has $outside members outside its box"
    }
    if {$intruders} {
      lappend failures "[$region getName] has $intruders other cells inside its box"
    }
  }
  return $failures
}

proc require_regions {name} {
  set failures [check_regions $name]
  if {[llength $failures]} {
    error "$name: [join $failures {; }]"
  }
}

# Buffers and gates that repair puts on a member's net may join its group.
# Clock and repair buffers join no group: they leave it here, ahead of each
# legalisation, and are placed outside the fences. Spare cells stay.
proc release_group_buffers {} {
  set released 0
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {(![$master isSequential] || [string match ICG* [$master getName]]) && ![is_spare $inst]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  if {$released} {
    puts "REGION $released repair cells left their groups"
  }
}

# NETS AND CLOCK DOMAINS
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A flop belongs to the clock port that its CLK net reaches back through
# buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength [set inputs [input_iterms $inst]]] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SPARE CELLS
proc is_spare {inst} {
  global spare_prefix
  return [regexp "^${spare_prefix}\\d+_" [$inst getName]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc grown {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

# The core, the macros grown by their halo and the region boxes by name, in um.
proc spare_floorplan {} {
  global macro_halo
  set block [block]
  set row_h [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [grown [box_microns [$inst getBBox]] [expr {$macro_halo * $row_h}]]
    }
  }
  set regions {}
  foreach region [$block getRegions] {
    dict set regions [$region getName] [box_microns [lindex [$region getBoundaries] 0]]
  }
  return [list [box_microns [$block getCoreArea]] $macros $regions]
}

# A box is free for a spare cluster when it lies in the core, clear of the
# macros and their halos and of the other boxes given, and clear of every
# region box and its channel but the named region's, inside which it must lie.
proc spare_place_free {floorplan box region others} {
  global region_channel
  lassign $floorplan core macros regions
  if {![inside $box $core]} {
    return 0
  }
  foreach other [concat $macros $others] {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  dict for {name region_box} $regions {
    if {$name eq $region} {
      if {![inside $box $region_box]} {
        return 0
      }
    } elseif {[overlaps $box [grown $region_box $region_channel]]} {
      return 0
    }
  }
  return 1
}

proc spare_cluster_area {} {
  global spare_cluster
  set area 0.0
  foreach {role name count} $spare_cluster {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spare cells: no cell $name"
    }
    set area [expr {$area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
