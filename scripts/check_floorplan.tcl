set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set settings_core [list $core_width $core_height]
set platform $::env(PLATFORM)

# TARGETS
set target_core {312.876 155.52}   ;# um, the fixed outline
set target_utilisation 52.0
set utilisation_band {51.0 53.0}   ;# placed design without taps
set target_aspect 2.0
set aspect_tolerance 0.02
set target_chains 8
set chain_balance 0.10
set lockup_cells {^DLLx\d+_ASAP7_75t_}   ;# open while the clock is low
set target_band_height 84.0
set target_channel 8.0
set target_orients {R0 MY}
set target_reserved_period 3
set signal_top_layer 7             ;# M7
set supply_wire_layers {M1 M2 M8 M9}
set supply_pin_layers {M9}
set pin_sides {
  west  {key_*}
  east  {dec_*}
  south {apb_* irq clk rst_n pclk presetn test_mode scan_*}
}
set clock_pin clk
set clock_pin_tolerance 10.0       ;# um from the middle of the south edge
set spare_decision_region D
set spare_decision_margin 5.0      ;# um from D's box to its clusters' flops, whose gates stand inside
set spare_apb_distance 30.0        ;# um, Manhattan, from a pclk spare flop to the nearest APB cell
set spare_clock_cells {^(BUF|INV)\w*_ASAP7_75t_}  ;# all that may stand between a spare flop and its clock port

# OPEN ITEMS
# A miss whose key stands in signoff/pending is printed and not counted.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*floorplan_(\S+)\s+\S} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

set failures 0
set listed 0
proc check {name ok detail} {
  global failures listed pending
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {$name in $pending} {
    puts "MISS $name: $detail (listed in signoff/pending as floorplan_$name)"
    incr listed
    set pending [lsearch -all -inline -not -exact $pending $name]
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[[[ord::get_db] getChip] getBlock] getDbUnitsPerMicron]}]
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# FLOW SETTINGS
check settings_outline [expr {abs([lindex $settings_core 0] - [lindex $target_core 0]) < 1e-6 && abs([lindex $settings_core 1] - [lindex $target_core 1]) < 1e-6}] \
  "core_width [lindex $settings_core 0], core_height [lindex $settings_core 1]"
check settings_chains [expr {$scan_chains == $target_chains && abs($scan_chain_balance - $chain_balance) < 1e-6}] \
  "scan_chains $scan_chains, balance $scan_chain_balance"
check settings_channel [expr {$macro_channel >= $target_channel}] "macro_channel $macro_channel um"
check settings_reservation [expr {$reserved_layer eq "M7" && $reserved_period == $target_reserved_period}] \
  "$reserved_layer one track in $reserved_period"
set signal_range [split $signal_layers -]
set clock_range [split $clock_layers -]
set layers_ok 1
foreach layer [concat $signal_range $clock_range] {
  if {![regexp {^M(\d+)$} $layer -> level] || $level < 1 || $level > $signal_top_layer} {
    set layers_ok 0
  }
}
check settings_layers $layers_ok "signals $signal_layers, clocks $clock_layers"
check settings_pin_layers [expr {[string range $pin_layer_horizontal 1 end] <= $signal_top_layer && [string range $pin_layer_vertical 1 end] <= $signal_top_layer}] \
  "pins on $pin_layer_horizontal and $pin_layer_vertical"
check settings_supply_layers [expr {$supply_pin_layer in $supply_pin_layers}] "supply pins on $supply_pin_layer"

# UTILISATION
# The outline is fixed, so the utilisation follows the cells. It is measured on
# the placed design, lockup latches and placement buffers in, taps out, and
# must stay within the band that the plan derives around 52%. Fillers of a
# finished layout are left out with the taps.
proc component_area {path skip_taps} {
  set db [ord::get_db]
  set channel [open $path]
  set inside 0
  set area 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "$path: no LEF cell $name"
      }
      if {!$skip_taps || [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
      }
    }
  }
  close $channel
  if {!$inside || $count == 0} {
    error "$path: no COMPONENTS section"
  }
  return $area
}
set core_area [expr {$core_width * $core_height}]
puts [format "INFO utilisation %.2f%% after scan insertion, before placement" \
  [expr {100 * [component_area $::env(CHECK_SCAN_DEF) 1] / $core_area}]]
