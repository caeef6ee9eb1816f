source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

open_checkpoint
set block [block]
set db [ord::get_db]

# SRAM CLOCK GATES OFF THE TREE
# Each SRAM is clocked through its own gate, fixed beside its clock pin, and
# the gate is a cell of the SRAM tree. The tree builder would balance the gates
# on a tree of their own, apart from the flops. Their clock pins are taken off
# the clock net here and get a tree from the register tree's root once that is
# built.
set macro_clock_nets {}
set macro_iterms {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [sram_clock_gate $inst]
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    error "the clock gate [$gate getName] of macro [$inst getName] has no clock"
  }
  dict lappend macro_clock_nets [[$iterm getNet] getName] $iterm
  lappend macro_iterms $iterm
  lappend macros $inst
  $iterm disconnect
}
if {[dict keys $macro_clock_nets] ne $pin_clock} {
  error "SRAM clock gates are on the nets [dict keys $macro_clock_nets], not on $pin_clock alone"
}

# CLOCK TREES
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
estimate_parasitics -placement

# SRAM CLOCK TREE
# The SRAM clock gates get a tree of their own, balanced among themselves, that
# starts at the output of the register tree's root buffer. A buffer there
# drives it, and the tree builder is run again on that net alone. Each gate has
# the same cell and load, so gates balanced at their clock pins balance the
# SRAM clock pins after them.
set port_net [[$block findBTerm $pin_clock] getNet]
set root_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $root_loads] != 1} {
  error "the clock port drives [llength $root_loads] pins after the tree, not its root buffer alone"
}
set root [[lindex $root_loads 0] getInst]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y

set macro_root [odb::dbInst_create $block [$db findMaster $macro_tree_root] macro_clock_buffer]
set macro_net [odb::dbNet_create $block macro_clock_root]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $root_net
[$macro_root findITerm Y] connect $macro_net
foreach iterm $macro_iterms {
  $iterm connect $macro_net
}
$macro_root setLocation $root_x [expr {$root_y + [[$root getMaster] getHeight]}]
$macro_root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $macro_tree_buffers -root_buf $macro_tree_root \
  -max_skew $macro_tree_max_skew
release_group_buffers
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The SRAM tree spans the band and cannot reach the pins before the register
# tree reaches the flops that launch into them. The register tree is therefore
# made later as a whole, by buffers between the root buffer and its loads,
# until every SRAM clock pin leads each of its launching flops at FF by the
# floor. Any lead beyond that counts against the skew budget at SS, so the
# lead is kept as near the floor as the delay steps allow.
set launch_pins {}
foreach inst $macros {
  dict set launch_pins [get_pins [$inst getName]/$macro_clock_pin] [macro_launch_pins $inst]
}

# Least and largest lead of an SRAM clock pin over one of its launching flops.
proc sram_lead_range {} {
  global launch_pins pin_clock
  set least ""
  set largest ""
  dict for {macro_pin starts} $launch_pins {
    set arrival [clock_arrival $macro_pin $pin_clock ff]
    lassign [spread [lmap pin $starts {clock_arrival $pin $pin_clock ff}]] low mean high
    set least [expr {$least eq "" ? $low - $arrival : min($least, $low - $arrival)}]
    set largest [expr {$largest eq "" ? $high - $arrival : max($largest, $high - $arrival)}]
  }
  return [list $least $largest]
}

set range [sram_lead_range]
set delay_buffers {}
puts [format "CTS SRAM clock lead %.1f to %.1f ps at FF before delay buffers" {*}$range]
while {[lindex $range 0] < $macro_clock_lead_floor && [llength $delay_buffers] < $macro_clock_delay_limit} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $macro_root} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set location [list [microns $root_x] [microns [expr {$root_y - [[$root getMaster] getHeight]}]]]
  lappend delay_buffers [insert_buffer -buffer_cell $macro_clock_delay_buffer -load_pins $loads -location $location \
    -buffer_name register_clock_delay -net_name register_clock_delay]
  release_group_buffers
  detailed_placement
  estimate_parasitics -placement
  set range [sram_lead_range]
  puts [format "CTS SRAM clock lead %.1f to %.1f ps at FF with %d delay buffers" {*}$range [llength $delay_buffers]]
}

# One delay buffer moves the leads by about 10 ps. The last one is therefore
# tried in each strength, and the one that puts the middle of the leads
# nearest the aim is kept, with the least lead at or above the floor. The aim
# is the middle of the window less what detailed routing adds to the leads.
set lead_aim [expr {$macro_clock_lead_aim - $macro_clock_lead_route_gain}]
puts [format "CTS SRAM clock lead aimed at %.1f ps in the middle at FF on estimated wires (%.1f in the window less %.1f that routing adds)" \
  $lead_aim $macro_clock_lead_aim $macro_clock_lead_route_gain]
