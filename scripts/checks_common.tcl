set project [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_REPORTS) [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$project/build/checks"}]
source $project/flow/common.tcl

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "set $name"
  }
  return $::env($name)
}

# DESIGN
# A database of the layout tool or a DEF, which needs the kit's LEFs first.
proc open_design {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  switch -- [file extension $path] {
    .odb {
      read_db $path
    }
    .def {
      read_platform_lefs
      read_def $path
    }
    default {
      error "$path is neither .odb nor .def"
    }
  }
  if {[[ord::get_db] getChip] eq "NULL"} {
    error "$path holds no design"
  }
}

# The one macro of an abstract, read after the kit's LEFs.
proc read_abstract {lef} {
  if {![file exists $lef]} {
    error "no abstract $lef"
  }
  set known [[ord::get_db] getLibs]
  read_lef $lef
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    if {$lib ni $known} {
      lappend masters {*}[$lib getMasters]
    }
  }
  if {[llength $masters] != 1} {
    error "$lef holds [llength $masters] macros, not one"
  }
  return [lindex $masters 0]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# ONE CORNER
# Each session times a single corner, as sign-off does, so that every figure
# read from a pin belongs to that corner.
# Sign-off times from its own run-time copies of some kit views (the clock
# gates' arcs without their conditions). Where it made one, it is used here too,
# so that the table's timing is sign-off's.
proc signoff_copy {path} {
  if {[info exists ::env(CHECK_LIBERTY_DIR)]} {
    set copy [file join $::env(CHECK_LIBERTY_DIR) [string trimleft $path /]]
    if {[file exists $copy]} {
      return $copy
    }
  }
  return $path
}

proc read_corner_liberty {corner} {
  global lib_dir vt_tags cell_groups macro_masters
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  foreach vt $vt_tags {
    foreach group $cell_groups {
      read_liberty [signoff_copy $lib_dir/asap7sc7p5t_[format $group ${vt}VT $corner]]
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc is_routed {} {
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# MODE AND PARASITICS
# Sign-off's extracted SPEF is used when one is given. Otherwise a routed
# database is extracted here and a placed one estimated, and the result says so.
# A mode's constraints are MODE.sdc in CHECK_CONSTRAINTS (constraints unless
# set), the functional mode's CHECK_FUNC_SDC where that is set.
proc time_mode {mode corner spef} {
  global project platform
  set_platform_rc
  set sdc [file join $project [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}] $mode.sdc]
  if {$mode eq "func" && [info exists ::env(CHECK_FUNC_SDC)]} {
    set sdc [file join $project [need_env CHECK_FUNC_SDC]]
  }
  if {![file exists $sdc]} {
    error "no constraints for mode $mode: $sdc"
  }

  # Parasitics come first, because the port budgets count from the mean clock
  # arrival that the constraints compute when they are read.
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no SPEF $spef"
    }
    read_spef $spef
    set source "sign-off SPEF [file tail $spef]"
  } elseif {[is_routed]} {
    set own_spef $::env(FLOW_REPORTS)/own_extraction_$mode$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $own_spef
    read_spef $own_spef
    set source "extracted here from the routing with the kit's rules, an estimate"
  } else {
    set source "estimated from placement, an estimate"
  }
  append source ", [file tail $sdc]"

  set ::clock_tree_built 1
  set here [pwd]
  cd $project
  read_sdc $sdc
  cd $here
  set_propagated_clock [all_clocks]
  if {[string match "estimated from placement*" $source]} {
    estimate_parasitics -placement
  }
  return $source
}

# Mean of the early and late rising arrival at a pin, or "" where the timer
# has none.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc ps {value} {
  return [format %.1f $value]
}

# TIER PATHS
# Each tier's read registers and key copy, and the decision fields that the
# tier's compare reaches.
proc tier_start_patterns {tier} {
  return [list u_lookup.u_tier$tier.g_table*.g_slot*.r_word* u_lookup.u_tier$tier.key*]
}

set decision_field_patterns {u_lookup.dec_action* u_lookup.dec_vrf* u_lookup.dec_tier*}

# Centre of a pin's cell, or of a port's first pin shape, in database units.
proc object_centre {pin} {
  if {[get_property $pin is_port]} {
    set box [[lindex [[[block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[[block] findInst [get_full_name [get_property $pin instance]]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