set utilisation [expr {100 * [component_area $::env(CHECK_DEF) 1] / $core_area}]
lassign $utilisation_band lowest highest
# The band holds the placed design. A finished layout also carries the clock
# tree and hold buffers, so its figure is printed and not judged.
if {[info exists ::env(CHECK_FINISHED)] && $::env(CHECK_FINISHED)} {
  puts [format "INFO utilisation %.2f%% finished, taps and fillers left out, not judged: the band %.1f%% to %.1f%% holds the placed design" \
    $utilisation $lowest $highest]
} else {
  check utilisation [expr {$utilisation >= $lowest && $utilisation <= $highest}] \
    [format "%.2f%% placed, taps left out, planned %.1f%%, band %.1f%% to %.1f%%" $utilisation $target_utilisation $lowest $highest]
}
check outline [expr {abs($core_width - [lindex $target_core 0]) < 1e-6 && abs($core_height - [lindex $target_core 1]) < 1e-6}] \
  [format "core %.3f x %.3f um" $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "core %.3f x %.3f um, width over height %.3f" $core_width $core_height $aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set bad_orient {}
set unfixed {}
set outside {}
set tiers {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $target_orients} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend unfixed [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {![regexp $macro_name_rule [$inst getName] -> tier table slot]} {
    error "macro [$inst getName] does not follow $macro_name_rule"
  }
  dict lappend tiers $tier $inst
}
set counts [lmap tier {1 2 3} {llength [dict get $tiers $tier]}]
check macro_count [expr {[lindex $counts 0] in {6 8 10} && [lrange $counts 1 2] eq {4 4}}] "tiers 1, 2 and 3 hold $counts macros"
check macro_orientation [expr {[llength $bad_orient] == 0}] "all R0 or MY [lrange $bad_orient 0 3]"
check macro_fixed [expr {[llength $unfixed] == 0}] "[llength $unfixed] not fixed [lrange $unfixed 0 3]"
check macro_inside [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 3]"

# Facing pairs: every mirrored macro has its pins towards an R0 macro across a channel.
set unpaired {}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && $gap >= $target_channel - 1e-6 && $gap < 2 * $target_channel} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend unpaired [$inst getName]
  }
}
set mirrored [llength [lsearch -all [lmap inst $macros {$inst getOrient}] MY]]
check macro_pairs [expr {[llength $unpaired] == 0 && 2 * $mirrored == [llength $macros]}] \
  "$mirrored facing pairs, unpaired [lrange $unpaired 0 3]"

# The band: along the north edge, tier 3 west, tier 1 east, flush with the core.
set band_bottom [expr {$core_uy - $target_band_height}]
set band_ok 1
set tier_x {}
foreach tier {1 2 3} {
  set low ""
  set high ""
  foreach inst [dict get $tiers $tier] {
    set box [$inst getBBox]
    if {$tier != 3 || [llength [dict get $tiers 1]] <= $band_tier1_limit} {
      if {[microns [$box yMin]] < $band_bottom - 1e-3} {
        set band_ok 0
      }
    }
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  dict set tier_x $tier [list $low $high]
}
set tier3_in_band [expr {[lindex $counts 0] <= $band_tier1_limit}]
if {$tier3_in_band} {
  set order_ok [expr {[lindex [dict get $tier_x 3] 1] <= [lindex [dict get $tier_x 2] 0] && [lindex [dict get $tier_x 2] 1] <= [lindex [dict get $tier_x 1] 0]}]
  set order_text "tier 3, tier 2, tier 1 from west to east"
} else {
  # Tier 3 stands below the band at the west end of the south strip.
  set order_ok [expr {[lindex [dict get $tier_x 2] 1] <= [lindex [dict get $tier_x 1] 0]
    && [microns [lindex [dict get $tier_x 3] 0]] - $core_lx < $strap_m9_pitch / 2}]
  foreach inst [dict get $tiers 3] {
    if {abs([microns [[$inst getBBox] yMax]] - ($band_bottom - $strip_gap)) > 1e-3 && abs([microns [[$inst getBBox] yMin]] - $band_bottom) > 1e-3} {
      set order_ok 0
    }
  }
  set order_text "tier 2 west of tier 1 in the band, tier 3 $strip_gap um below the band at the west end of the south strip"
}
set top_ok 0
foreach inst $macros {
  if {[[$inst getBBox] yMax] == [$core yMax]} {
    set top_ok 1
  }
}
check macro_band [expr {$band_ok && $top_ok}] "tier 1 and 2 macros within $target_band_height um of the north edge"
check macro_order $order_ok $order_text
check macro_flush_east [expr {[lindex [dict get $tier_x 1] 1] == [$core xMax]}] \
  [format "tier 1 ends at %.3f, core at %.3f" [microns [lindex [dict get $tier_x 1] 1]] $core_ux]

# KEEP-OUTS
# No row may reach into the halo of a macro, and no cell may stand there.
proc dbu {microns} {
  return [expr {round($microns * [[[[ord::get_db] getChip] getBlock] getDbUnitsPerMicron])}]
}
set halo [dbu $macro_halo]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intrusions
    }
  }
}
check macro_halo [expr {$macro_halo > 0 && $intrusions == 0}] "halo $macro_halo um, $intrusions rows inside a halo"

# PINS
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set misplaced {}
set unmatched {}
set pin_layer_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend unmatched $name
  } elseif {[edge_of $bterm] ne $side} {
    lappend misplaced "$name [edge_of $bterm]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![regexp {^M(\d+)$} [$layer getName] -> level] || $level > $signal_top_layer} {
        lappend pin_layer_faults "$name [$layer getName]"
      }
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
  "misplaced [lrange $misplaced 0 5], without a side [lrange $unmatched 0 5]"
