# CLOCKS
create_clock -name clk_sym -period 9.615 [get_ports clk_sym]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# MODE
# Functional mode: the scan chains and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set crossing_bound 9.615
source [file join [file dirname [info script]] rxdsp_common.sdc]
