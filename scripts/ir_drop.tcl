source [file join [file dirname [info script]] checks_common.tcl]

set corner SS
set mode func
set limit_pct [need_env CHECK_IR_LIMIT]
set layout [need_env CHECK_DEF]
set activity [need_env CHECK_ACTIVITY]
set out_dir [need_env CHECK_OUT]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
file mkdir $out_dir
set report [open $out_dir/ir_drop.rpt w]

proc note {text} {
  global report
  puts $report $text
  puts $text
}

proc mw {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}

# SUPPLY
# The drop is held against the cells' own supply at this corner. The SRAM
# views are typical only (0.7 V) and are read as they are.
set seq_lib $lib_dir/asap7sc7p5t_[format [lsearch -inline $cell_groups SEQ_*] RVT $corner]
set channel [open $seq_lib]
set supply ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> supply]} {
    break
  }
}
close $channel
if {![string is double -strict $supply] || $supply <= 0} {
  error "no nom_voltage in $seq_lib"
}

# DESIGN AND PARASITICS
read_corner_liberty $corner
open_design $layout
set parasitics [time_mode $mode $corner $spef]

# ACTIVITY
# The workload run's SAIF, or else a stated default on the inputs, which
# the report names.
if {$activity eq "none"} {
  set_power_activity -input -activity 0.1 -duty 0.5
  set activity_source "no workload run: 0.1 toggles per clock cycle on every input, clocks from the constraints"
} else {
  if {![file exists $activity]} {
    error "no activity file $activity"
  }
  read_saif -scope [need_env CHECK_ACTIVITY_SCOPE] $activity
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "unparsed activity annotation: $annotation"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$share < 95.0} {
    error "the SAIF gives the activity of only [format %.1f $share] % of the pins; scope or names do not match"
  }
  set activity_source "[file tail $activity], [format %.1f $share] % of [expr {$annotated + $unannotated}] pins annotated"
}

# SRAM POWER
# Power given per SRAM master (mW) comes on top of what its Liberty gives,
# as the sign-off limits state it. The grid solver adds a power set for an
# instance to the instance's own power, so only the addition is given.
set macro_instances {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_instances [[$inst getMaster] getName] [$inst getName]
  }
}
set added_total 0.0
set added_words {}
foreach entry [expr {[info exists ::env(CHECK_MACRO_MW)] ? $::env(CHECK_MACRO_MW) : ""}] {
  if {![regexp {^(\w+)=([0-9.eE+-]+)$} $entry -> master milliwatts] || ![string is double -strict $milliwatts] || $milliwatts < 0} {
    error "CHECK_MACRO_MW entry '$entry' is not MASTER=MILLIWATTS"
  }
  if {![dict exists $macro_instances $master]} {
    error "CHECK_MACRO_MW names $master, which is no macro of the layout"
  }
  foreach name [dict get $macro_instances $master] {
    if {$milliwatts > 0} {
      set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
    }
    set added_total [expr {$added_total + $milliwatts * 1e-3}]
  }
  lappend added_words "$master +$milliwatts mW"
}

# POWER AT SS
set groups [sta::design_power [sta::cmd_scene]]
lassign $groups internal switching leakage total
set macro_power [lindex $groups 19]   ;# total of the fifth group, the macros
set total [expr {$total + $added_total}]
set macro_power [expr {$macro_power + $added_total}]
note "IR DROP AND POWER at $corner, mode $mode, layout $layout"
note "parasitics: $parasitics"
note "activity: $activity_source"
note "SRAM power: the kit's typical-only SRAM Liberty (0.7 V), an estimate; added [expr {[llength $added_words] ? [join $added_words {, }] : {nothing}}]"
note ""
note [format "%-26s %10s" "power at $corner" mW]
note [format "%-26s %10s" total [mw $total]]
note [format "%-26s %10s" "SRAMs (estimate)" [mw $macro_power]]
note [format "%-26s %10s" "standard cells" [mw [expr {$total - $macro_power}]]]
note [format "%-26s %10s" "leakage, all" [mw $leakage]]
note [format "%-26s %10s" "SRAM power added" [mw $added_total]]
note ""

# SOURCES
# Each net is fed over its block pins, which must all lie on one layer. The
# grid solver takes every pin shape as an ideal source.
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set layers {}
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    error "$net_name has no block pins to feed it"
  }
  if {[dict size $layers] > 1} {
    error "$net_name has pin shapes on [join [dict keys $layers] {, }]; only one layer is handled"
  }
  set source_words($net_name) "$shapes pin shapes on [dict keys $layers]"
}

