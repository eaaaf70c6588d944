# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.015 [all_inputs]

source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival clk_sym]
set reg_outside [at_mean_arrival clk_reg]

# ADC AND TRANSMIT SYMBOLS
set_input_delay {*}$sym_outside -max 3.4 [get_ports adc_data*]
set_input_delay {*}$sym_outside -min 0.0 [get_ports adc_data*]
set_input_delay {*}$sym_outside -max 4.3 [get_ports tx_sym*]
set_input_delay {*}$sym_outside -min 0.0 [get_ports tx_sym*]

# DECIDED SYMBOLS
set_output_delay {*}$sym_outside -max 4.3 [get_ports {rx_sym* rx_valid}]
set_output_delay {*}$sym_outside -min 0.0 [get_ports {rx_sym* rx_valid}]

# TIMING ERROR
set_output_delay {*}$sym_outside -max 3.8 [get_ports ted_*]
set_output_delay {*}$sym_outside -min 0.0 [get_ports ted_*]

# SCAN CHAINS
# The scan inputs are timed against clk_reg, because one chain starts on the register port's flops.
# Into clk_sym flops they are crossings under the bound below, which ignores clock latency, so the
# input delay must not count from the later mean arrival of clk_sym.
set_input_delay {*}$reg_outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$reg_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sym_outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$sym_outside -min 0.0 [get_ports scan_out*]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# RESETS
# Both resets are asserted asynchronously and released through the reset synchronizers, and in test
# mode they clear the flops directly. Their paths are bounded to one symbol period and have no hold check.
set_max_delay -ignore_clock_latency 9.615 -from [get_ports {rst_sym_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_sym_n rst_reg_n}]

# REGISTER PORT CROSSING
# The two clocks are asynchronous. Held buses cross flop to flop, qualified by synchronized levels,
# so every crossing path is bounded to one symbol period and has no hold check. The mode sets the
# bound: one functional symbol period, or one shift period, where scan_en and the chains that run
# through clk_reg flops cross between the two tester clocks.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_sym]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sym] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_sym]
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_reg]

# GRADE
source build/grade/rxdsp_grade.sdc
