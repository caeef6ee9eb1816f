# CLOCKS
# In shift the tester drives clk and pclk from one tester clock, in phase, at the 10 ns shift period. The two
# clocks are timed together with no exception between them, so the lockup paths where a chain changes clock keep
# their setup and hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Scan shift: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# SCAN PORTS
# Chains 0 to 5 start and end on clk flops and chains 6 and 7 on pclk flops, so each scan port has one clock. A
# chain that runs through flops of the other clock has a lockup latch at each clock change. The flop ahead of a
# lockup is never a synchroniser's first stage or a queue word, so no crossing exception reaches a lockup path.
set core_clock [at_mean_arrival clk]
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set apb_chain_in [get_ports {scan_in[6] scan_in[7]}]
set apb_chain_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5000 $core_chain_in
set_input_delay {*}$core_clock -min 0 $core_chain_in
set_output_delay {*}$core_clock -max 5000 $core_chain_out
set_output_delay {*}$core_clock -min 0 $core_chain_out
set_input_delay {*}$apb_clock -max 5000 $apb_chain_in
set_input_delay {*}$apb_clock -min 0 $apb_chain_in
set_output_delay {*}$apb_clock -max 5000 $apb_chain_out
set_output_delay {*}$apb_clock -min 0 $apb_chain_out

# KEY AND DECISION PORTS
# These ports have budgets only in functional mode.
set key_inputs [get_ports {key_valid key_dst* key_src* key_type* key_vni* key_tag*}]
set core_outputs [get_ports {key_ready dec_*}]
# Nothing captures the key port while scan_en selects the chain inputs, so it is bounded as a static input.
set_max_delay -ignore_clock_latency 1000 -from $key_inputs
# The key inputs are not captured during a shift, so they have no hold check.
set_false_path -hold -from $key_inputs
# The parser and the match-action stage do not sample key_ready or decisions during a shift.
set_max_delay -ignore_clock_latency 1000 -to $core_outputs
# Outputs that nothing samples during a shift have no hold check.
set_false_path -hold -to $core_outputs

# TEST MODE
# test_mode stays free in this mode, because the timer passes no edge through a clock gate whose test enable is held
# at 1 and would leave the gated flops with no clock. It is static through a shift, so it is bounded as a static input.
set_max_delay -ignore_clock_latency 1000 -from [get_ports test_mode]
# A static input has no hold check.
set_false_path -hold -from [get_ports test_mode]
