# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the cells' variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {dec_* apb_* irq scan_out*}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set apb_clock [at_mean_arrival pclk]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr irq}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# RESETS
# A reset has no clock of its own. An arrival at the clock edge gives the bound below a start point.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Both resets are asynchronous and reach only the first stages of two-flop synchronisers, which resolve a release
# whenever it arrives. The bound of 1 ns keeps their trees short at both speed grades.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
# A reset is held for 30 ns and its synchronisers resolve it, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# clk and pclk are asynchronous. A path between them ends at the data pin of a synchroniser's first stage, or starts
# at a queue word that is read only behind its synchronised write pointer. The chain input of a first stage is left
# out, so that shift paths into it keep their checks. Each path is bounded at 1 ns. The clk side of each Gray pointer
# steps at most once in three cycles (the engine pops a command in IDLE and pushes a record in RECORD, with START
# between them), which is 2.5 ns at 0.833 ns, and the pclk side at most once in 10 ns, so every bit of one step has
# arrived before the next step starts. A queue word is read no sooner than two clk cycles after the first stage
# can see its pointer, 1.67 ns at 0.833 ns, so it has settled by then.
set first_stages [get_pins *.meta_q*/D]
set command_words [get_cells u_control.u_command_queue.g_word*.word_q*]
set result_words [get_cells u_control.u_result_queue.g_word*.word_q*]

# APB side into core synchronisers: reset handshake and the queues' Gray pointers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to $first_stages
# no hold check into a synchroniser from the asynchronous APB clock
set_false_path -hold -from [get_clocks pclk] -to $first_stages

# core side into APB synchronisers: reset echoes, the clear and the queues' Gray pointers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $first_stages
# no hold check into a synchroniser from the asynchronous core clock
set_false_path -hold -from [get_clocks clk] -to $first_stages

# insertion queue words, written on pclk and read on clk behind the synchronised write pointer
set_max_delay -ignore_clock_latency 1000 -from $command_words -to [get_clocks clk]
# a word is held from its write until the core side has seen its pointer, so it has no hold check
set_false_path -hold -from $command_words -to [get_clocks clk]

# result queue words, written on clk and read on pclk behind the synchronised write pointer
set_max_delay -ignore_clock_latency 1000 -from $result_words -to [get_clocks pclk]
# a record is held from its write until the APB side has seen its pointer, so it has no hold check
set_false_path -hold -from $result_words -to [get_clocks pclk]
