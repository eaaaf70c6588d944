# CLOCKS
create_clock -name clk_sym -period 40.0 [get_ports clk_sym]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# MODE
# Shift and capture at 25 MHz: the resets reach the flops directly, and scan_en is a timed input.
set_case_analysis 1 [get_ports test_mode]

set crossing_bound 40.0
source [file join [file dirname [info script]] rxdsp_common.sdc]

# SCAN ENABLE
set_input_delay {*}$sym_outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$sym_outside -min 0.0 [get_ports scan_en]
