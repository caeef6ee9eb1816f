source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_checkpoint
set block [block]
read_spef [file rootname $::env(FLOW_IN)].spef
set new_cells {}
set new_nets {}

# The router follows every edit from here on, so that only the nets whose
# pins change are routed again.
global_route -start_incremental

# HELPERS
# Registers of release 1.0 by their RTL names, whatever suffix synthesis gave
# them. The database keeps bus bits escaped, as the netlist writes them. The
# index is made once, at the first query, which comes before any edit.
proc register_index {} {
  global register_index
  if {![info exists register_index]} {
    set register_index {}
    foreach inst [[block] getInsts] {
      dict lappend register_index [lindex [split [$inst getName] \$] 0] $inst
    }
  }
  return $register_index
}

proc find_register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found [expr {[dict exists [register_index] $name] ? [dict get [register_index] $name] : {}}]
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc find_registers {patterns} {
  set found {}
  dict for {name insts} [register_index] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        foreach inst $insts {
          if {[is_scan_flop $inst]} {
            lappend found $inst
          }
        }
        break
      }
    }
  }
  if {![llength $found]} {
    error "no register matches $patterns"
  }
  return $found
}

proc new_net {name} {
  global new_nets
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create [block] $name]
  lappend new_nets $net
  return $net
}

# A new cell with its pins on the given nets, placed at the given point.
proc add_cell {name master_name pins point} {
  global new_cells
  set master [find_master $master_name]
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    error "instance $name could not be made"
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lassign $point x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

# A gate put in front of a register's D pin: the old D net becomes one of its
# inputs and its output drives D.
proc gate_input {register master_name pin_of_old other_pins name} {
  set iterm [$register findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set net [new_net ${name}_d]
  add_cell $name $master_name [dict merge $other_pins [dict create $pin_of_old $old Y $net]] [centre $register]
  $iterm connect $net
}

# The signal of an input port after its input buffer.
proc port_signal {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "the design has no port $port"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[single_input $inst] ne "" && [set output [single_output $inst]] ne ""} {
      return [$output getNet]
    }
  }
  return $net
}

# Flop clock pins of a net and their clock arrival at SS.
proc leaf_arrivals {net clock} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_scan_flop $inst]} {
      set time [clock_arrival [get_pins [$inst getName]/CLK] $clock ss]
      if {$time eq ""} {
        error "no clock arrival at [$inst getName]/CLK"
      }
      lappend arrivals [list $inst $time]
    }
  }
  return $arrivals
}

# Sinks of a leaf whose arrival lies nearest the middle of the leaf's range.
proc middle_sinks {arrivals count} {
  set times [lmap entry $arrivals {lindex $entry 1}]
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  set keyed [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $middle)}]}]
  return [lmap entry [lrange [lsort -real -index 1 $keyed] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

proc check_ungated {net clock} {
  lassign [clock_source $net] port gates
  if {$port ne $clock || [llength $gates]} {
    error "leaf [$net getName] reaches '$port' through clock gates {$gates}, not $clock directly"
  }
}

# CLOCK LEAVES
# The synchronisers hang on a leaf of the decision registers, the register on
# the leaf of the APB staging registers. Both are ungated, so the new flops
# see every edge. Among the decision leaves the one whose latest sink is
# earliest is taken, so that the added load cannot raise the clock's latest
# arrival.
set decision_registers [find_registers $eco_decision_registers]
set leaves {}
foreach register $decision_registers {
  dict lappend leaves [pin_net $register CLK] $register
}
set sync_leaf ""
dict for {net registers} $leaves {
  check_ungated $net clk
  set arrivals [leaf_arrivals $net clk]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  puts [format "ECO decision leaf %s: %d decision registers, %d flops, latest %.1f ps" [$net getName] [llength $registers] \
    [llength $arrivals] $latest]
  if {$sync_leaf eq "" || $latest < $sync_latest} {
    set sync_leaf $net
    set sync_latest $latest
    set sync_arrivals $arrivals
  }
}
puts "ECO synchronisers on [$sync_leaf getName]"

set staging_counts {}
foreach register [find_registers $eco_staging_registers] {
  dict incr staging_counts [pin_net $register CLK]
}
set register_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $staging_counts] 0]
check_ungated $register_leaf pclk
set register_arrivals [leaf_arrivals $register_leaf pclk]
puts "ECO register on [$register_leaf getName], [dict get $staging_counts $register_leaf] staging registers"

set sync_sites [middle_sinks $sync_arrivals 4]
set register_sites [middle_sinks $register_arrivals 4]
foreach inst [concat $sync_sites $register_sites] {
  puts [format "ECO beside %s" [$inst getName]]
}

