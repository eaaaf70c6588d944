name,figure,value
rxdsp,bench_latency_cycles,80
rxdsp,bench_symbol_error_rate,0
rxdsp,bench_symbols_per_cycle,1
rxdsp,bench_ted_mean,0.3768
rxdsp,bench_ted_sigma,20.6722
rxdsp,cell_area_um2,1.15358e+06
rxdsp,core_area_um2,4.70785e+06
rxdsp,die_area_um2,5.14713e+06
rxdsp,excepted_endpoints,20198
rxdsp,exceptions,9
rxdsp,hold_slack_ns,0.096564
rxdsp,latency_spread_cycles,0
rxdsp,max_delays_ns,49.615
rxdsp,period_ns,9.615
rxdsp,power_mw,279.744
rxdsp,setup_slack_ns,0.073836
rxdsp,synth_cells,102026
rxdsp,timed_endpoints,67783
rxdsp,wire_length_um,5.44392e+06
rxdsp_eco,bench_latency_cycles,80
rxdsp_eco,bench_symbol_error_rate,0
rxdsp_eco,bench_symbols_per_cycle,1
rxdsp_eco,bench_ted_mean,0.3768
rxdsp_eco,bench_ted_sigma,20.6722
rxdsp_eco,cell_area_um2,1.15541e+06
rxdsp_eco,core_area_um2,4.70785e+06
rxdsp_eco,die_area_um2,5.14713e+06
rxdsp_eco,excepted_endpoints,19854
rxdsp_eco,exceptions,9
rxdsp_eco,hold_slack_ns,0.096857
rxdsp_eco,latency_spread_cycles,0
rxdsp_eco,max_delays_ns,9.615
rxdsp_eco,period_ns,9.615
rxdsp_eco,power_mw,279.962
rxdsp_eco,setup_slack_ns,0.102431
rxdsp_eco,synth_cells,102190
rxdsp_eco,timed_endpoints,67755
rxdsp_eco,wire_length_um,5.46174e+06
