# MISS TRAP ON SPARE CELLS
# Release 1.6 is wired on release 1.5's routed database with its spare cells
# alone. The stage stops when a tap below is missing or is driven by another
# kind of cell, so that a base that has changed is never patched.

# Existing terms of the netlist, tapped where it has them already. Each net
# is given with the cell that must drive it.
set trap_named_taps {
  write_done   _10143_  AND2x4_ASAP7_75t_R
  addr_other   _14187_  OR5x1_ASAP7_75t_R
  addr_low     _14038_  AND2x2_ASAP7_75t_R
  addr_4_n     _10135_  INVx1_ASAP7_75t_R
  prepare      _14360_  AND2x2_ASAP7_75t_R
  dec_enable_n net2712  INVx2_ASAP7_75t_L
}
# write_done    access, write and no error prepared
# addr_other    a bit of apb_addr[11:6] or [1:0] set
# addr_low      apb_addr[3] set and apb_addr[2] clear
# addr_4_n      apb_addr[4] inverted
# prepare       the response is loaded (setup phase, or an access held by reset)
# dec_enable_n  no decision enable: no lookup, a disabled type, or the core reset

# Registers whose outputs or data inputs the change taps, by their names in
# the RTL.
set trap_blocked_register   u_control.u_reset_ctrl.blocked_q
set trap_core_seen_register u_control.u_reset_ctrl.u_core_seen_sync.sync_q
set trap_error_register     u_control.u_apb.slverr_q
set trap_read_registers     {u_control.u_apb.rdata_q[0] u_control.u_apb.rdata_q[1] u_control.u_apb.rdata_q[2] u_control.u_apb.rdata_q[3]}
set trap_type_registers     {u_lookup.u_tier1.key[32] u_lookup.u_tier1.key[33]}
set trap_tier_registers     {u_lookup.dec_tier[0] u_lookup.dec_tier[1]}
set trap_action_register    u_lookup.dec_action[1]
set trap_neighbour_register u_control.u_apb.type_disable_q*

# Spare flops of each clock, and the most a taken spare may stand from what it
# drives before the stage gives up on the place.
set trap_register_clock pclk
set trap_sync_clock     clk
set trap_reach          40.0     ;# um, Manhattan
set trap_net_prefix     miss_trap
