source [file join [file dirname [info script]] layout_lefs.tcl]
read_def $::env(PICTURE_DEF)

# Where the layout holds the type disable: the register, the synchronisers,
# the select and gates in their forward cone up to the next flops, and the
# decision registers that the gates feed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc by_name {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc forward_logic {starts} {
  set seen [dict create]
  set frontier $starts
  set logic {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {![$sink isInputSignal] || [dict exists $seen $cell] || [is_sequential $cell]} {
            continue
          }
          dict set seen $cell 1
          lappend logic $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $logic
}

proc report_group {name insts} {
  global dbu
  if {![llength $insts]} {
    error "no cells for $name"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "%-16s %4d cells  centre (%6.1f, %6.1f) um  x %6.1f to %6.1f  y %6.1f to %6.1f" $name [llength $insts] \
    $cx $cy [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set register [by_name {^u_control\.u_apb\.type_disable_q}]
set synchronisers [by_name {^u_lookup\.u_type_sync\.}]
set second_stage [by_name {^u_lookup\.u_type_sync\..*sync_q}]
set gates [forward_logic $second_stage]
set decisions [by_name {^u_lookup\.dec_(action|vrf|tier)}]
set core [$block getCoreArea]
puts [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
report_group register $register
report_group synchronisers $synchronisers
report_group select_gates $gates
report_group decision_regs $decisions
