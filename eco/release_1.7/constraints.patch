diff -ruN a/constraints/flow.sdc b/constraints/flow.sdc
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -2,8 +2,8 @@
 create_clock -name clk -period 1000 [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
 
-source build/eco2/src/constraints/common.sdc
-source build/eco2/src/constraints/core_ports.sdc
+source build/eco3/src/constraints/common.sdc
+source build/eco3/src/constraints/core_ports.sdc
 
 # TEST AND SCAN PORTS
 # test_mode and scan_en stay free here, so that layout times the scan paths and repairs their hold. Holding test_mode
diff -ruN a/constraints/flow_1g2.sdc b/constraints/flow_1g2.sdc
--- a/constraints/flow_1g2.sdc
+++ b/constraints/flow_1g2.sdc
@@ -3,8 +3,8 @@
 create_clock -name clk -period 833 [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
 
-source build/eco2/src/constraints/common.sdc
-source build/eco2/src/constraints/core_ports.sdc
+source build/eco3/src/constraints/common.sdc
+source build/eco3/src/constraints/core_ports.sdc
 
 # TEST AND SCAN PORTS
 # test_mode and scan_en stay free here, so that layout times the scan paths and repairs their hold. Holding test_mode
diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -6,8 +6,8 @@
 # Functional mode: every clock gate follows its enable and every scan flop takes its D input.
 set_case_analysis 0 [get_ports {test_mode scan_en}]
 
-source build/eco2/src/constraints/common.sdc
-source build/eco2/src/constraints/core_ports.sdc
+source build/eco3/src/constraints/common.sdc
+source build/eco3/src/constraints/core_ports.sdc
 
 # SCAN PORTS
 # The chains are stitched in layout. In the synthesised netlist the scan ports reach nothing, and these exceptions
diff -ruN a/constraints/func_1g2.sdc b/constraints/func_1g2.sdc
--- a/constraints/func_1g2.sdc
+++ b/constraints/func_1g2.sdc
@@ -7,8 +7,8 @@
 # Functional mode: every clock gate follows its enable and every scan flop takes its D input.
 set_case_analysis 0 [get_ports {test_mode scan_en}]
 
-source build/eco2/src/constraints/common.sdc
-source build/eco2/src/constraints/core_ports.sdc
+source build/eco3/src/constraints/common.sdc
+source build/eco3/src/constraints/core_ports.sdc
 
 # SCAN PORTS
 # The chains are stitched in layout. In the synthesised netlist the scan ports reach nothing, and these exceptions
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -9,7 +9,7 @@
 # Scan shift: every scan flop takes its chain input.
 set_case_analysis 1 [get_ports scan_en]
 
-source build/eco2/src/constraints/common.sdc
+source build/eco3/src/constraints/common.sdc
 
 # SCAN PORTS
 # Chains 0 to 5 start and end on clk flops and chains 6 and 7 on pclk flops, so each scan port has one clock. A
