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
# - the spare clusters of D's group taken out, with the chains bridged over
#   their flops.
set traded {100 400 100 110}
set added_points 1.5
set buffer BUFx12f_ASAP7_75t_R
set latch_cell DLLx1_ASAP7_75t_R
set decision_group D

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

# A flop leaves its chain: the net on its SI takes over every load of its QN.
proc bridge_flop {flop} {
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "[$flop getName] is not in a chain"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $flop} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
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
  if {[regexp "_${spare_flop_role}_\\d+\$" [$inst getName]]} {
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
