source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# OBJECTS
proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the libraries have no cell $name"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The one signal pin of a direction (isInputSignal or isOutputSignal), or "".
proc single_pin {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm $direction]} {
      lappend pins $iterm
    }
  }
  return [expr {[llength $pins] == 1 ? [lindex $pins 0] : ""}]
}

proc single_input {inst} {
  return [single_pin $inst isInputSignal]
}

proc single_output {inst} {
  return [single_pin $inst isOutputSignal]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# CLOCKS
# The clock port that a clock net reaches back through buffers, inverters and
# clock gates, with the clock gates on the way.
proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gates [$inst getName]
      set net [pin_net $inst CLK]
    } elseif {[set input [single_input $inst]] ne "" && [$input getNet] ne "NULL"} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# SCAN CHAINS
# A chain is followed from its scan input port through scan flops and lockup
# latches. Hold buffers may stand between two elements.
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  global scan_lockup_cell
  return [string match $scan_lockup_cell* [[$inst getMaster] getName]]
}

# The next element or scan output port that a chain net reaches, as
# {kind object}, kind being flop, latch or port.
proc chain_next {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  set followers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[is_lockup $inst] && $pin eq "D"} {
      return [list latch $inst]
    }
    if {[$iterm isInputSignal] && [single_input $inst] ne "" && [set output [single_output $inst]] ne "" \
      && ![is_scan_flop $inst] && [$output getNet] ne "NULL"} {
      lappend followers [$output getNet]
    }
  }
  if {$depth < 8} {
    foreach follower $followers {
      set found [chain_next $follower [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Elements of every chain in order, as a list of {port elements}.
proc trace_chains {} {
  global scan_chains
  set chains {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [[block] findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set elements {}
    while {1} {
      set found [chain_next $net]
      if {$found eq ""} {
        error "scan chain $index stops after [llength $elements] elements"
      }
      lassign $found kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$index\]"} {
          error "scan chain $index ends on [$object getName]"
        }
        break
      }
      lappend elements $object
      set net [pin_net $object [expr {$kind eq "flop" ? "QN" : "Q"}]]
      if {[llength $elements] > 100000} {
        error "scan chain $index loops"
      }
    }
    lappend chains [list $index $elements]
  }
  return $chains
}

# The chain report of the stitching stage: ports, clocks along the chain,
# flop count, first and last flop.
proc write_chain_report {chains path} {
  set channel [open $path w]
  foreach chain $chains {
    lassign $chain index elements
    set flops [lmap inst $elements {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
    set clocks {}
    foreach inst $flops {
      set port [lindex [clock_source [pin_net $inst CLK]] 0]
      if {[lindex $clocks end] ne $port} {
        lappend clocks $port
      }
    }
    set first [string map {[ \\[ ] \\]} [[lindex $flops 0] getName]]
    set last [string map {[ \\[ ] \\]} [[lindex $flops end] getName]]
    puts $channel "scan_in\[$index\] scan_out\[$index\] [join $clocks ,] [llength $flops] $first $last"
  }
  close $channel
}

# LEGALISATION
# Fillers are lifted while new cells find their sites and put back where no
# new cell stands. Every other cell is locked, so only the new ones move.
proc lift_fillers {} {
  set fillers {}
  foreach inst [[block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

proc legalise {new_cells} {
  global eco_max_displacement
  set new_names {}
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set status {}
  foreach inst [[block] getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

# Returns the number of fillers that gave way.
proc restore_fillers {fillers new_cells} {
  set taken [lmap inst $new_cells {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set removed 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [find_master $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $taken {
      lassign $box box_x1 box_y1 box_x2 box_y2
      if {$x < $box_x2 && $x2 > $box_x1 && $y < $box_y2 && $y2 > $box_y1} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      incr removed
      continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# ROUTING
# The nets on any pin of the given cells lose their wires and are routed
# again; the router was told of the edits by global_route -start_incremental.
# Returns the number of nets.
proc route_again {cells name} {
  global reports route_bottom_layer route_top_layer
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO [dict size $touched] nets routed again"
  global_route -end_incremental
  set drc_report $reports/$name.drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  set markers [router_markers $drc_report]
  if {$markers} {
    error "the routing of $name left $markers router markers, see $drc_report"
  }
  return [dict size $touched]
}