check pin_layers [expr {[llength $pin_layer_faults] == 0}] "above M$signal_top_layer: [lrange $pin_layer_faults 0 5]"
set clock_box [[$block findBTerm $clock_pin] getBBox]
set clock_offset [expr {abs([microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] - ($core_lx + $core_ux) / 2)}]
check clock_pin [expr {$clock_offset <= $clock_pin_tolerance && [edge_of [$block findBTerm $clock_pin]] eq "south"}] \
  [format "%s %.2f um from the middle of the south edge" $clock_pin $clock_offset]

# M7 RESERVATION
set layer [$tech findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    dict set obstructions [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax] [$box getDX]]
  }
}
set missing 0
set reserved {}
set index 0
foreach x $tracks {
  if {$index % $target_reserved_period == $reserved_phase} {
    lappend reserved $x
    if {![dict exists $obstructions $x]} {
      incr missing
    } else {
      lassign [dict get $obstructions $x] y1 y2 width
      if {$y1 > [$die yMin] || $y2 < [$die yMax] || $width < 2 * $half_width} {
        incr missing
      }
    }
  }
  incr index
}
check m7_reservation [expr {$missing == 0 && [llength $reserved] > 0}] \
  "[llength $reserved] of $index M7 tracks reserved over the die, $missing without a full obstruction"

proc meets_reserved {x1 x2} {
  global reserved half_width spacing
  foreach x $reserved {
    if {$x + $half_width + $spacing > $x1 && $x - $half_width - $spacing < $x2} {
      return 1
    }
  }
  return 0
}

# SUPPLY
set supply_faults {}
set reserved_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          if {[$box getTechLayer] eq $layer && [meets_reserved [$box xMin] [$box xMax]]} {
            incr reserved_faults
          }
        }
      } elseif {[$sbox getDX] > [dbu 1] || [$sbox getDY] > [dbu 1]} {
        # small patches belong to the via stacks
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name ni $supply_wire_layers} {
          lappend supply_faults "[$net getName] $layer_name"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
          lappend supply_faults "pin [$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
check supply_layers [expr {[llength $supply_faults] == 0}] "supply wires on $supply_wire_layers only [lrange [lsort -unique $supply_faults] 0 5]"
check supply_reserved_tracks [expr {$reserved_faults == 0}] "$reserved_faults supply vias on or beside a reserved M7 track"
set supply_pins [llength [concat [[$block findNet VDD] getBTerms] [[$block findNet VSS] getBTerms]]]
check supply_pins [expr {[llength [[$block findNet VDD] getBTerms]] > 0 && [llength [[$block findNet VSS] getBTerms]] > 0}] \
  "$supply_pins supply ports"

# SCAN CHAINS
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
}

proc is_scan_flop {inst} {
  global scan_flop_map
  set scan_masters [lmap {plain scan} $scan_flop_map {set scan}]
  return [expr {[regexp {^([^_]+)_} [[$inst getMaster] getName] -> base] && $base in $scan_masters}]
}

proc is_lockup {inst} {
  global lockup_cells
  return [regexp $lockup_cells [[$inst getMaster] getName]]
}

# Next stage of a chain from a net: scan inputs, lockup latches and scan
# output ports reached through buffers and inverters.
proc chain_sinks {net depth} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      }
    } elseif {[is_lockup $inst]} {
      if {$pin eq "D"} {
        lappend sinks [list lockup $inst]
      }
    } elseif {$depth < 16 && [single_input $inst] ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# Clock port of a clock pin and the inverters on the way, through buffers,
# inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
        incr inversions
      }
      set net [$input getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

proc clock_port {inst} {
  return [lindex [clock_source [$inst findITerm CLK]] 0]
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_total
  }
}

