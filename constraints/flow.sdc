# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source constraints/common.sdc
source constraints/core_ports.sdc

# TEST AND SCAN PORTS
# test_mode and scan_en stay free here, so that layout times the scan paths and repairs their hold. Holding test_mode
# at 1 would stop every edge at the clock gates in the timer and leave the gated flops untimed.
# Shift is timed at the functional clocks, with half of each period outside, as the tester has in the shift mode.
# test_mode and scan_en are static in the functional mode and change only in the shift mode, whose clocks run at
# 10 ns with 5 ns outside. They get that budget here, so that their buffer trees are not sized for 1 GHz.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set apb_chain_in [get_ports {scan_in[6] scan_in[7]}]
set apb_chain_out [get_ports {scan_out[6] scan_out[7]}]
set test_inputs [get_ports {test_mode scan_en}]
# Each chain's budget is written from its clock's period, so that the speed grades' flow SDCs differ in the period alone.
set core_chain_outside [expr {[get_property [get_clocks clk] period] / 2.0}]
set apb_chain_outside [expr {[get_property [get_clocks pclk] period] / 2.0}]
set_input_delay {*}$core_clock -max $core_chain_outside $core_chain_in
set_input_delay {*}$core_clock -min 0 $core_chain_in
set_output_delay {*}$core_clock -max $core_chain_outside $core_chain_out
set_output_delay {*}$core_clock -min 0 $core_chain_out
set_input_delay {*}$apb_clock -max $apb_chain_outside $apb_chain_in
set_input_delay {*}$apb_clock -min 0 $apb_chain_in
set_output_delay {*}$apb_clock -max $apb_chain_outside $apb_chain_out
set_output_delay {*}$apb_clock -min 0 $apb_chain_out
set_input_delay {*}$core_clock -max 0 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
# Bound of the shift mode's 10 ns period less its 5 ns outside, in place of the core cycle.
set_max_delay 5000 -from $test_inputs
