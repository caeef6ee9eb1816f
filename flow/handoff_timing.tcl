source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top $::env(TOP)

# LIBRARIES
# Sign-off's own list for the corner, with its run-time copies of some kit
# views (the clock gates' arcs without their conditions). One corner a
# session: with several loaded, the fast model takes the slow corner's
# clock-to-output times.
set signoff_script $::env(HANDOFF_SIGNOFF_TIMING)/$mode/$corner/sta.tcl
set channel [open $signoff_script]
set libraries ""
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> libraries]} {
    break
  }
}
close $channel
if {![string is list $libraries] || [llength $libraries] == 0} {
  error "no list of Liberty files in $signoff_script"
}
foreach library $libraries {
  set name [file tail $library]
  if {![string match *_${corner}_* $name] && [file rootname $name] ni $macro_masters} {
    error "$library in the list for $corner is no view of that corner"
  }
  read_liberty $library
}

read_db $::env(HANDOFF_DB)

if {[llength [sta::corners]] != 1 || [llength [sta::scenes]] != 1} {
  error "[llength [sta::corners]] corners and [llength [sta::scenes]] scenes loaded, not one"
}
puts "handoff_timing: one corner loaded, $corner, [llength $libraries] Liberty files"

# PARASITICS AND CONSTRAINTS
# The SPEF is read ahead of the constraints, whose port budgets count from the
# mean clock arrival, and once more after them, as sign-off does, so that no
# net keeps a model reduced before the loads were set.
set spef $::env(HANDOFF_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Sign-off's analysis: on-chip variation, with recovery, removal and clock
# gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Times from the timer's own methods come in seconds.
proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}
