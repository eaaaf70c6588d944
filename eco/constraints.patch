diff -ruN a/flow/constraints/rxdsp_common.sdc b/flow/constraints/rxdsp_common.sdc
--- a/flow/constraints/rxdsp_common.sdc
+++ b/flow/constraints/rxdsp_common.sdc
@@ -31,11 +31,13 @@
 set_output_delay {*}$sym_outside -min 0.0 [get_ports ted_*]
 
 # SCAN CHAINS
-# The scan inputs are timed against clk_reg, because one chain starts on the register port's flops.
-# Into clk_sym flops they are crossings under the bound below, which ignores clock latency, so the
-# input delay must not count from the later mean arrival of clk_sym.
-set_input_delay {*}$reg_outside -max 4.0 [get_ports scan_in*]
-set_input_delay {*}$reg_outside -min 0.0 [get_ports scan_in*]
+# Each scan input is timed against the clock of its chain's first flop. Chain 3 starts on register
+# port flops, every other chain on clk_sym flops.
+set_input_delay {*}$reg_outside -max 4.0 [get_ports {scan_in[3]}]
+set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[3]}]
+set sym_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
+set_input_delay {*}$sym_outside -max 4.0 $sym_scan_in
+set_input_delay {*}$sym_outside -min 0.0 $sym_scan_in
 set_output_delay {*}$sym_outside -max 4.0 [get_ports scan_out*]
 set_output_delay {*}$sym_outside -min 0.0 [get_ports scan_out*]
 
@@ -51,15 +53,5 @@
 set_max_delay -ignore_clock_latency 9.615 -from [get_ports {rst_sym_n rst_reg_n}]
 set_false_path -hold -from [get_ports {rst_sym_n rst_reg_n}]
 
-# REGISTER PORT CROSSING
-# The two clocks are asynchronous. Held buses cross flop to flop, qualified by synchronized levels,
-# so every crossing path is bounded to one symbol period and has no hold check. The mode sets the
-# bound: one functional symbol period, or one shift period, where scan_en and the chains that run
-# through clk_reg flops cross between the two tester clocks.
-set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_sym]
-set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sym] -to [get_clocks clk_reg]
-set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_sym]
-set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_reg]
-
 # GRADE
 source build/grade/rxdsp_grade.sdc
diff -ruN a/flow/constraints/rxdsp_func.sdc b/flow/constraints/rxdsp_func.sdc
--- a/flow/constraints/rxdsp_func.sdc
+++ b/flow/constraints/rxdsp_func.sdc
@@ -7,5 +7,12 @@
 set_case_analysis 0 [get_ports test_mode]
 set_case_analysis 0 [get_ports scan_en]
 
-set crossing_bound 9.615
 source [file join [file dirname [info script]] rxdsp_common.sdc]
+
+# REGISTER PORT CROSSING
+# The two clocks are asynchronous. Held buses cross flop to flop, qualified by synchronized levels,
+# so every crossing path is bounded to one symbol period and has no hold check.
+set_max_delay -ignore_clock_latency 9.615 -from [get_clocks clk_reg] -to [get_clocks clk_sym]
+set_max_delay -ignore_clock_latency 9.615 -from [get_clocks clk_sym] -to [get_clocks clk_reg]
+set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_sym]
+set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_reg]
diff -ruN a/flow/constraints/rxdsp_shift.sdc b/flow/constraints/rxdsp_shift.sdc
--- a/flow/constraints/rxdsp_shift.sdc
+++ b/flow/constraints/rxdsp_shift.sdc
@@ -4,9 +4,10 @@
 
 # MODE
 # Shift and capture at 25 MHz: the resets reach the flops directly, and scan_en is a timed input.
+# The tester drives both clock pins from one clock, so the paths between clk_reg and clk_sym are
+# timed for setup and hold like any other; only the reset pins are asynchronous here.
 set_case_analysis 1 [get_ports test_mode]
 
-set crossing_bound 40.0
 source [file join [file dirname [info script]] rxdsp_common.sdc]
 
 # SCAN ENABLE