# GRID RESISTANCE
# The kit's RC values leave M8 and M9 without resistance, so the settings'
# values (the kit's extraction rules at minimum width) are used.
note "resistance: the kit's layer and via values, M8 $m8_resistance and M9 $m9_resistance kOhm/um from the settings"
note "supply: $supply V, nom_voltage of [file tail $seq_lib]; limit $limit_pct % of it"
note ""

# DROP
proc drop_of {net_name voltage} {
  global supply
  return [expr {$net_name eq "VDD" ? ($supply - $voltage) * 1e3 : $voltage * 1e3}]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct -1.0
set master_of_macro {}
dict for {master names} $macro_instances {
  foreach name $names {
    dict set master_of_macro [string map {\\ {}} $name] $master
  }
}
foreach net_name {VDD VSS} {
  set csv $out_dir/$net_name.voltage.csv
  file delete $csv
  analyze_power_grid -net $net_name -voltage_file $csv -error_file $out_dir/$net_name.errors.txt
  if {![file exists $csv]} {
    error "the grid solver wrote no voltages for $net_name"
  }

  # Worst pin of each SRAM, of the standard cells and of any instance
  set channel [open $csv]
  if {[gets $channel header] < 0 || ![string match "Instance,Terminal,Layer,X*,Y*,Voltage" $header]} {
    error "unparsed header of $csv: $header"
  }
  set macro_drop {}
  set worst_any {-1 {} 0 0}
  set worst_cell {-1 {} 0 0}
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "unparsed line of $csv: $line"
    }
    lassign $fields name terminal layer x y voltage
    set name [string map {\\ {}} $name]
    set drop [drop_of $net_name $voltage]
    incr rows
    if {$drop > [lindex $worst_any 0]} {
      set worst_any [list $drop $name $x $y]
    }
    if {[dict exists $master_of_macro $name]} {
      if {![dict exists $macro_drop $name] || $drop > [lindex [dict get $macro_drop $name] 0]} {
        dict set macro_drop $name [list $drop $x $y]
      }
    } elseif {$drop > [lindex $worst_cell 0]} {
      set inst [[block] findInst [lindex $fields 0]]
      if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
      }
      if {$inst eq "NULL"} {
        error "$csv names $name, which is no instance of the layout"
      }
      if {![is_physical_only [$inst getMaster]]} {
        set worst_cell [list $drop $name $x $y]
      }
    }
  }
  close $channel
  if {$rows == 0 || [dict size $macro_drop] != [dict size $master_of_macro]} {
    error "$csv holds $rows pins and [dict size $macro_drop] of [dict size $master_of_macro] SRAMs"
  }

  # A filler beside the worst cell shares its rail, so the cell is named.
  if {[lindex $worst_cell 0] >= [lindex $worst_any 0] - 0.005} {
    set worst_any $worst_cell
  }
  lassign $worst_any drop name x y
  set pct [expr {100.0 * $drop / $supply / 1e3}]
  if {$pct > $worst_pct} {
    set worst_pct $pct
    set worst_words [format "%.3f %% (%.2f mV) on %s at %s (%s, %s)" $pct $drop $net_name $name $x $y]
  }
  note "$net_name, fed over $source_words($net_name)"
  note [format "  worst        %6.2f mV  %5.3f %%  %s (%s, %s)" $drop $pct $name $x $y]
  lassign $worst_cell drop name x y
  note [format "  worst cell   %6.2f mV  %5.3f %%  %s (%s, %s)" $drop [expr {100.0 * $drop / $supply / 1e3}] $name $x $y]
  dict for {master names} $macro_instances {
    set drops [lmap name $names {lindex [dict get $macro_drop [string map {\\ {}} $name]] 0}]
    note [format "  %-16s %6.2f to %.2f mV over %d SRAMs (estimate)" $master \
      [tcl::mathfunc::min {*}$drops] [tcl::mathfunc::max {*}$drops] [llength $drops]]
  }
  puts $report "  each SRAM, worst pin in mV:"
  foreach name [lsort [dict keys $macro_drop]] {
    lassign [dict get $macro_drop $name] drop x y
    puts $report [format "    %6.2f  %-16s %s (%s, %s)" $drop [dict get $master_of_macro $name] $name $x $y]
  }
  note ""
}

# RESULT
set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]
set power_words "power at $corner [mw $total] mW, SRAMs [mw $macro_power] mW"
note "ir_drop: $verdict $worst_words, limit $limit_pct % of $supply V; $power_words; estimates on the SRAM model"
close $report
if {$verdict ne "PASS"} {
  exit 1
}
