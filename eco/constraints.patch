diff -ruN a/constraints/common.sdc b/constraints/common.sdc
--- a/constraints/common.sdc
+++ b/constraints/common.sdc
@@ -48,7 +48,10 @@
 # between them), which is 2.5 ns at 0.833 ns, and the pclk side at most once in 10 ns, so every bit of one step has
 # arrived before the next step starts. A queue word is read no sooner than two clk cycles after the first stage
 # can see its pointer, 1.67 ns at 0.833 ns, so it has settled by then.
-set first_stages [get_pins *.meta_q*/D]
+set first_stages [get_pins u_control.*.meta_q*/D]
+# The miss trap's first stages are spare flops of release 1.5, taken by the change of release 1.6.
+set miss_trap_first_stages [get_pins {spare00_flop_0/D spare01_flop_0/D spare02_flop_0/D spare03_flop_0/D}]
+set setting_first_stages [concat [get_pins u_lookup.u_type_sync.meta_q*/D] $miss_trap_first_stages]
 set command_words [get_cells u_control.u_command_queue.g_word*.word_q*]
 set result_words [get_cells u_control.u_result_queue.g_word*.word_q*]
 
@@ -57,6 +60,14 @@
 # no hold check into a synchroniser from the asynchronous APB clock
 set_false_path -hold -from [get_clocks pclk] -to $first_stages
 
+# type disable and miss trap bits into their synchronisers
+# A bit written at pclk edge P must reach its first stage by the second clk edge after P, which can come one 0.833 ns
+# period after P. The bound is that period less the 30 ps of clk setup uncertainty, rounded down, and holds while the
+# first stage is clocked no earlier than the register, as the tree gives.
+set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to $setting_first_stages
+# no hold check into a synchroniser from the asynchronous APB clock
+set_false_path -hold -from [get_clocks pclk] -to $setting_first_stages
+
 # core side into APB synchronisers: reset echoes, the clear and the queues' Gray pointers
 set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $first_stages
 # no hold check into a synchroniser from the asynchronous core clock
diff -ruN a/constraints/flow.sdc b/constraints/flow.sdc
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -2,8 +2,8 @@
 create_clock -name clk -period 1000 [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
 
-source constraints/common.sdc
-source constraints/core_ports.sdc
+source build/eco2/src/constraints/common.sdc
+source build/eco2/src/constraints/core_ports.sdc
 
 # TEST AND SCAN PORTS
 # test_mode and scan_en stay free here, so that layout times the scan paths and repairs their hold. Holding test_mode
diff -ruN a/constraints/flow_1g2.sdc b/constraints/flow_1g2.sdc
--- a/constraints/flow_1g2.sdc
+++ b/constraints/flow_1g2.sdc
@@ -3,8 +3,8 @@
 create_clock -name clk -period 833 [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
 
-source constraints/common.sdc
-source constraints/core_ports.sdc
+source build/eco2/src/constraints/common.sdc
+source build/eco2/src/constraints/core_ports.sdc
 
 # TEST AND SCAN PORTS
 # test_mode and scan_en stay free here, so that layout times the scan paths and repairs their hold. Holding test_mode
diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -6,8 +6,8 @@
 # Functional mode: every clock gate follows its enable and every scan flop takes its D input.
 set_case_analysis 0 [get_ports {test_mode scan_en}]
 
-source constraints/common.sdc
-source constraints/core_ports.sdc
+source build/eco2/src/constraints/common.sdc
+source build/eco2/src/constraints/core_ports.sdc
 
 # SCAN PORTS
 # The chains are stitched in layout. In the synthesised netlist the scan ports reach nothing, and these exceptions
diff -ruN a/constraints/func_1g2.sdc b/constraints/func_1g2.sdc
--- a/constraints/func_1g2.sdc
+++ b/constraints/func_1g2.sdc
@@ -7,8 +7,8 @@
 # Functional mode: every clock gate follows its enable and every scan flop takes its D input.
 set_case_analysis 0 [get_ports {test_mode scan_en}]
 
-source constraints/common.sdc
-source constraints/core_ports.sdc
+source build/eco2/src/constraints/common.sdc
+source build/eco2/src/constraints/core_ports.sdc
 
 # SCAN PORTS
 # The chains are stitched in layout. In the synthesised netlist the scan ports reach nothing, and these exceptions
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -9,7 +9,7 @@
 # Scan shift: every scan flop takes its chain input.
 set_case_analysis 1 [get_ports scan_en]
 
-source constraints/common.sdc
+source build/eco2/src/constraints/common.sdc
 
 # SCAN PORTS
 # Chains 0 to 5 start and end on clk flops and chains 6 and 7 on pclk flops, so each scan port has one clock. A