# Each chain is traced from its scan input. Where two flops in a row have
# different clocks, exactly one lockup latch must stand between them, on the
# launching flop's clock and with its polarity, so that it is open while that
# clock is low and holds the value through the high half. A lockup latch
# anywhere else is a fault.
set chains {}
set chain_faults {}
set lockup_faults {}
set lockups_found {}
set chained 0
for {set i 0} {$i < $target_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$i\] missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set segments {}
  set between {}
  set first ""
  set last ""
  set last_port ""
  set end ""
  while {1} {
    set sinks [chain_sinks $net 0]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $i: [llength $sinks] next stages after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "lockup"} {
      lappend between $object
      lappend lockups_found [$object getName]
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL" || [llength $between] > 16} {
        lappend lockup_faults "chain $i: [$object getName] leads nowhere"
        break
      }
      continue
    }
    incr length
    set chain_of([$object getName]) $i
    set port [clock_port $object]
    if {$port ni $scan_clocks} {
      lappend chain_faults "chain $i: [$object getName] clocked from '$port'"
    }
    if {$last eq ""} {
      set first $object
      if {[llength $between]} {
        lappend lockup_faults "chain $i: [llength $between] lockups before the first flop"
      }
      lappend segments $port 1
    } elseif {$port ne $last_port} {
      if {[llength $between] != 1} {
        lappend lockup_faults "chain $i: [llength $between] lockups from $last_port to $port after [$last getName]"
      } else {
        set latch [lindex $between 0]
        lassign [clock_source [$latch findITerm CLK]] latch_port latch_inversions
        lassign [clock_source [$last findITerm CLK]] launch_port launch_inversions
        if {$latch_port ne $launch_port || ($latch_inversions - $launch_inversions) % 2} {
          lappend lockup_faults "chain $i: [$latch getName] clocked from '$latch_port' behind $latch_inversions inverters, launching flop from '$launch_port' behind $launch_inversions"
        }
      }
      lappend segments $port 1
    } else {
      if {[llength $between]} {
        lappend lockup_faults "chain $i: [[lindex $between 0] getName] inside the $port segment after [$last getName]"
      }
      lset segments end [expr {[lindex $segments end] + 1}]
    }
    set between {}
    set last $object
    set last_port $port
    if {[[$object findITerm SE] getNet] eq "NULL"} {
      lappend chain_faults "chain $i: [$object getName] has no scan enable"
    }
    set net [[$object findITerm QN] getNet]
    if {$length > $scan_total} {
      lappend chain_faults "chain $i loops"
      break
    }
  }
  if {[llength $between]} {
    lappend lockup_faults "chain $i: [llength $between] lockups after the last flop"
  }
  incr chained $length
  if {$end ne "scan_out\[$i\]"} {
    lappend chain_faults "chain $i ends at '$end'"
  }
  if {$last ne "" && [regexp $scan_sync_first_stage [$last getName]]} {
    lappend chain_faults "chain $i ends on synchroniser first stage [$last getName]"
  }
  set clocks [join [lmap {port count} $segments {set port}] ,]
  set home [expr {$first eq "" ? "" : [clock_port $first]}]
  lappend chains [list $i $home $length $clocks [expr {$last eq "" ? "" : [clock_port $last]}]]
  puts "INFO chain $i: [join [lmap {port count} $segments {format "%s %d" $port $count}] {, }] flops,\
    last [expr {$last eq "" ? "none" : [$last getName]}]"
}
check chain_structure [expr {[llength $chain_faults] == 0 && $chained == $scan_total}] \
  "$chained of $scan_total scan flops in chains; [lrange $chain_faults 0 3]"

# No scan input may hang on a net that also drives an output port, directly or
# through buffers and inverters, so that the chain adds no load or wire to a
# port path.
proc output_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match "scan_out*" [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  if {$depth >= 16} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [single_input [$iterm getInst]] eq ""} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ports {*}[output_ports [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ports
}

set port_net_faults {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set scan_input [$inst findITerm SI]
  } elseif {[is_lockup $inst]} {
    set scan_input [$inst findITerm D]
  } else {
    continue
  }
  if {[set net [$scan_input getNet]] ne "NULL" && [llength [set ports [output_ports $net 0]]]} {
    lappend port_net_faults "[$inst getName] on [$net getName] to [lindex $ports 0]"
  }
}
check scan_port_nets [expr {[llength $port_net_faults] == 0}] \
  "[llength $port_net_faults] scan inputs on nets that drive output ports; [lrange $port_net_faults 0 3]"

# No plain flop, and no latch but the lockups found in the chains.
set plain_masters [dict keys $scan_flop_map]
set plain_flops 0
set stray_latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    continue
  } elseif {[is_lockup $inst] && [$inst getName] in $lockups_found} {
    continue
  } elseif {[regexp $scan_unmapped_sequential $master] || [lindex [split $master _] 0] in $plain_masters} {
    if {[regexp {^(DHL|DLL)} $master]} {
      lappend stray_latches [$inst getName]
    } else {
      incr plain_flops
    }
  }
}
check full_scan [expr {$plain_flops == 0 && [llength $stray_latches] == 0 && $scan_total > 0}] \
  "$scan_total scan flops, $plain_flops flops without scan, [llength $lockups_found] lockup latches in chains,\
  [llength $stray_latches] other latches [lrange $stray_latches 0 3]"

set changes 0
foreach chain $chains {
  incr changes [expr {[llength [split [lindex $chain 3] ,]] - 1}]
}
check chain_lockups [expr {[llength $lockup_faults] == 0 && [llength $lockups_found] == $changes}] \
  "$changes clock changes, [llength $lockups_found] lockup latches [lrange $lockups_found 0 3]; [lrange $lockup_faults 0 3]"

set mean [expr {double($chained) / $target_chains}]
set worst 0.0
set lengths {}
foreach chain $chains {
  lassign $chain i home length
  set worst [expr {max($worst, abs($length - $mean) / $mean)}]
  lappend lengths $length
}
check chain_balance [expr {$worst <= $chain_balance}] \
  [format "mean %.1f flops, worst %.1f%% from it, lengths %s" $mean [expr {100 * $worst}] [join $lengths /]]

