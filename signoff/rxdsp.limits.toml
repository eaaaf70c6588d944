kind = "block"
kit = "sky130hd"
cells = 180000                 # twice the planned 90,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = ["clk_sym"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.29]
[[timing.clock]]
name = ["clk_sym"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]
[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
against = "mean"
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
against = "mean"
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
against = "mean"
[[timing.port]]
name = ["ted_*"]
modes = ["func"]
output_ns = [0.0, 3.8]
against = "mean"
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "mean"
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0
[[goal]]
figure = "bench_max_latency_cycles"
max = 96
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: the frozen netlist's 2.632 mm2 of cells and SRAMs at 56% starting
# utilization give a 4.70 mm2 core, and with its ring margin a 3:2 die of 5.147 mm2.
[[goal]]
figure = "die_area_um2"
max = 5150000
