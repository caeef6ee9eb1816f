source [file join [file dirname [info script]] .. .. scripts checks_common.tcl]
source [file join [file dirname [info script]] .. .. scripts spares_taken.tcl]

# Writes copies of a layout for the floorplan check's rules on spares taken,
# with the table of a metal-only change (CHECK_SPARES_TAKEN):
# - the layout wired as the table records, which must pass every rule. On the
#   change's own layout nothing moves; on release 1.5's layout the pins that a
#   hand-made table lists are moved here onto their nets, and a net that the
#   layout lacks is made;
# - the first gate input that the table cuts put back on its tie net, a taken
#   spare off its recorded net;
# - the first input of the first untaken spare gate moved from its tie net
#   onto the first net that a taken gate drives, an untaken spare wired.
open_design [need_env CHECK_DEF]
set fault_dir [need_env FAULT_DIR]
set rows [read_spares_taken [need_env CHECK_SPARES_TAKEN]]

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc row_inst {row} {
  set inst [[block] findInst [dict get $row spare]]
  if {$inst eq "NULL"} {
    error "the layout has no cell [dict get $row spare]"
  }
  return $inst
}

# THE TABLE'S WIRING
set moved 0
foreach row $rows {
  set inst [row_inst $row]
  dict for {pin name} [dict get $row pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $name]
      $net setSigType SIGNAL
    }
    if {[$iterm getNet] ne $net} {
      reconnect $iterm $net
      incr moved
    }
  }
}
puts "$moved pins of the [llength $rows] spares taken moved onto the nets that the table records"
write_def $fault_dir/spares_wired.def

# TAKEN SPARE OFF ITS NET
set off ""
foreach row $rows {
  set inst [row_inst $row]
  if {![[$inst getMaster] isSequential] && [dict size [dict get $row cut]]} {
    lassign [dict get $row cut] pin tie
    set off [$inst findITerm $pin]
    break
  }
}
if {$off eq "" || [[block] findNet $tie] eq "NULL"} {
  error "the table cuts no gate input from a tie net of the layout"
}
set recorded [$off getNet]
reconnect $off [[block] findNet $tie]
puts "[[$off getInst] getName]/[[$off getMTerm] getName] back on $tie, recorded on [$recorded getName]"
write_def $fault_dir/taken_spare_off_net.def
reconnect $off $recorded

# UNTAKEN SPARE WIRED
set made ""
foreach row $rows {
  set inst [row_inst $row]
  dict for {pin name} [dict get $row pins] {
    if {![[$inst getMaster] isSequential] && [[$inst findITerm $pin] isOutputSignal]} {
      set made [[block] findNet $name]
      break
    }
  }
  if {$made ne ""} {
    break
  }
}
if {$made eq ""} {
  error "no taken gate drives a net in the table"
}
set taken_names [lmap row $rows {dict get $row spare}]
set gate_roles [lmap {role master count} $spare_cluster {expr {$role in [list $spare_flop_role $spare_tie_role] ? [continue] : $role}}]
set wired ""
foreach inst [[block] getInsts] {
  if {[regexp "^${spare_prefix}\\d+_([join $gate_roles |])_\\d+\$" [$inst getName]] && [$inst getName] ni $taken_names} {
    set wired [lindex [input_iterms $inst] 0]
    break
  }
}
if {$wired eq ""} {
  error "every spare gate is taken"
}
set tie [$wired getNet]
reconnect $wired $made
puts "[[$wired getInst] getName]/[[$wired getMTerm] getName] moved from [$tie getName] onto [$made getName]"
write_def $fault_dir/untaken_spare_wired.def
reconnect $wired $tie
