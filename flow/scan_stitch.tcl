source [file join [file dirname [info script]] common.tcl]

open_checkpoint
set block [block]

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  if {[set net [$bterm getNet]] eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set scan_masters [lmap {plain scan} $scan_flop_map {set scan}]
set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([^_]+)_} $master -> base] || $base ni $scan_masters} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port in $scan_clocks} {
    dict lappend domains $port $inst
  } else {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops reach no scan clock port: [lrange $unclocked 0 9]"
}

# CHAIN PLAN
# Chain lengths differ by one flop at most. Each clock fills as many whole
# chains as it can, and the flops left over from every clock share the
# remaining chains, which change clock through lockup latches.
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set base [expr {$total / $scan_chains}]
set mean [expr {double($total) / $scan_chains}]
set whole_count 0
set whole {}
set leftover {}
dict for {port flops} $domains {
  set count [expr {int(floor([llength $flops] / $mean))}]
  dict set whole $port $count
  dict set leftover $port [expr {[llength $flops] - $count * $base}]
  incr whole_count $count
}
set mixed_count [expr {$scan_chains - $whole_count}]
if {$mixed_count == 0} {
  dict for {port flops} $domains {
    dict set leftover $port 0
  }
}

proc split_evenly {items count} {
  set pieces {}
  set size [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lappend pieces [lrange $items [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
  }
  return $pieces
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

proc by_x {insts} {
  return [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] 0]}]] {lindex $entry 0}]
}

proc by_distance {insts point} {
  lassign $point x y
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    lappend keyed [list $inst [expr {hypot($inst_x - $x, $inst_y - $y)}]]
  }
  return [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
}

# LEFTOVER FLOPS
# The clock with the most flops left over takes them from its east end. The
# other clocks give the flops nearest to those, so that each mixed chain stays
# in one area.
set home_port ""
dict for {port count} $leftover {
  if {$count > 0 && ($home_port eq "" || $count > [dict get $leftover $home_port])} {
    set home_port $port
  }
}
set pools {}
set extra {}
if {$home_port ne ""} {
  set flops [by_x [dict get $domains $home_port]]
  set cut [expr {[llength $flops] - [dict get $leftover $home_port]}]
  dict set pools $home_port [lrange $flops 0 [expr {$cut - 1}]]
  dict set extra $home_port [lrange $flops $cut end]
  set mixing_point [centroid [dict get $extra $home_port]]
}
dict for {port flops} $domains {
  if {$port eq $home_port} {
    continue
  }
  set count [dict get $leftover $port]
  if {$count > 0} {
    set flops [by_distance $flops $mixing_point]
  }
  dict set extra $port [lrange $flops 0 [expr {$count - 1}]]
  dict set pools $port [by_x [lrange $flops $count end]]
}

# PIECES
# A piece is one clock's flops within one chain. Whole chains are vertical
# stripes of a clock's flops. Mixed chains take the leftovers in clock order.
set plans {}
dict for {port flops} $pools {
  if {[dict get $whole $port] > 0} {
    foreach stripe [split_evenly $flops [dict get $whole $port]] {
      lappend plans [list $port $stripe]
    }
  }
}
set queue {}
foreach port $scan_clocks {
  if {[dict exists $extra $port]} {
    foreach inst [dict get $extra $port] {
      lappend queue [list $port $inst]
    }
  }
}
foreach part [split_evenly $queue $mixed_count] {
  set pieces {}
  foreach entry $part {
    lassign $entry port inst
    dict lappend pieces $port $inst
  }
  lappend plans [dict get $pieces]
}

foreach plan $plans {
  set length 0
  foreach {port flops} $plan {
    incr length [llength $flops]
  }
  # The floorplan check judges the balance, against the list of open items.
  if {abs($length - $mean) > $scan_chain_balance * $mean} {
    puts [format "Warning: a chain of %d flops is more than %.0f%% from the mean of %.1f" $length [expr {100 * $scan_chain_balance}] $mean]
  }
}

