source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]

# TAPS
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "the layout has no net $name"
  }
  return $net
}

# A register by its RTL name, which synthesis extends after a dollar sign.
# The database keeps the escapes of the bus brackets.
proc find_one {register} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances are named $register, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  set iterm [output_iterm $net]
  if {$iterm eq ""} {
    error "net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

# The net after the input buffer of a port.
proc port_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "the layout has no connected port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "port $port drives [llength $loads] pins, not its buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] && ![string match HB* [[$buffer getMaster] getName]]} {
    error "port $port is buffered by [[$buffer getMaster] getName]"
  }
  return [pin_net $buffer Y]
}

# The output of an inverter that a register's QN drives, which is the
# register's value.
proc register_value {inst} {
  foreach iterm [[pin_net $inst QN] getITerms] {
    set load [$iterm getInst]
    if {[string match INV* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
      return [pin_net $load Y]
    }
  }
  error "no inverter takes the value of [$inst getName]"
}

set taps {}
foreach {key name master} $trap_named_taps {
  set net [find_net $name]
  set driver [driver_inst $net]
  if {[[$driver getMaster] getName] ne $master} {
    error "tap $key: net $name is driven by [[$driver getMaster] getName], not $master"
  }
  dict set taps $key $net
}
dict set taps addr_5 [port_net {apb_addr[5]}]
dict set taps write [port_net apb_write]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set taps wdata_$bit [port_net "apb_wdata\[$bit\]"]
}
dict set taps blocked [register_value [find_one $trap_blocked_register]]
dict set taps core_seen [register_value [find_one $trap_core_seen_register]]
lassign $trap_type_registers type_0 type_1
dict set taps type_0_n [pin_net [find_one $type_0] QN]
dict set taps type_1_n [pin_net [find_one $type_1] QN]
lassign $trap_tier_registers tier_0 tier_1
dict set taps tier_0 [pin_net [find_one $tier_0] D]
dict set taps tier_1 [pin_net [find_one $tier_1] D]

# Register inputs that the change takes over: the gate that drives each now
# drives the spare in front of it.
set error_register [find_one $trap_error_register]
set action_register [find_one $trap_action_register]
dict set taps error_old [pin_net $error_register D]
set action_inverter [driver_inst [pin_net $action_register D]]
if {![string match INV* [[$action_inverter getMaster] getName]]} {
  error "dec_action\[1\] is driven by [[$action_inverter getMaster] getName], not an inverter"
}
dict set taps action_resolved_n [pin_net $action_inverter A]
set read_registers {}
foreach pattern $trap_read_registers {
  set register [find_one $pattern]
  dict set taps read_old_[llength $read_registers] [pin_net $register D]
  lappend read_registers $register
}

# SPARES
# Untaken spares by role, each flop with the clock port of its leaf.
set untaken {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> cluster role index] && $role ne $spare_tie_role} {
    if {$role eq $spare_flop_role} {
      set role "$role/[clock_port [pin_net $inst CLK]]"
    }
    dict lappend untaken $role $inst
  }
}
foreach role [list nand nor inv ao22 oa21 $spare_flop_role/$trap_register_clock $spare_flop_role/$trap_sync_clock] {
  if {![dict exists $untaken $role]} {
    error "the layout has no spare of role $role"
  }
}

