source [file join [file dirname [info script]] checks_common.tcl]

# One corner: every spare cell with its place, region, clock leaf, clock
# arrival and scan chain position, the region boxes, the APB logic's cells and
# the chains as traced, written as tab-separated rows. Without a SPEF
# (CHECK_SPEF empty) the routed layout is extracted here.
set corner [need_env CHECK_CORNER]
set output [need_env CHECK_OUT]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
read_corner_liberty $corner
open_design [need_env CHECK_DB]
if {$spef eq "" && ![is_routed]} {
  error "[need_env CHECK_DB] is not routed, and no SPEF is given"
}
set constraints [string trim [lindex [split [time_mode func $corner $spef] ,] end]]
set block [block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SCAN CHAINS
# Each chain is read back from its scan output, since a net has one driver
# while a flop's output may also feed logic, taps and repair buffers. Flops
# are left through SI, lockup latches through D, and buffers, inverters and
# hold cells through their one input.
proc chain_flops {index} {
  set bterm [[block] findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    error "the design has no port scan_out\[$index\]"
  }
  set net [$bterm getNet]
  set flops {}
  set latches 0
  set others 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      error "chain $index is open after [llength $flops] flops"
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        if {[$port getName] ne "scan_in\[$index\]"} {
          error "chain $index starts at port [$port getName]"
        }
        return [list [lreverse $flops] $latches $others]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      error "chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
      set pin SI
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      set pin D
      incr latches
    } elseif {[llength [set inputs [input_iterms $inst]]] == 1} {
      set pin [[[lindex $inputs 0] getMTerm] getName]
      incr others
    } else {
      error "chain $index passes through [$inst getName] ($master), which has [llength $inputs] inputs"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  error "chain $index reaches no scan input"
}

# A leaf is gated when a clock gate stands between it and its port.
proc gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[set driver [output_iterm $net]] eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} {
      return 0
    }
  }
  return 0
}

set channel [open $output w]
puts $channel [join {record name master cluster role x_um y_um region clock gated leaf arrival_ps chain position} \t]

set places {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [chain_flops $index] flops latches others
  set position 0
  foreach flop $flops {
    dict set places [$flop getName] [list $index [incr position]]
  }
  puts $channel [join [list chain $index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] \
    $latches $others] \t]
}

# SPARE CELLS
set spares 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> cluster role number]} {
    error "spare cell $name does not follow the naming"
  }
  lassign [centre $inst] x y
  set region none
  if {[set group [$inst getGroup]] ne "NULL" && [$group getRegion] ne "NULL"} {
    set region [$group getName]
  }
  set clock -
  set gating -
  set leaf -
  set time -
  set chain -
  set position -
  if {$role eq $spare_flop_role} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set leaf [$net getName]
      if {[set port [clock_port $net]] ne ""} {
        set clock $port
      }
      set gating [expr {[gated $net] ? "gated" : "ungated"}]
      if {[set value [arrival [get_pins $name/CLK]]] ne ""} {
        set time [ps $value]
      }
    }
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] chain position
    }
  }
  puts $channel [join [list spare $name [[$inst getMaster] getName] $cluster $role [format %.3f $x] [format %.3f $y] \
    $region $clock $gating $leaf $time $chain $position] \t]
  incr spares
}
if {$spares == 0} {
  error "the design has no spare cells named ${spare_prefix}*"
}

# ANCHORS
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $channel [join [list region [$region getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] \t]
  }
}
set apb 0
foreach inst [$block getInsts] {
  foreach pattern $spare_apb_cells {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [centre $inst] x y
      puts $channel [join [list apb [$inst getName] [format %.3f $x] [format %.3f $y]] \t]
      incr apb
      break
    }
  }
}
if {$apb == 0} {
  error "no placed cell matches $spare_apb_cells"
}

puts $channel [join [list corner $corner] \t]
puts $channel [join [list parasitics [expr {$spef eq "" ? "-" : [file tail $spef]}]] \t]
puts $channel [join [list constraints $constraints] \t]
puts $channel [join [list database $::env(CHECK_DB)] \t]
close $channel
puts "spare_cells $corner: $spares spare cells, $scan_chains chains and $apb APB cells written to $output"