# ORDER BY LOCATION
# Each piece is read in a serpentine of horizontal bands.
set band [dbu $scan_band_height]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# A segment that ends on a synchroniser's first stage would make that flop
# drive a scan output or a lockup latch into the other clock, which the
# crossing checks refuse. A queue word there would put the lockup path under
# the word's crossing exceptions. Such flops are moved off the end, and so
# are spare flops, since a later change may make one a first stage.
set spare_flop_names "^${spare_prefix}\\d+_${spare_flop_role}_"
set chain_end_avoid "$scan_sync_first_stage|$spare_flop_names"
set lockup_avoid "$scan_lockup_avoid|$spare_flop_names"
proc end_on_plain_flop {order pattern} {
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && [regexp $pattern [[lindex $order $swap] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "no flop of a chain segment may end it: [[lindex $order 0] getName] and [llength $order] more"
  }
  set end [lindex $order $swap]
  set order [lreplace $order $swap $swap [lindex $order $last]]
  lset order $last $end
  return $order
}

# Segments: lists of {port flops} in chain order. The clock with the most
# flops in a chain holds both of its ends, so that each scan port keeps one
# clock. Other clocks' pieces go in at the home flop nearest to them.
set chains {}
foreach plan $plans {
  set home ""
  foreach {port flops} $plan {
    if {$home eq "" || [llength $flops] > [llength [dict get $plan $home]]} {
      set home $port
    }
  }
  set home_order [serpentine [dict get $plan $home]]
  set guests {}
  foreach {port flops} $plan {
    if {$port ne $home} {
      lappend guests $port $flops
    }
  }
  if {[llength $guests] == 0} {
    set segments [list $home [end_on_plain_flop $home_order $chain_end_avoid]]
  } else {
    set guest_flops [concat {*}[dict values $guests]]
    set entry_flop [lindex [by_distance [lrange $home_order 0 end-1] [centroid $guest_flops]] 0]
    set split [lsearch -exact $home_order $entry_flop]
    set head [end_on_plain_flop [lrange $home_order 0 $split] $lockup_avoid]
    set segments [list $home $head]
    set previous [lindex $head end]
    foreach {port flops} $guests {
      set order [serpentine $flops]
      lassign [centre $previous] x y
      lassign [centre [lindex $order 0]] first_x first_y
      lassign [centre [lindex $order end]] last_x last_y
      if {hypot($last_x - $x, $last_y - $y) < hypot($first_x - $x, $first_y - $y)} {
        set order [lreverse $order]
      }
      set order [end_on_plain_flop $order $lockup_avoid]
      lappend segments $port $order
      set previous [lindex $order end]
    }
    lappend segments $home [end_on_plain_flop [lrange $home_order [expr {$split + 1}] end] $chain_end_avoid]
  }
  set all [concat {*}[lmap {port flops} $segments {set flops}]]
  lappend chains [list [lindex [centroid $all] 0] $home $segments]
}

# STITCH
# Chain i runs from scan_in[i] to scan_out[i]. The chains of the first scan
# clock take the lowest numbers, each clock's chains west to east. The scan
# flops have only QN, so every stage inverts.
set ordered {}
foreach port $scan_clocks {
  foreach chain [lsort -integer -index 0 $chains] {
    if {[lindex $chain 1] eq $port} {
      lappend ordered $chain
    }
  }
}

# The scan outputs are tied low in the netlist, maybe behind a port buffer.
# The port (or its buffer) leaves the tie for the chain's last flop, and a tie
# left without loads is removed.
proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc attach_scan_output {bterm net} {
  set sink $bterm
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL" && [set driver [output_iterm $tie_net]] ne "" && ![is_tie [$driver getInst]]} {
    set inputs [input_iterms [$driver getInst]]
    if {[llength $inputs] != 1 || [llength [$tie_net getITerms]] != 1} {
      error "[$bterm getName] is driven by logic, not by a tie"
    }
    set sink [lindex $inputs 0]
    set tie_net [$sink getNet]
    if {$tie_net eq "NULL" || [set driver [output_iterm $tie_net]] eq "" || ![is_tie [$driver getInst]]} {
      error "[$bterm getName] is driven through [[$sink getInst] getName], not by a tie"
    }
  }
  if {$tie_net ne "NULL"} {
    $sink disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $sink connect $net
}

# LOCKUP LATCHES
# Where a chain changes clock, a latch that is open while the launching clock
# is low holds the last flop's value through the high half of the cycle, so
# that the capturing clock may arrive up to half a period late. It takes the
# launching flop's clock net and stands between the two flops.
proc add_lockup {name launch net} {
  global scan_lockup_cell
  set db [ord::get_db]
  if {![regexp {_(ASAP7_75t_\w+)$} [[$launch getMaster] getName] -> suffix]} {
    error "[$launch getName]: no cell suffix in [[$launch getMaster] getName]"
  }
  set master [$db findMaster ${scan_lockup_cell}_$suffix]
  if {$master eq "NULL"} {
    error "no lockup cell ${scan_lockup_cell}_$suffix"
  }
  set latch [odb::dbInst_create [block] $master $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create [block] "${name}_q"]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# PORT TAPS
# A flop whose output also drives an output port, directly or through
# buffers and inverters, feeds the chain through a buffer of its own beside
# it, so that the next scan input adds no load or wire to the port path.
proc output_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match "scan_out*" [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth >= 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [llength [input_iterms [set inst [$iterm getInst]]]] != 1} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
          && [set port [output_port [$output getNet] [expr {$depth + 1}]]] ne ""} {
        return $port
      }
    }
  }
  return ""
}

