lassign $argv platform out_dir top threads tier1_slots flow_sdc
set rtl_files [lrange $argv 6 end]
set_thread_count $threads

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. RVT is there for paths with slack and for the clock gate
# cell that the RTL places. SLVT is left to timing repair in layout, which keeps it under its share of cells.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# CELLS
# Flops must map to LVT DFFHQN, which has a scan twin for layout to swap in. The platform's own bars come first.
# The clock gates that the RTL places stay usable: ICGx1 for the register gates, ICGx8DC for the SRAM gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_R
}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}

# DESIGN
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off comparison
# of the netlist with the RTL can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$tier1_slots eq ""} {
    read_rtl -top $top $rtl_files
} else {
    read_rtl -top $top -parameter TIER1_SLOTS=$tier1_slots $rtl_files
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $flow_sdc

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_power > $out_dir/power.rpt
