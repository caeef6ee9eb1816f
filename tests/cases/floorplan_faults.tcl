source [file join [file dirname [info script]] .. .. scripts checks_common.tcl]

# Writes copies of a placed DEF, each with one fault for the floorplan check:
# - chains 0 and 1 trade a middle piece of 300 flops for one of 10, so that
#   every flop stays in a chain with its own ends and clock but the two lengths
#   leave the balance band;
# - the first lockup latch takes the clock of the flop after it;
# - one latch more, outside every chain;
# - the scan input after a port tap moved onto the tap's input, the net that
#   drives an output port;
# - unconnected buffers worth 1.5 points of the core, which lift the
#   utilisation above its band;
# - a spare gate's output wired to a net;
# - a spare flop clocked through a clock gate;
# - K's spare tie cell just west of K's box;
# - a logic cell from synthesis moved to the core point farthest from every
#   spare cluster;
# - a spare flop moved to the end of chain 0;
# - the spare clusters of D's group taken out, with the chains bridged over
#   their flops.
set traded {100 400 100 110}
set added_points 1.5
set buffer BUFx12f_ASAP7_75t_R
set latch_cell DLLx1_ASAP7_75t_R
set decision_group D
set key_group K
set grid_step 2.0                  ;# um, points tried for the far cell

open_design [need_env CHECK_DEF]
set fault_dir [need_env FAULT_DIR]