proc add_tap {name flop net} {
  global scan_tap_cell
  if {![regexp {_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> suffix]} {
    error "[$flop getName]: no cell suffix in [[$flop getMaster] getName]"
  }
  set master [[ord::get_db] findMaster ${scan_tap_cell}_$suffix]
  if {$master eq "NULL"} {
    error "no tap cell ${scan_tap_cell}_$suffix"
  }
  set tap [odb::dbInst_create [block] $master $name]
  [$tap findITerm A] connect $net
  set output [odb::dbNet_create [block] "${name}_y"]
  [$tap findITerm Y] connect $output
  lassign [centre $flop] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $output
}

set enable [port_net scan_en]
set report [open $reports/5_scan_stitch.chains.rpt w]
set index 0
set lockups 0
set taps 0
foreach chain $ordered {
  lassign $chain x home segments
  set net [port_net "scan_in\[$index\]"]
  set previous ""
  set previous_port ""
  set length 0
  set clocks {}
  set change 0
  foreach {port order} $segments {
    foreach inst $order {
      if {$previous ne "" && $port ne $previous_port} {
        set name "scan_lockup_${index}_$change"
        lassign [add_lockup $name $previous $net] latch net
        lassign [centre $previous] x1 y1
        lassign [centre $inst] x2 y2
        $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        $latch setPlacementStatus PLACED
        puts "SCAN $name on $previous_port between [$previous getName] and [$inst getName]"
        incr change
        incr lockups
      }
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $enable
      set output [$inst findITerm QN]
      if {[set net [$output getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      } elseif {[set driven [output_port $net 0]] ne ""} {
        set net [add_tap "scan_tap_$taps" $inst $net]
        puts "SCAN scan_tap_$taps after [$inst getName], which drives $driven"
        incr taps
      }
      set previous $inst
      set previous_port $port
      incr length
    }
    lappend clocks $port
  }
  if {[set bterm [$block findBTerm "scan_out\[$index\]"]] eq "NULL"} {
    error "the design has no port scan_out\[$index\]"
  }
  attach_scan_output $bterm $net
  set first [lindex $segments 1 0]
  puts $report [format "scan_in\[%d\] %s %s %d %s %s" $index [$bterm getName] [join $clocks ,] $length \
    [$first getName] [$previous getName]]
  incr index
}
close $report
puts "SCAN $index chains, $lockups lockup latches, $taps port taps"
if {$index != $scan_chains} {
  error "stitched $index chains, not $scan_chains"
}

check_constraints 5_scan_stitch
save_checkpoint