# CLOCK SPLIT
# Both ends of a chain lie on one clock, its port clock, so each scan port
# keeps the budget of one clock. A clock's chains, counted by their ends,
# follow its share of the flops within one chain, and the chains of the
# first scan clock take the lowest numbers.
set split_ok 1
set split {}
set per_domain {}
set previous_rank -1
foreach chain $chains {
  lassign $chain i home length clocks tail
  if {$home ne $tail} {
    set split_ok 0
    lappend split "chain $i starts on $home and ends on $tail"
  }
  set rank [lsearch -exact $scan_clocks $home]
  if {$rank < $previous_rank} {
    set split_ok 0
    lappend split "chain $i on $home out of clock order"
  }
  set previous_rank $rank
  dict incr per_domain $home
}
set domain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict incr domain_flops [clock_port $inst]
  }
}
dict for {domain count} $per_domain {
  if {![dict exists $domain_flops $domain]} {
    set split_ok 0
    lappend split "$count chains on '$domain'"
    continue
  }
  set share [expr {$target_chains * double([dict get $domain_flops $domain]) / $chained}]
  if {abs($count - $share) >= 1.0} {
    set split_ok 0
  }
  lappend split [format "%s %d chains for %.2f" $domain $count $share]
}
check chain_split $split_ok [join $split ", "]

set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [expr {$enable_net eq "NULL" ? 0 : [llength [$enable_net getITerms]]}]
check scan_enable_tree [expr {$enable_net ne "NULL" && $enable_loads <= $scan_enable_fanout}] "scan_en drives $enable_loads pins directly"

# SPARE CELLS
# Clusters are found by name. Every cluster holds the cells of spare_cluster,
# its gates' inputs and flops' D on its own tie net, and no gate output wired.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SPARES TAKEN
# On the layout of a metal-only change, CHECK_SPARES_TAKEN names the change's
# table of the spares it took. A taken spare is held to the nets that its row
# records, its other inputs to its tie net and its other gate outputs to no
# net, and the counts below take only the spares left.
source [file join [file dirname [info script]] spares_taken.tcl]
set taken_path [spares_taken_path]
set taken {}
set taken_faults {}
if {$taken_path ne ""} {
  foreach row [read_spares_taken $taken_path] {
    if {[dict exists $taken [dict get $row spare]]} {
      lappend taken_faults "[dict get $row spare] in two rows"
    }
    dict set taken [dict get $row spare] $row
  }
}

