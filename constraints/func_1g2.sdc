# Written by scripts/speed_grade.py from constraints/func.sdc, which differs in the clk period alone.
# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Functional mode: every clock gate follows its enable and every scan flop takes its D input.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/common.sdc
source constraints/core_ports.sdc

# SCAN PORTS
# The chains are stitched in layout. In the synthesised netlist the scan ports reach nothing, and these exceptions
# would match no path, so they apply once a chain input drives a cell.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    # With scan_en held at 0 the chain inputs reach only unselected scan pins, so they are bounded as static inputs.
    set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
    # The chain inputs do not change in this mode, so they have no hold check.
    set_false_path -hold -from [get_ports scan_in*]
    # The chain outputs carry no functional data in this mode and are bounded as static outputs.
    set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
    # Nothing samples the chain outputs in this mode, so they have no hold check.
    set_false_path -hold -to [get_ports scan_out*]
}