proc centre_microns {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {inst point} {
  lassign [centre_microns $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# The middle of the cells that drive or take the given nets, new spares
# included once they are wired.
proc anchor {nets {insts {}}} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    set driver [output_iterm $net]
    if {$driver ne ""} {
      lappend insts [$driver getInst]
    }
  }
  foreach inst $insts {
    lassign [centre_microns $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
  }
  if {!$count} {
    error "no placed cell to place a spare by"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The nearest untaken spare of a role.
proc take {role point} {
  global untaken
  set best ""
  foreach inst [dict get $untaken $role] {
    set d [distance $inst $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no untaken spare of role $role is left"
  }
  dict set untaken $role [lsearch -all -inline -not -exact [dict get $untaken $role] $best]
  return $best
}

# WIRING
set rows {}
set touched {}

proc new_net {key} {
  global taps trap_net_prefix
  set net [odb::dbNet_create [block] ${trap_net_prefix}_$key]
  if {$net eq "NULL"} {
    error "net ${trap_net_prefix}_$key exists already"
  }
  dict set taps $key $net
  return $net
}

proc net_of {key} {
  global taps
  if {![dict exists $taps $key]} {
    error "no net $key yet"
  }
  return [dict get $taps $key]
}

# Connects a pin to a net, cutting it from the tie net that it was on.
proc attach {inst pin net} {
  global touched cut
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match *_low [$old getName]]} {
      error "[$inst getName]/$pin is on [$old getName], not on its tie net"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    lappend cut "$pin=[$old getName]"
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# One spare: its role, the part of the change, its input pins and nets, and
# the net of its output. A gate's output net is new, or replaces the data
# input net of the given registers; a flop's output is its chain net already.
proc wire {role part inputs output {registers {}} {near {}} {inst ""}} {
  global rows cut taps
  set nets {}
  foreach {pin key} $inputs {
    if {[dict exists $taps $key]} {
      lappend nets [dict get $taps $key]
    }
  }
  if {$inst eq ""} {
    set inst [take $role [anchor $nets [concat $registers $near]]]
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set cut {}
  set pins {}
  foreach {pin key} $inputs {
    attach $inst $pin [net_of $key]
    lappend pins "$pin=[[net_of $key] getName]"
  }
  if {[$inst findITerm QN] ne "NULL"} {
    dict set taps $output [pin_net $inst QN]
    lappend pins "QN=[[net_of $output] getName]"
  } else {
    attach $inst Y [new_net $output]
    lappend pins "Y=[[net_of $output] getName]"
    foreach register $registers {
      set iterm [$register findITerm D]
      dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect [net_of $output]
    }
  }
  $inst setDoNotTouch $dont_touch
  lappend rows [list $part $inst [net_of $output] $pins $cut]
  return $inst
}

# A flop whose data input is wired once its driver is.
proc flop {clock part output near} {
  global rows taps spare_flop_role
  set inst [take $spare_flop_role/$clock [anchor {} $near]]
  dict set taps $output [pin_net $inst QN]
  return $inst
}

proc wire_data {inst part key} {
  global rows cut
  set cut {}
  $inst setDoNotTouch 0
  attach $inst D [net_of $key]
  lappend rows [list $part $inst [pin_net $inst QN] [list "D=[[net_of $key] getName]" "QN=[[pin_net $inst QN] getName]"] $cut]
}

proc matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

# The router follows every net whose pins change from here on.
global_route -start_incremental

# APB DECODE AND WRITE ENABLE
# 0x028 is index 10 of apb_addr[5:2]. The write enable needs only the index,
# since write_done is low after an error; the error and read decodes take the
# whole address.
wire nand decode {A addr_5 B addr_4_n} index_high_n
wire nand "write enable" {A write_done B addr_low} write_low_n
wire nor "write enable" {A index_high_n B write_low_n} write_enable
wire inv "write enable" {A write_enable} write_enable_n
wire nor "write enable" {A write_enable B core_seen} hold
wire nor "write enable" {A write_enable_n B core_seen} load

# REGISTER
# Each bit loads on the write enable and is cleared by the core reset as the
# pclk side sees it. Its value comes from an inverter on QN, as every register
# of the design has it. The flops are the pclk spares nearest the type
# disable register.
set register_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend register_flops [flop $trap_register_clock "register bit $bit" value_n_$bit [matching $trap_neighbour_register]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  wire inv "register bit $bit" [list A value_n_$bit] value_$bit
  wire ao22 "register bit $bit" [list A1 load A2 wdata_$bit B1 value_$bit B2 hold] next_$bit {} [lindex $register_flops $bit]
  wire_data [lindex $register_flops $bit] "register bit $bit" next_$bit
}

# ERROR
# 0x028 leaves the address error; a write there is an error while queue
# accesses are blocked, as one to the type disable.
wire nor decode {A index_high_n B addr_other} index_high_ok
wire nand decode {A index_high_ok B addr_low} address_n
wire nand "error decode" {A write B blocked} write_blocked_n
wire inv "error decode" {A write_blocked_n} write_blocked
wire oa21 "error decode" {A1 address_n A2 write_blocked B error_old} error_next [list $error_register]

# READ DATA
wire inv "read data" {A write} read_n
wire nand "read data" {A prepare B read_n} read_setup_n
wire nor "read data" {A address_n B read_setup_n} read
for {set bit 0} {$bit < 4} {incr bit} {
  wire ao22 "read data bit $bit" [list A1 read A2 value_$bit B1 read_old_$bit B2 read_old_$bit] read_next_$bit \
    [list [lindex $read_registers $bit]]
}

# SYNCHRONISERS
# Two clk spare flops a bit near the decision registers, with an inverter
# between them so that each stage holds the bit as the register does.
for {set bit 0} {$bit < 4} {incr bit} {
  set first [flop $trap_sync_clock "synchroniser bit $bit first stage" meta_n_$bit [list $action_register]]
  wire_data $first "synchroniser bit $bit first stage" value_$bit
  wire inv "synchroniser bit $bit second stage" [list A meta_n_$bit] meta_$bit
  set second [flop $trap_sync_clock "synchroniser bit $bit second stage" sync_n_$bit [list $first]]
  wire_data $second "synchroniser bit $bit second stage" meta_$bit
}

# TRAP TERM SPARES
# The gates on the late paths into dec_action[1] are the spares nearest it,
# taken before the select takes any.
set trap_gate [take nand [anchor {} [list $action_register]]]
set miss_gate [take nor [anchor [list [net_of tier_0] [net_of tier_1]] [list $action_register]]]
set trap_enable_gate [take nand [anchor {} [list $action_register]]]

# SELECT
# The bit of the lookup's type, from the key copy that the type disable uses,
# and the decision enable, which holds the disable, the lookup and the reset.
# The key copy's bits also feed tier 1's compare, so each gets one spare
# inverter as its only new load.
wire inv select {A type_0_n} type_0_copy
wire inv select {A type_0_copy} type_0_copy_n
wire inv select {A type_1_n} type_1_copy
wire inv select {A type_1_copy} type_1_copy_n
wire ao22 select {A1 type_0_copy A2 sync_n_1 B1 type_0_copy_n B2 sync_n_0} select_low_n
wire ao22 select {A1 type_0_copy A2 sync_n_3 B1 type_0_copy_n B2 sync_n_2} select_high_n
wire ao22 select {A1 type_1_copy A2 select_high_n B1 type_1_copy_n B2 select_low_n} select_n
wire nor select {A select_n B dec_enable_n} trap_enable

# TRAP TERM
# dec_tier's data inputs are 0 on a miss or without the decision enable, so
# their NOR is the miss once the enable is in. The inverter that drove
# dec_action[1] hands its input over to a spare NAND, so the resolved action
# passes one spare level as before it passed the inverter.
wire nor "trap term" {A tier_0 B tier_1} miss {} {} $miss_gate
wire nand "trap term" {A trap_enable B miss} trap_n {} {} $trap_enable_gate
wire nand "trap term" {A action_resolved_n B trap_n} action_next [list $action_register] {} $trap_gate

# Tie nets keep their dont_touch, now with fewer pins.
dict for {name net} $touched {
  if {[string match *_low $name]} {
    $net setDoNotTouch 1
  }
}

# FIRST STAGES
# The crossing constraints name the first stages that the change takes, so
# they must be the ones taken here.
set first_names {}
foreach row $rows {
  if {[string match "*first stage" [lindex $row 0]]} {
    lappend first_names [[lindex $row 1] getName]/D
  }
}
set sdc [file join [file dirname $::env(FLOW_SDC)] common.sdc]
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp {set miss_trap_first_stages \[get_pins \{([^\}]*)\}\]} $text -> constrained]} {
  error "$sdc names no first stage of the miss trap; the change takes [lsort $first_names]"
}
if {[lsort $first_names] ne [lsort $constrained]} {
  error "the first stages taken, [lsort $first_names], are not those that the constraints name, [lsort $constrained]"
}

# TABLE OF SPARES TAKEN
# Distance is from the spare to the farthest pin that it drives, the scan
# chain aside.
set channel [open $reports/spares_taken.tsv w]
puts $channel [join {part spare master x_um y_um distance_um pins cut} \t]
foreach row $rows {
  lassign $row part inst output pins cut
  set far 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "SI"} {
      set far [expr {max($far, [distance [$iterm getInst] [centre_microns $inst]])}]
    }
  }
  lassign [centre_microns $inst] x y
  puts $channel [join [list $part [$inst getName] [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] [format %.2f $far] \
    [join $pins] [join $cut]] \t]
}
close $channel
puts "miss trap: [llength $rows] spares taken, [dict size $touched] nets with changed pins"
set channel [open $reports/nets_changed.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $reports/1_miss_trap.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# CHECKS
set markers [router_markers $drc_report]
set antenna_violations [check_antennas -report_file $reports/1_miss_trap.antenna.rpt]
check_legal_placement 1_miss_trap
check_supplies 1_miss_trap
if {$markers || $antenna_violations} {
  error "routing the change left $markers router markers and $antenna_violations antenna violations, see $drc_report"
}

set stem [file rootname $::env(FLOW_OUT)]
save_checkpoint
write_def $stem.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $stem.v

# TIMING ON EXTRACTED WIRES
extracted_timing $stem.spef
stage_report 1_miss_trap [list spares_taken [llength $rows] nets_with_changed_pins [dict size $touched] router_markers $markers]
check_clock_and_cells 1_miss_trap each