set role_count {}
set role_master {}
set gate_roles {}
foreach {role master count} $spare_cluster {
  dict set role_count $role $count
  dict set role_master $role [expr {$role eq $spare_flop_role ? [regsub {x\d+_.*$} $master x*] : $master}]
  if {$role ni [list $spare_flop_role $spare_tie_role]} {
    lappend gate_roles $role
  }
}
set clusters {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\[^_\]+)_(\\d+)\$" [$inst getName] -> number role index]} {
    dict lappend clusters $number [list $inst $role $index]
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set mix_faults {}
set spare_flops {}
set cluster_centre {}
set gates_left {}
set taken_roles {flops 0 gates 0}
foreach number [lsort [dict keys $clusters]] {
  set name $spare_prefix$number
  set low [$block findNet ${name}_low]
  set found {}
  set tied {}
  set connected {}
  set x 0.0
  set y 0.0
  dict set gates_left $name 0
  foreach entry [dict get $clusters $number] {
    lassign $entry inst role index
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    dict incr found $role
    set master [[$inst getMaster] getName]
    if {![dict exists $role_count $role] || $index >= [dict get $role_count $role]} {
      lappend mix_faults "[$inst getName] not in spare_cluster"
      continue
    }
    if {![string match [dict get $role_master $role] $master]} {
      lappend mix_faults "[$inst getName] is $master"
    }
    if {$role eq $spare_flop_role} {
      lappend spare_flops [list $inst $name]
    }
    set row [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
    if {$role in $gate_roles && $row eq ""} {
      dict incr gates_left $name
    }
    # The row against the cell: its master and its pins.
    if {$row ne ""} {
      dict incr taken_roles [expr {$role eq $spare_flop_role ? "flops" : "gates"}]
      if {$role eq $spare_tie_role} {
        lappend taken_faults "[$inst getName] is its cluster's tie cell"
      }
      if {[dict get $row master] ne $master} {
        lappend taken_faults "[$inst getName] is $master, the table says [dict get $row master]"
      }
      foreach pin [lsort -unique [concat [dict keys [dict get $row pins]] [dict keys [dict get $row cut]]]] {
        if {[$inst findITerm $pin] eq "NULL"} {
          lappend taken_faults "[$inst getName] has no pin $pin"
        }
      }
      if {![dict size [dict get $row pins]]} {
        lappend taken_faults "[$inst getName] connects nothing"
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$role eq $spare_tie_role && [$iterm isOutputSignal]} {
        set want tied
      } elseif {$role eq $spare_flop_role} {
        set want [expr {$pin eq "D" ? "tied" : "any"}]
      } elseif {[$iterm isInputSignal]} {
        set want tied
      } elseif {[$iterm isOutputSignal]} {
        set want open
      } else {
        set want any
      }
      # A taken spare's pins are judged by spare_taken: a pin in its row on
      # the recorded net, cut from the tie net exactly where the row says.
      set faults mix_faults
      if {$row ne ""} {
        set faults taken_faults
        set cut [dict exists $row cut $pin]
        set made [dict exists $row pins $pin]
        if {$cut && $want ne "tied"} {
          lappend taken_faults "[$inst getName]/$pin cut, but it was never on the tie net"
        } elseif {$cut && [dict get $row cut $pin] ne "${name}_low"} {
          lappend taken_faults "[$inst getName]/$pin cut from [dict get $row cut $pin], not from ${name}_low"
        } elseif {$cut && !$made} {
          lappend taken_faults "[$inst getName]/$pin cut and not connected"
        } elseif {!$cut && $made && $want eq "tied"} {
          lappend taken_faults "[$inst getName]/$pin connected and not cut"
        }
        if {$made} {
          lappend connected $iterm
          set recorded [dict get $row pins $pin]
          if {$recorded eq "${name}_low"} {
            lappend taken_faults "[$inst getName]/$pin recorded on its tie net"
          } elseif {$net eq "NULL" || [$net getName] ne $recorded} {
            lappend taken_faults "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], recorded on $recorded"
          }
          continue
        }
      }
      if {$want eq "tied"} {
        if {$low eq "NULL" || $net ne $low} {
          lappend $faults "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
        lappend tied $iterm
      } elseif {$want eq "open" && $net ne "NULL"} {
        lappend $faults "[$inst getName]/$pin drives [$net getName]"
      }
    }
  }
  set count [llength [dict get $clusters $number]]
  dict set cluster_centre $name [list [expr {$x / $count}] [expr {$y / $count}]]
  dict for {role want} $role_count {
    set have [expr {[dict exists $found $role] ? [dict get $found $role] : 0}]
    if {$have != $want} {
      lappend mix_faults "$name holds $have $role"
    }
  }
  if {$low eq "NULL"} {
    lappend mix_faults "$name has no net ${name}_low"
    continue
  }
  set drivers [lmap iterm [$low getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $drivers] != 1 || ![regexp "^${name}_${spare_tie_role}_\\d+\$" [lindex $drivers 0]]} {
    lappend mix_faults "${name}_low driven by [expr {[llength $drivers] ? $drivers : "nothing"}]"
  }
  foreach iterm [$low getITerms] {
    if {$iterm ni $tied && $iterm ni $connected} {
      lappend mix_faults "${name}_low reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$low getBTerms]]} {
    lappend mix_faults "${name}_low reaches a port"
  }
}
dict for {spare row} $taken {
  if {![regexp "^${spare_prefix}\\d+_" $spare] || [$block findInst $spare] eq "NULL"} {
    lappend taken_faults "$spare is no spare cell of the layout"
  }
}
set cluster_count [dict size $clusters]
set per_cluster [tcl::mathop::+ {*}[dict values $role_count]]
puts [format "INFO spare cells: %d clusters, %d cells, %.1f um2" $cluster_count $spare_count $spare_area]
set mix_text "$cluster_count clusters of $per_cluster cells, each on its own tie net"
if {$taken_path ne ""} {
  append mix_text ", the [dict size $taken] spares taken left to spare_taken"
}
check spare_mix [expr {$cluster_count > 0 && [llength $mix_faults] == 0}] \
  "$mix_text; [llength $mix_faults] faults [lrange $mix_faults 0 3]"
if {$taken_path ne ""} {
  check spare_taken [expr {[dict size $taken] > 0 && [llength $taken_faults] == 0}] \
    "[dict size $taken] spares taken in $taken_path ([dict get $taken_roles flops] flops, [dict get $taken_roles gates] gates),\
    each on the nets its row records, its other inputs on its tie net and its other gate outputs open;\
    [llength $taken_faults] faults [lrange $taken_faults 0 3]"
}

# Spare flops take their clock port's net or a leaf of its tree, through
# buffers and inverters alone, so that no clock gate can stop them. pclk's
# spares stand by the APB logic.
proc ungated_port {iterm} {
  global spare_clock_cells
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ""]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return [list "" "[$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $spare_clock_cells $master] || [set input [single_input $inst]] eq ""} {
      return [list "" "through [$inst getName] ($master)"]
    }
    set net [$input getNet]
  }
  return [list "" "reaches no port"]
}

set apb_points {}
foreach inst [$block getInsts] {
  foreach pattern $spare_apb_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend apb_points [centre $inst]
      break
    }
  }
}
set apb_clock pclk
set clock_faults {}
set pclk_flops 0
set pclk_clusters {}
set clk_flops 0
set apb_worst 0.0
set apb_farthest ""
set pclk_taken 0
set pclk_placed {}
set clk_taken 0
foreach entry $spare_flops {
  lassign $entry inst name
  lassign [ungated_port [$inst findITerm CLK]] port reason
  set gone [dict exists $taken [$inst getName]]
  if {$port eq $apb_clock} {
    if {$name ni $pclk_placed} {
      lappend pclk_placed $name
    }
    if {$gone} {
      incr pclk_taken
      continue
    }
    incr pclk_flops
    if {$name ni $pclk_clusters} {
      lappend pclk_clusters $name
    }
    lassign [centre $inst] x y
    set nearest 1e9
    foreach point $apb_points {
      set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$nearest >= $apb_worst} {
      set apb_worst $nearest
      set apb_farthest [$inst getName]
    }
  } elseif {$port eq $clock_pin} {
    if {$gone} {
      incr clk_taken
    } else {
      incr clk_flops
    }
  } elseif {$port ne ""} {
    lappend clock_faults "[$inst getName] on $port"
  } else {
    lappend clock_faults "[$inst getName] $reason"
  }
}
# With a table, the targets lose the flops taken and the clusters whose pclk
# flops were all taken.
set pclk_cluster_target [expr {[dict get $spare_apb_clusters $apb_clock] - [llength $pclk_placed] + [llength $pclk_clusters]}]
set pclk_flop_target [expr {[dict get $spare_apb_clusters $apb_clock] * [dict get $role_count $spare_flop_role] - $pclk_taken}]
set clocks_ok [expr {[llength $spare_flops] > 0 && [llength $clock_faults] == 0 && [llength $apb_points] > 0
    && [llength $pclk_clusters] >= $pclk_cluster_target && $pclk_flops >= $pclk_flop_target && $apb_worst <= $spare_apb_distance}]