# SIGNALS OF RELEASE 1.0
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {port_signal "apb_addr\[$bit\]"}]
set select [port_signal apb_sel]
set enable [port_signal apb_enable]
set write [port_signal apb_write]
set write_data [lmap bit {0 1 2 3} {port_signal "apb_wdata\[$bit\]"}]
set presetn_seen_n [pin_net [find_register u_control.u_reset_ctrl.u_presetn_sync.sync_q] QN]
set stretch_n [pin_net [find_register u_control.u_reset_ctrl.stretch_q] QN]
set blocked_n [pin_net [find_register u_control.u_reset_ctrl.blocked_q] QN]
set core_seen_n [pin_net [find_register u_control.u_reset_ctrl.u_core_seen_sync.sync_q] QN]
set slverr_register [find_register u_control.u_apb.slverr_q]
set slverr_n [pin_net $slverr_register QN]
set read_registers [lmap bit {0 1 2 3} {find_register "u_control.u_apb.rdata_q\[$bit\]"}]
set type_registers [lmap name $eco_type_registers {find_register $name}]

# TYPE-DISABLE REGISTER
# D = ~core_seen & (write ? wdata : q). The flops have QN only, so an
# inverter gives each bit's true value to the read data, the hold term and the
# synchroniser.
set apb_site [centroid [concat $register_sites $read_registers $slverr_register]]
set register_q {}
set register_qn {}
set register_d {}
set register_flops {}
foreach bit {0 1 2 3} {
  set site [centre [lindex $register_sites $bit]]
  lappend register_qn [new_net u_control.u_apb.type_disable_qn_$bit]
  lappend register_q [new_net u_control.u_apb.type_disable_$bit]
  lappend register_d [new_net u_control.u_apb.type_disable_d_$bit]
  lappend register_flops [add_cell [format $eco_register_name $bit] $eco_flop \
    [dict create CLK $register_leaf D [lindex $register_d $bit] QN [lindex $register_qn $bit]] $site]
  add_cell eco1_type_disable_inv_$bit $eco_inverter [dict create A [lindex $register_qn $bit] Y [lindex $register_q $bit]] $site
}

# APB DECODE
# 0x024 in full for the read data and the error, and index 9 (address bits
# 5 to 2) for the write enable, as the register map decodes them.
set low_zero [new_net u_control.u_apb.type_disable_bits43_zero]
set index_nine [new_net u_control.u_apb.type_disable_index]
set high_any [new_net u_control.u_apb.type_disable_high_any]
set rest_any [new_net u_control.u_apb.type_disable_rest_any]
set upper_zero [new_net u_control.u_apb.type_disable_upper_zero]
set address_hit [new_net u_control.u_apb.type_disable_address]
set address_miss [new_net u_control.u_apb.type_disable_address_n]
lassign $address a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
add_cell eco1_apb_nor_3_4 NOR2x1_ASAP7_75t_L [dict create A $a3 B $a4 Y $low_zero] $apb_site
add_cell eco1_apb_index AND3x1_ASAP7_75t_L [dict create A $low_zero B $a2 C $a5 Y $index_nine] $apb_site
add_cell eco1_apb_or_0_8 OR5x1_ASAP7_75t_L [dict create A $a0 B $a1 C $a6 D $a7 E $a8 Y $high_any] $apb_site
add_cell eco1_apb_or_9_11 OR3x1_ASAP7_75t_L [dict create A $a9 B $a10 C $a11 Y $rest_any] $apb_site
add_cell eco1_apb_upper NOR2x1_ASAP7_75t_L [dict create A $high_any B $rest_any Y $upper_zero] $apb_site
add_cell eco1_apb_hit AND2x2_ASAP7_75t_L [dict create A $index_nine B $upper_zero Y $address_hit] $apb_site
add_cell eco1_apb_miss NAND2x1_ASAP7_75t_L [dict create A $index_nine B $upper_zero Y $address_miss] $apb_site

# APB PHASES
# ready = ~(presetn_seen | stretch), prepare = sel & ~(enable & ready).
set ready [new_net u_control.u_apb.type_disable_ready]
set enable_ready_n [new_net u_control.u_apb.type_disable_enable_ready_n]
set prepare [new_net u_control.u_apb.type_disable_prepare]
set write_n [new_net u_control.u_apb.type_disable_write_n]
set read_hit [new_net u_control.u_apb.type_disable_read]
add_cell eco1_apb_ready AND2x2_ASAP7_75t_L [dict create A $presetn_seen_n B $stretch_n Y $ready] $apb_site
add_cell eco1_apb_enable_ready NAND2x1_ASAP7_75t_L [dict create A $enable B $ready Y $enable_ready_n] $apb_site
add_cell eco1_apb_prepare AND2x2_ASAP7_75t_L [dict create A $select B $enable_ready_n Y $prepare] $apb_site
add_cell eco1_apb_write_n $eco_inverter [dict create A $write Y $write_n] $apb_site
add_cell eco1_apb_read AND3x1_ASAP7_75t_L [dict create A $prepare B $write_n C $address_hit Y $read_hit] $apb_site