proc lead_miss {range} {
  global lead_aim macro_clock_lead_floor
  lassign $range least largest
  return [expr {($least < $macro_clock_lead_floor ? 1000.0 : 0.0) + abs(($least + $largest) / 2.0 - $lead_aim)}]
}
proc try_sizes {buffer sizes what} {
  set best ""
  foreach cell $sizes {
    replace_cell $buffer $cell
    release_group_buffers
    detailed_placement
    estimate_parasitics -placement
    set range [sram_lead_range]
    puts [format "CTS SRAM clock lead %.1f to %.1f ps at FF with the %s as %s" {*}$range $what $cell]
    if {$best eq "" || [lead_miss $range] < $best_miss} {
      set best $cell
      set best_miss [lead_miss $range]
    }
  }
  replace_cell $buffer $best
  release_group_buffers
  detailed_placement
  estimate_parasitics -placement
  return $best
}
if {[llength $delay_buffers]} {
  set best [try_sizes [lindex $delay_buffers end] $macro_clock_delay_sizes "last register delay buffer"]
  puts [format "CTS SRAM clock lead %.1f to %.1f ps at FF, last delay buffer %s" {*}[sram_lead_range] $best]
}

# Where the middle of the leads still stands more than the tolerance ahead of
# the aim, the SRAM tree is made later by a buffer at its root. Each of its
# sizes is tried with each size of the last register delay buffer, and the
# pair that brings the middle nearest the aim, with the least lead at or above
# the floor, is kept if it does better than no buffer; else the buffer goes.
set range [sram_lead_range]
set miss [lead_miss $range]
set sram_delay ""
if {$miss > $macro_clock_lead_tolerance && ([lindex $range 0] + [lindex $range 1]) / 2.0 > $lead_aim} {
  set last [lindex $delay_buffers end]
  set last_cell [get_property [get_cells $last] ref_name]
  set loads [lmap iterm [$macro_net getITerms] {expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
  set location [list [microns $root_x] [microns [expr {$root_y + 2 * [[$root getMaster] getHeight]}]]]
  set sram_delay [insert_buffer -buffer_cell [lindex $macro_clock_delay_sizes 0] -load_pins $loads -location $location \
    -buffer_name sram_clock_delay -net_name sram_clock_delay]
  set best ""
  foreach cell $macro_clock_delay_sizes {
    replace_cell $sram_delay $cell
    foreach register_cell [expr {[llength $delay_buffers] ? $macro_clock_delay_sizes : {none}}] {
      if {$register_cell ne "none"} {
        replace_cell $last $register_cell
      }
      release_group_buffers
      detailed_placement
      estimate_parasitics -placement
      set trial [sram_lead_range]
      puts [format "CTS SRAM clock lead %.1f to %.1f ps at FF with the SRAM tree delay buffer as %s, the last register delay buffer as %s" \
        {*}$trial $cell $register_cell]
      if {$best eq "" || [lead_miss $trial] < $best_miss} {
        set best [list $cell $register_cell]
        set best_miss [lead_miss $trial]
      }
    }
  }
  if {$best_miss < $miss} {
    lassign $best cell register_cell
    replace_cell $sram_delay $cell
    if {$register_cell ne "none"} {
      replace_cell $last $register_cell
    }
    set_dont_touch $sram_delay
    set kept "SRAM tree delay buffer $cell, last register delay buffer $register_cell"
  } else {
    # back to the tree without it: its loads go back on the root net
    set inst [$block findInst [get_full_name $sram_delay]]
    set delay_net [[$inst findITerm Y] getNet]
    foreach iterm [$delay_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $macro_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delay_net
    if {[llength $delay_buffers]} {
      replace_cell $last $last_cell
    }
    set sram_delay ""
    set kept "no SRAM tree delay buffer, none did better"
  }
  release_group_buffers
  detailed_placement
  estimate_parasitics -placement
  puts [format "CTS SRAM clock lead %.1f to %.1f ps at FF, %s (%.1f to %.1f without)" {*}[sram_lead_range] $kept {*}$range]
}
set_dont_touch [get_cells [$macro_root getName]]
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_report 7_cts_tree

# TIMING REPAIR
# Both corners are loaded: setup is repaired at SS and hold at FF, where the
# SRAM inputs ask the most.
set_dont_use $repair_dont_use
unset_dont_use $hold_cells_freed
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_path_to_lvt
release_group_buffers
detailed_placement
estimate_parasitics -placement

# CHECKS
check_legal_placement 7_cts
check_supplies 7_cts
check_constraints 7_cts
stage_report 7_cts
check_clock_and_cells 7_cts

save_checkpoint