if {$taken_path eq ""} {
  check spare_clocks $clocks_ok \
    [format "%d spare flops on %s, %d on %s in %d clusters (at least %d in %d), farthest %s %.1f um from the APB logic (at most %.1f); %d faults %s" \
      $clk_flops $clock_pin $pclk_flops $apb_clock [llength $pclk_clusters] $pclk_flop_target $pclk_cluster_target \
      [expr {$apb_farthest eq "" ? "none" : $apb_farthest}] $apb_worst $spare_apb_distance [llength $clock_faults] [lrange $clock_faults 0 3]]
} else {
  check spare_clocks $clocks_ok \
    [format "spare flops on %s %d untaken of %d placed, %d taken; on %s %d untaken of %d placed, %d taken, in %d of %d clusters\
      (at least %d in %d); farthest untaken %s %.1f um from the APB logic (at most %.1f); %d faults %s" \
      $clock_pin $clk_flops [expr {$clk_flops + $clk_taken}] $clk_taken \
      $apb_clock $pclk_flops [expr {$pclk_flops + $pclk_taken}] $pclk_taken [llength $pclk_clusters] [llength $pclk_placed] \
      $pclk_flop_target $pclk_cluster_target \
      [expr {$apb_farthest eq "" ? "none" : $apb_farthest}] $apb_worst $spare_apb_distance [llength $clock_faults] [lrange $clock_faults 0 3]]
}

# REGION CLUSTERS
# D's clusters may lean out of its box by the margin, but their gates stand
# inside it. Every other region holds its clusters whole.
proc within {inst boxes margin} {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] >= $x1 - $margin && [$box yMin] >= $y1 - $margin && [$box xMax] <= $x2 + $margin && [$box yMax] <= $y2 + $margin} {
      return 1
    }
  }
  return 0
}

proc region_boxes {name} {
  foreach region [[[[ord::get_db] getChip] getBlock] getRegions] {
    if {[$region getName] eq $name} {
      return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    }
  }
  return {}
}

# Clusters whose flops lie within the margin of the boxes and whose other
# cells lie inside them.
proc clusters_in {boxes flop_margin} {
  global clusters spare_prefix spare_flop_role
  set found {}
  if {![llength $boxes]} {
    return $found
  }
  dict for {number entries} $clusters {
    set whole 1
    foreach entry $entries {
      lassign $entry inst role
      if {![within $inst $boxes [expr {$role eq $spare_flop_role ? $flop_margin : 0}]]} {
        set whole 0
        break
      }
    }
    if {$whole} {
      lappend found $spare_prefix$number
    }
  }
  return [lsort $found]
}

# With a table, the untaken spares of the clusters found, tie cells left out,
# against those of the target's clusters less the spares taken from them:
# whether they suffice, and the count line.
set cluster_spares [expr {$per_cluster - [dict get $role_count $spare_tie_role]}]
proc spares_left {names target} {
  global clusters spare_prefix spare_tie_role taken cluster_spares
  set placed 0
  set gone 0
  foreach name $names {
    foreach entry [dict get $clusters [string range $name [string length $spare_prefix] end]] {
      lassign $entry inst role
      if {$role ne $spare_tie_role} {
        incr placed
        incr gone [dict exists $taken [$inst getName]]
      }
    }
  }
  set least [expr {$target * $cluster_spares - $gone}]
  return [list [expr {$placed - $gone >= $least}] \
    [format "spares %d untaken of %d placed, %d taken (at least %d)" [expr {$placed - $gone}] $placed $gone $least]]
}

