# TYPE DISABLE ECO
# Cells of the change. LVT as in synthesis, sizes by load.
set eco_flop SDFHx1_ASAP7_75t_L
set eco_inverter INVx1_ASAP7_75t_L
set eco_type_buffer INVx2_ASAP7_75t_L   ;# the type bits' own buffer at the key copy
set eco_gate AND2x2_ASAP7_75t_L          ;# one on each decision data input

# Registers of release 1.0 that the change reads or gates.
set eco_decision_registers {u_lookup.dec_action* u_lookup.dec_vrf* u_lookup.dec_tier*}
set eco_type_registers {u_lookup.u_tier1.key[32] u_lookup.u_tier1.key[33]}
set eco_staging_registers {u_control.u_apb.dst_q* u_control.u_apb.src_q* u_control.u_apb.vni_q* u_control.u_apb.type_q*
  u_control.u_apb.tier_q* u_control.u_apb.action_q* u_control.u_apb.vrf_q*}

# Names of the new registers, as synthesis of the patched RTL gives them,
# with bus bits escaped as in the database.
set eco_register_name {u_control.u_apb.type_disable_q\[%d\]$_DFFE_PP_}
set eco_meta_name {u_lookup.u_type_sync.meta_q\[%d\]$_DFF_P_}
set eco_sync_name {u_lookup.u_type_sync.sync_q\[%d\]$_DFF_P_}

# PLACEMENT
set eco_max_displacement {20 10}     ;# um, new cells only
set eco_filler_prefix ECO1_FILLER_