# CHAIN ORDER
proc scan_inputs {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {$depth < 16} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_inputs [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc chain_inputs {index} {
  set bterm [[block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$index\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set inputs {}
  while {[llength [set next [scan_inputs $net 0]]] == 1} {
    lappend inputs [lindex $next 0]
    set net [[[lindex $next 0] getInst] findITerm QN]
    set net [$net getNet]
    if {$net eq "NULL" || [llength $inputs] > 100000} {
      break
    }
  }
  return $inputs
}

proc swap_nets {first second} {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# UNBALANCED CHAINS
set chain_a [chain_inputs 0]
set chain_b [chain_inputs 1]
lassign $traded a_from a_to b_from b_to
if {[llength $chain_a] <= $a_to || [llength $chain_b] <= $b_to} {
  error "chains 0 and 1 hold [llength $chain_a] and [llength $chain_b] flops, too few to trade $traded"
}
set pairs [list [lindex $chain_a $a_from] [lindex $chain_b $b_from] [lindex $chain_a $a_to] [lindex $chain_b $b_to]]
foreach {first second} $pairs {
  swap_nets $first $second
}
puts "chain 0 now [expr {$a_from + ($b_to - $b_from) + [llength $chain_a] - $a_to}] flops,\
  chain 1 [expr {$b_from + ($a_to - $a_from) + [llength $chain_b] - $b_to}]"
write_def $fault_dir/unbalanced_chains.def
foreach {first second} $pairs {
  swap_nets $first $second
}

# The first instance whose name and master match the patterns.
proc first_instance {what name_pattern master_pattern} {
  foreach inst [[block] getInsts] {
    if {[string match $name_pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "the design has no $what"
}

# The one scan input that an instance's output pin drives.
proc sole_scan_input {inst pin} {
  set inputs [scan_inputs [[$inst findITerm $pin] getNet] 0]
  if {[llength $inputs] != 1} {
    error "[$inst getName] drives [llength $inputs] scan inputs"
  }
  return [lindex $inputs 0]
}

# LOCKUP ON THE WRONG CLOCK
set lockup [first_instance "lockup latch" * DLL*]
set capture [sole_scan_input $lockup Q]
set latch_clock [$lockup findITerm CLK]
set launch_net [$latch_clock getNet]
$latch_clock disconnect
$latch_clock connect [[[$capture getInst] findITerm CLK] getNet]
puts "[$lockup getName] clocked from [[$latch_clock getNet] getName] in place of [$launch_net getName]"
write_def $fault_dir/lockup_clock.def
$latch_clock disconnect
$latch_clock connect $launch_net

# SCAN INPUT ON A PORT NET
set tap [first_instance "port tap" scan_tap_* *]
set scan_input [sole_scan_input $tap Y]
set tap_net [$scan_input getNet]
$scan_input disconnect
$scan_input connect [[$tap findITerm A] getNet]
puts "[[$scan_input getInst] getName] scan input moved onto [[$scan_input getNet] getName]"
write_def $fault_dir/scan_on_port_net.def
$scan_input disconnect
$scan_input connect $tap_net

# STRAY LATCH
set master [[ord::get_db] findMaster $latch_cell]
if {$master eq "NULL"} {
  error "no cell $latch_cell"
}
set core [[block] getCoreArea]
set stray [odb::dbInst_create [block] $master stray_latch]
$stray setLocation [$core xMin] [$core yMin]
$stray setPlacementStatus PLACED
write_def $fault_dir/stray_latch.def
odb::dbInst_destroy $stray

# CROWDED CORE
set master [[ord::get_db] findMaster $buffer]
if {$master eq "NULL"} {
  error "no cell $buffer"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count [expr {int(ceil($added_points / 100.0 * $core_area / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create [block] $master added_buffer_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "$count $buffer added, [format %.1f [expr {$count * $cell_area}]] um2"
write_def $fault_dir/crowded_core.def
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_destroy [[block] findInst added_buffer_$i]
}

# SPARE CELLS
proc is_spare_role {inst roles} {
  global spare_prefix
  return [regexp "^${spare_prefix}\\d+_([join $roles |])_\\d+\$" [$inst getName]]
}

proc reconnect {object net} {
  $object disconnect
  $object connect $net
}

# A flop leaves its chain: the net on its SI takes over every load of its QN.
# Returns the pins and ports moved.
proc bridge_flop {flop} {
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "[$flop getName] is not in a chain"
  }
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $flop} {
      reconnect $iterm $input
      lappend moved $iterm
    }
  }
  foreach bterm [$output getBTerms] {
    reconnect $bterm $input
    lappend moved $bterm
  }
  return $moved
}

set gate_roles {}
foreach {role master count} $spare_cluster {
  if {$role ni [list $spare_flop_role $spare_tie_role]} {
    lappend gate_roles $role
  }
}

# SPARE GATE OUTPUT WIRED
set output ""
foreach inst [[block] getInsts] {
  if {[is_spare_role $inst $gate_roles]} {
    set gate $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    break
  }
}
if {$output eq ""} {
  error "the design has no spare gate with an output"
}
set wired [odb::dbNet_create [block] spare_output_wired]
$output connect $wired
puts "[$gate getName] drives [$wired getName]"
write_def $fault_dir/spare_output_wired.def
$output disconnect
odb::dbNet_destroy $wired

# GATED SPARE CLOCK
set clock_gate [first_instance "clock gate" * $sram_gate_pattern]
set gated_port [clock_port [[$clock_gate findITerm CLK] getNet]]
set spare_flop ""
foreach inst [[block] getInsts] {
  if {[is_spare_role $inst $spare_flop_role] && [clock_port [[$inst findITerm CLK] getNet]] eq $gated_port} {
    set spare_flop $inst
    break
  }
}
if {$spare_flop eq ""} {
  error "no spare flop on $gated_port, the clock of [$clock_gate getName]"
}
set flop_clock [$spare_flop findITerm CLK]
set clock_net [$flop_clock getNet]
reconnect $flop_clock [[$clock_gate findITerm GCLK] getNet]
puts "[$spare_flop getName] clocked through [$clock_gate getName]"
write_def $fault_dir/gated_spare_clock.def
reconnect $flop_clock $clock_net

# SPARE CELL OUT OF K
set group [[block] findGroup $key_group]
if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
  error "the design has no group $key_group with a region"
}
set tie ""
foreach inst [$group getInsts] {
  if {[is_spare_role $inst $spare_tie_role]} {
    set tie $inst
  }
}
if {$tie eq ""} {
  error "group $key_group holds no spare tie cell"
}
set key_box [lindex [[$group getRegion] getBoundaries] 0]
lassign [$tie getLocation] tie_x tie_y
$tie setLocation [expr {[$key_box xMin] - [[$tie getMaster] getWidth]}] $tie_y
puts "[$tie getName] moved west of $key_group's box"
write_def $fault_dir/key_spare_outside.def
$tie setLocation $tie_x $tie_y

# FUNCTION CELL BEYOND REACH
set sums {}
foreach inst [[block] getInsts] {
  if {[is_spare $inst]} {
    set box [$inst getBBox]
    dict lappend sums [lindex [split [$inst getName] _] 0] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set centres {}
dict for {name points} $sums {
  lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
set step [dbu $grid_step]
set far_point ""
set far_distance -1
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $far_distance} {
      set far_distance $nearest
      set far_point [list $x $y]
    }
  }
}
if {[microns $far_distance] <= $spare_reach} {
  error "every point of the core lies within $spare_reach um of a spare cluster"
}
set far_cell ""
foreach inst [[block] getInsts] {
  if {[regexp {^_\d+_$} [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set far_cell $inst
    break
  }
}
if {$far_cell eq ""} {
  error "no logic cell from synthesis to move"
}
lassign [$far_cell getLocation] cell_x cell_y
set master [$far_cell getMaster]
$far_cell setLocation [expr {[lindex $far_point 0] - [$master getWidth] / 2}] [expr {[lindex $far_point 1] - [$master getHeight] / 2}]
puts [format "%s moved to (%.1f, %.1f), %.1f um from the nearest spare cluster" [$far_cell getName] \
  [microns [lindex $far_point 0]] [microns [lindex $far_point 1]] [microns $far_distance]]
write_def $fault_dir/far_cell.def
$far_cell setLocation $cell_x $cell_y

# SPARE FLOP AT A CHAIN END
# A spare flop of chain 0 leaves its place and takes the buffers (or port) of
# scan_out[0] from the chain's last flop, whose QN then feeds its SI.
set inputs [chain_inputs 0]
set last [[lindex $inputs end] getInst]
set end_net [[$last findITerm QN] getNet]
set spare_flop ""
foreach input [lrange $inputs 0 end-2] {
  if {[is_spare_role [$input getInst] $spare_flop_role]} {
    set spare_flop [$input getInst]
    break
  }
}
if {$spare_flop eq ""} {
  error "chain 0 holds no spare flop"
}
set port_step [[block] findBTerm "scan_out\[0\]"]
set net [$port_step getNet]
for {set depth 0} {$net ne $end_net} {incr depth} {
  set driver [output_iterm $net]
  if {$driver eq "" || [llength [set inputs [input_iterms [$driver getInst]]]] != 1 || $depth > 16} {
    error "scan_out\[0\] is not reached from [$last getName] through buffers"
  }
  set port_step [lindex $inputs 0]
  set net [$port_step getNet]
}
set scan_input [$spare_flop findITerm SI]
set input_net [$scan_input getNet]
set output_net [[$spare_flop findITerm QN] getNet]
set moved [bridge_flop $spare_flop]
reconnect $port_step $output_net
reconnect $scan_input $end_net
puts "[$spare_flop getName] now ends chain 0 after [$last getName]"
write_def $fault_dir/spare_chain_end.def
reconnect $scan_input $input_net
reconnect $port_step $end_net
foreach object $moved {
  reconnect $object $output_net
}

# NO SPARES IN D
# This copy is written last, since its cells are not put back.
set group [[block] findGroup $decision_group]
if {$group eq "NULL"} {
  error "the design has no group $decision_group"
}
set numbers {}
foreach inst [$group getInsts] {
  if {[is_spare $inst]} {
    lappend numbers [lindex [split [$inst getName] _] 0]
  }
}
set numbers [lsort -unique $numbers]
if {![llength $numbers]} {
  error "group $decision_group holds no spare cells"
}
set removed {}
foreach inst [[block] getInsts] {
  if {[lindex [split [$inst getName] _] 0] in $numbers} {
    lappend removed $inst
  }
}
set nets {}
foreach inst $removed {
  if {[is_spare_role $inst $spare_flop_role]} {
    bridge_flop $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $nets] {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "[llength $removed] cells of $numbers taken out of group $decision_group"
write_def $fault_dir/no_decision_spares.def