set decision_boxes [region_boxes $spare_decision_region]
set decision_clusters [clusters_in $decision_boxes [dbu $spare_decision_margin]]
set decision_target [dict get $spare_region_clusters $spare_decision_region]
set decision_ok [expr {[llength $decision_boxes] > 0 && [llength $decision_clusters] >= $decision_target}]
set decision_text [format "%d clusters (at least %d) with their gates in %s's box and flops within %.1f um of it: %s" \
  [llength $decision_clusters] $decision_target $spare_decision_region $spare_decision_margin $decision_clusters]
if {$taken_path ne ""} {
  lassign [spares_left $decision_clusters $decision_target] left_ok left_text
  set decision_ok [expr {$decision_ok && $left_ok}]
  append decision_text "; $left_text"
}
check spare_decision_region $decision_ok $decision_text

set region_ok 1
set region_text {}
foreach {region target} $spare_region_clusters {
  if {$region eq $spare_decision_region} {
    continue
  }
  set boxes [region_boxes $region]
  set inside [clusters_in $boxes 0]
  if {![llength $boxes] || [llength $inside] < $target} {
    set region_ok 0
  }
  set text [format "%s %d (at least %d) %s" $region [llength $inside] $target [expr {[llength $boxes] ? $inside : "no region"}]]
  if {$taken_path ne ""} {
    lassign [spares_left $inside $target] left_ok left_text
    set region_ok [expr {$region_ok && $left_ok}]
    append text " with $left_text"
  }
  lappend region_text $text
}
check spare_other_regions [expr {$region_ok && [llength $region_text] > 0}] "whole clusters in the boxes: [join $region_text {, }]"

# REACH
# Every function cell has a cluster's centre (the mean of its cells' centres)
# within the reach. Function cells are those of the netlist after scan
# insertion; buffers, tie copies and clock cells that the layout adds are not.
# With a table, only clusters that still hold an untaken gate count.
set netlist_cells {}
set channel [open $::env(CHECK_SCAN_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
    dict set netlist_cells $name 1
  }
}
close $channel
set reach_worst 0.0
set reach_farthest ""
set beyond 0
set function_count 0
set centres [dict values $cluster_centre]
if {$taken_path ne ""} {
  set centres [lmap {name point} $cluster_centre {expr {[dict get $gates_left $name] ? $point : [continue]}}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master getName] eq $tap_master
      || [$master getName] in $fill_cells || [regexp "^${spare_prefix}\\d+_" [$inst getName]]
      || ![dict exists $netlist_cells [$inst getName]]} {
    continue
  }
  incr function_count
  lassign [centre $inst] x y
  set nearest 1e9
  foreach point $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  if {$nearest > $spare_reach} {
    incr beyond
  }
  if {$nearest >= $reach_worst} {
    set reach_worst $nearest
    set reach_farthest [$inst getName]
  }
}
set reach_ok [expr {$function_count > 0 && [llength $centres] > 0 && $beyond == 0}]
if {$taken_path eq ""} {
  check spare_reach $reach_ok [format "%d function cells, %d beyond %.1f um of a cluster, farthest %s at %.1f um" \
    $function_count $beyond $spare_reach [expr {$reach_farthest eq "" ? "none" : $reach_farthest}] $reach_worst]
} else {
  check spare_reach $reach_ok [format "%d function cells, %d beyond %.1f um of a cluster with an untaken gate\
    (clusters %d untaken of %d placed, %d taken), farthest %s at %.1f um" $function_count $beyond $spare_reach \
    [llength $centres] $cluster_count [expr {$cluster_count - [llength $centres]}] \
    [expr {$reach_farthest eq "" ? "none" : $reach_farthest}] $reach_worst]
}

# SPARE FLOPS IN THE CHAINS
# A spare flop never ends a chain segment, since a later change may make it a
# synchroniser's first stage. Its QN reaches, through buffers, inverters and
# port taps, the next flop's SI and never a scan output or a lockup latch.
set chain_ends {}
set spares_chained 0
foreach entry $spare_flops {
  set inst [lindex $entry 0]
  if {[info exists chain_of([$inst getName])]} {
    incr spares_chained
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  foreach sink [chain_sinks [$output getNet] 0] {
    lassign $sink kind object
    if {$kind in {port lockup}} {
      lappend chain_ends "[$inst getName] before [expr {$kind eq "port" ? $object : [$object getName]}]"
    }
  }
}
check spare_chain_ends [expr {[llength $spare_flops] > 0 && [llength $chain_ends] == 0}] \
  "[llength $chain_ends] spare flops end a chain segment, $spares_chained of [llength $spare_flops] in the chains\
  (chain_structure and chain_balance judge the chains) [lrange $chain_ends 0 3]"

# A listed item that no longer fails must leave the list.
foreach key $pending {
  puts "FAIL listed_$key: floorplan_$key stands in signoff/pending but did not fail"
  incr failures
}

if {$failures} {
  error "$failures floorplan and scan checks failed"
}
puts "floorplan and scan checks passed, $listed listed misses"