# READ DATA
# At 0x024 the read data of release 1.0 are 0, so the register ORs in.
foreach bit {0 1 2 3} {
  gate_input [lindex $read_registers $bit] AO21x1_ASAP7_75t_L B \
    [dict create A1 $read_hit A2 [lindex $register_q $bit]] eco1_apb_rdata_$bit
}

# ERROR
# At 0x024 the error is a write while queue accesses are blocked; elsewhere
# it is that of release 1.0.
set prepare_write_n [new_net u_control.u_apb.type_disable_prepare_write_n]
set blocked_write [new_net u_control.u_apb.type_disable_blocked_write]
add_cell eco1_apb_prepare_write NAND2x1_ASAP7_75t_L [dict create A $prepare B $write Y $prepare_write_n] $apb_site
add_cell eco1_apb_blocked_write NOR2x1_ASAP7_75t_L [dict create A $blocked_n B $prepare_write_n Y $blocked_write] $apb_site
gate_input $slverr_register AO22x1_ASAP7_75t_L B2 \
  [dict create A1 $address_hit A2 $blocked_write B1 $address_miss] eco1_apb_slverr

# WRITE
# write_done = sel & enable & ready & write & ~slverr_q, at index 9.
set access_write [new_net u_control.u_apb.type_disable_access_write]
set register_write [new_net u_control.u_apb.type_disable_write]
set register_hold [new_net u_control.u_apb.type_disable_hold]
add_cell eco1_apb_access_write AND4x1_ASAP7_75t_L [dict create A $select B $enable C $write D $slverr_n Y $access_write] $apb_site
add_cell eco1_apb_write AND3x1_ASAP7_75t_L [dict create A $access_write B $ready C $index_nine Y $register_write] $apb_site
add_cell eco1_apb_hold $eco_inverter [dict create A $register_write Y $register_hold] $apb_site
foreach bit {0 1 2 3} {
  add_cell eco1_type_disable_next_$bit AO33x2_ASAP7_75t_L [dict create \
    A1 $core_seen_n A2 $register_write A3 [lindex $write_data $bit] \
    B1 $core_seen_n B2 $register_hold B3 [lindex $register_q $bit] Y [lindex $register_d $bit]] \
    [centre [lindex $register_sites $bit]]
}

# SYNCHRONISERS
# Two flops a bit on the decision leaf, meta then sync, each pair together
# beside one sink of mid-range arrival, so that the wire between the stages
# stays short. The inverter between them restores the true value.
set sync_qn {}
set sync_flops {}
set meta_flops {}
foreach bit {0 1 2 3} {
  set meta_site [centre [lindex $sync_sites $bit]]
  set sync_site $meta_site
  set meta_qn [new_net u_lookup.u_type_sync.meta_qn_$bit]
  set meta_q [new_net u_lookup.u_type_sync.meta_$bit]
  lappend sync_qn [new_net u_lookup.u_type_sync.sync_qn_$bit]
  lappend meta_flops [add_cell [format $eco_meta_name $bit] $eco_flop \
    [dict create CLK $sync_leaf D [lindex $register_q $bit] QN $meta_qn] $meta_site]
  add_cell eco1_type_sync_inv_$bit $eco_inverter [dict create A $meta_qn Y $meta_q] $sync_site
  lappend sync_flops [add_cell [format $eco_sync_name $bit] $eco_flop \
    [dict create CLK $sync_leaf D $meta_q QN [lindex $sync_qn $bit]] $sync_site]
}

