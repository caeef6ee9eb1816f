source [file join [file dirname [info script]] layout_lefs.tcl]
read_def $::env(PICTURE_DEF)

# UNITS
# Synthesis keeps the RTL names of registers, clock gates, tie cells and
# macros only. Logic cells come out as _N_ and are given a unit by their
# connections further down. Clock tree, hold and repair buffers keep their own
# group whatever they drive, so the units show their logic alone.
set units {
  key      {^u_lookup\.(k_|m_|h_|key_ready|wait_count|u_[kmh]_gate\.|u_h_word_gate\.)}
           {K, hashing, H and M}
  tier1    {^u_lookup\.u_tier1\.}
           {tier 1: R flops, key copy, compare}
  tier2    {^u_lookup\.u_tier2\.}
           {tier 2: R flops, key copy, compare}
  tier3    {^u_lookup\.u_tier3\.}
           {tier 3: R flops, key copy, compare}
  decision {^u_lookup\.(r_|res_|dec_|hit_held|valid_held|u_r_gate\.|u_res_gate\.|u_type_sync\.)}
           {R control, resolver, D, type-disable synchronisers and read results}
  engine   {^u_control\.u_engine\.}
           {engine}
  control  {^u_control\.(u_command_queue|u_result_queue|u_apb|u_reset_ctrl)\.}
           {queues, APB and reset}
  buffers  {^(clkbuf_|register_clock_delay|macro_clock_buffer|hold|rebuffer|load_slew)}
           {clock tree, hold and repair buffers}
}
set unit_order {}
foreach {unit pattern label} $units {
  lappend unit_order $unit
  set unit_label($unit) $label
}

proc unit_by_name {name} {
  foreach {unit pattern label} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set logic {}
set ungrouped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH BLOCK}} {
    continue
  }
  set name [$inst getName]
  set unit [unit_by_name $name]
  if {$unit ne "" && $unit ne "buffers"} {
    set unit_of($inst) $unit
  } elseif {$unit eq "" && [string match u_* $name]} {
    lappend ungrouped $name
  } else {
    lappend logic $inst
  }
  if {[$master getType] ne "BLOCK"} {
    lappend cells $inst
  }
}
if {[llength $ungrouped] > 0} {
  puts "Error: [llength $ungrouped] named cells match no unit, first [lindex $ungrouped 0]"
  exit 1
}

# CONNECTIONS
# Clock, scan and large nets are left out, because they join cells of every
# unit (a reset or test_mode tree would pull the whole block together).
set max_net_pins 64
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI clk}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $::max_net_pins} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst} {
        lappend result $other
      }
    }
  }
  return $result
}

# UNITS OF LOGIC CELLS
# A breadth-first sweep from every named cell at once, through fan-in and
# fan-out alike. Each logic cell takes the unit with the most connections from
# the cells reached one step earlier (ties go to the unit listed first), so
# logic joins the unit of its nearest registers. Buffers are swept like logic,
# so they pass units on, and are put in their own group afterwards.
foreach inst $logic {
  set sweep($inst) ""
}
set front [array names unit_of]
set step 0
while {[llength $front] > 0} {
  incr step
  array unset votes
  foreach inst $front {
    set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : $sweep($inst)}]
    foreach other [neighbours $inst] {
      if {[info exists sweep($other)] && $sweep($other) eq ""} {
        dict incr votes($other) $unit
      }
    }
  }
  set front {}
  foreach inst [array names votes] {
    set best ""
    set most 0
    foreach unit $unit_order {
      if {[dict exists $votes($inst) $unit] && [dict get $votes($inst) $unit] > $most} {
        set best $unit
        set most [dict get $votes($inst) $unit]
      }
    }
    set sweep($inst) $best
    lappend front $inst
  }
}

set unreached 0
foreach inst $logic {
  set name [$inst getName]
  set unit [unit_by_name $name]
  if {$unit eq ""} {
    set unit $sweep($inst)
  }
  if {$unit eq ""} {
    incr unreached
    set unit unreached
  }
  set unit_of($inst) $unit
}

# TABLE
# A few far cells (port buffers, a flop at the top of a channel) stretch the
# box, so the span of the middle 80% of cell centres is given beside it.
proc middle {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  return [list [lindex $sorted [expr {round(0.1 * $last)}]] [lindex $sorted [expr {round(0.9 * $last)}]]]
}

foreach unit [concat $unit_order unreached] {
  set count($unit) 0
  set by_name($unit) 0
  set area($unit) 0.0
  set sum_x($unit) 0.0
  set sum_y($unit) 0.0
  set box($unit) {}
  set xs($unit) {}
  set ys($unit) {}
}
foreach inst $cells {
  set unit $unit_of($inst)
  set bbox [$inst getBBox]
  set x0 [expr {[$bbox xMin] / double($dbu)}]
  set y0 [expr {[$bbox yMin] / double($dbu)}]
  set x1 [expr {[$bbox xMax] / double($dbu)}]
  set y1 [expr {[$bbox yMax] / double($dbu)}]
  incr count($unit)
  if {[unit_by_name [$inst getName]] ne ""} {
    incr by_name($unit)
  }
  set area($unit) [expr {$area($unit) + ($x1 - $x0) * ($y1 - $y0)}]
  set sum_x($unit) [expr {$sum_x($unit) + ($x0 + $x1) / 2}]
  set sum_y($unit) [expr {$sum_y($unit) + ($y0 + $y1) / 2}]
  lappend xs($unit) [expr {($x0 + $x1) / 2}]
  lappend ys($unit) [expr {($y0 + $y1) / 2}]
  if {$box($unit) eq {}} {
    set box($unit) [list $x0 $y0 $x1 $y1]
  } else {
    lassign $box($unit) bx0 by0 bx1 by1
    set box($unit) [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] \
      [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
}

set core [$block getCoreArea]
puts [format "core %.3f %.3f %.3f %.3f um, %s, %d standard cells (macros left out)" \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  $::env(PICTURE_DEF) [llength $cells]]
puts "cells without a unit name: [llength $logic], swept in $step steps, unreached: $unreached"
puts [format "%-9s %6s %7s %9s %17s %33s %17s %17s  %s" \
  unit cells by_name area_um2 centroid_um box_um x_middle_80% y_middle_80% group]
foreach unit [concat $unit_order unreached] {
  if {$count($unit) == 0} {
    continue
  }
  lassign $box($unit) x0 y0 x1 y1
  lassign [middle $xs($unit)] x10 x90
  lassign [middle $ys($unit)] y10 y90
  set label [expr {$unit eq "unreached" ? "no named cell within reach" : $unit_label($unit)}]
  puts [format "%-9s %6d %7d %9.1f %8.1f %8.1f %8.1f %7.1f %8.1f %7.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $unit $count($unit) $by_name($unit) $area($unit) \
    [expr {$sum_x($unit) / $count($unit)}] [expr {$sum_y($unit) / $count($unit)}] \
    $x0 $y0 $x1 $y1 $x10 $x90 $y10 $y90 $label]
}