# TYPE SELECT
# The type comes from the tier 1 key copy, through its own inverters beside
# the copy so that the compare's load is unchanged. The select picks the
# synchronised bit of the lookup's type, inverted: 1 lets the decision through.
set decision_site [centroid $decision_registers]
set type_bits {}
set type_bits_n {}
foreach bit {0 1} {
  set register [lindex $type_registers $bit]
  set type_bit [new_net u_lookup.r_type_$bit]
  set type_bit_n [new_net u_lookup.r_type_n_$bit]
  add_cell eco1_type_buffer_$bit $eco_type_buffer [dict create A [pin_net $register QN] Y $type_bit] [centre $register]
  add_cell eco1_type_inv_$bit $eco_inverter [dict create A $type_bit Y $type_bit_n] $decision_site
  lappend type_bits $type_bit
  lappend type_bits_n $type_bit_n
}
set enabled_low [new_net u_lookup.type_enabled_low]
set enabled_high [new_net u_lookup.type_enabled_high]
set enabled [new_net u_lookup.type_enabled]
lassign $sync_qn s0 s1 s2 s3
lassign $type_bits t0 t1
lassign $type_bits_n t0_n t1_n
add_cell eco1_type_select_low AO22x1_ASAP7_75t_L [dict create A1 $s0 A2 $t0_n B1 $s1 B2 $t0 Y $enabled_low] $decision_site
add_cell eco1_type_select_high AO22x1_ASAP7_75t_L [dict create A1 $s2 A2 $t0_n B1 $s3 B2 $t0 Y $enabled_high] $decision_site
add_cell eco1_type_select AO22x2_ASAP7_75t_L [dict create A1 $enabled_low A2 $t1_n B1 $enabled_high B2 $t1 Y $enabled] $decision_site

# DECISION GATES
foreach register $decision_registers {
  set base [lindex [split [$register getName] \$] 0]
  set name eco1_gate_[regsub -all {[^A-Za-z0-9]+} [string map {u_lookup. ""} $base] _]
  gate_input $register $eco_gate A [dict create B $enabled] $name
}
puts "ECO [llength $new_cells] cells and [llength $new_nets] nets added"

# LEGALISATION
set fillers [lift_fillers]
legalise $new_cells
set removed [restore_fillers $fillers $new_cells]
puts "ECO $removed fillers gave way to new cells"

# SCAN
# Each new flop goes into a chain of its own clock, in front of the nearest
# flop whose chain neighbour before it is a flop of the same clock. It is
# never the last of a chain, so no chain ends on a synchroniser's first stage.
set chains [trace_chains]
set chain_of {}
set previous_of {}
foreach chain $chains {
  lassign $chain index elements
  set previous ""
  foreach inst $elements {
    dict set chain_of [$inst getName] $index
    dict set previous_of [$inst getName] $previous
    set previous $inst
  }
}
set used {}
foreach flop [concat $register_flops $meta_flops $sync_flops] {
  set clock [lindex [clock_source [pin_net $flop CLK]] 0]
  lassign [centre $flop] x y
  set best ""
  foreach chain $chains {
    foreach inst [lindex $chain 1] {
      set previous [dict get $previous_of [$inst getName]]
      if {![is_scan_flop $inst] || $previous eq "" || ![is_scan_flop $previous] || [dict exists $used [$inst getName]]
          || [lsearch -exact $new_cells $inst] >= 0} {
        continue
      }
      lassign [centre $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[lindex [clock_source [pin_net $inst CLK]] 0] ne $clock
          || [lindex [clock_source [pin_net $previous CLK]] 0] ne $clock} {
        continue
      }
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no place in a $clock chain for [$flop getName]"
  }
  dict set used [$best getName] 1
  set scan_in [$best findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect [pin_net $best SE]
  $scan_in connect [pin_net $flop QN]
  puts [format "ECO scan: %s before %s in chain %d, %.1f um apart" [$flop getName] [$best getName] \
    [dict get $chain_of [$best getName]] [microns $best_distance]]
}

# CHAIN BALANCE
set chains [trace_chains]
set lengths [lmap chain $chains {llength [lmap inst [lindex $chain 1] {expr {[is_scan_flop $inst] ? 1 : [continue]}}]}]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
foreach length $lengths {
  if {abs($length - $mean) > $scan_chain_balance * $mean} {
    error "scan chain lengths $lengths leave the mean of $mean by over [expr {100 * $scan_chain_balance}]%"
  }
}
puts "ECO scan chains: $lengths flops"
write_chain_report $chains $reports/eco_patch.chains.rpt

# ROUTING
# Every net on a pin of a new cell: the new nets, the old D nets, the clock
# leaves, the chain nets and the signals that the new logic reads.
set rerouted [route_again $new_cells eco_patch]

# CHECKS
check_supplies eco_patch
check_legal_placement eco_patch
set channel [open $reports/eco_patch.cells.rpt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $channel [format "%-48s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $channel
save_checkpoint
extracted_timing [file rootname $::env(FLOW_OUT)].spef
stage_report eco_patch [list cells_added [llength $new_cells] nets_rerouted $rerouted fillers_removed $removed]
