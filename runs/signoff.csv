name,figure,value
dfe_tile,cell_area_um2,2557.39
dfe_tile,core_area_um2,4322.78
dfe_tile,die_area_um2,4611.58
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,1
dfe_tile,hold_slack_ns,0.005872
dfe_tile,period_ns,1.2047
dfe_tile,power_mw,8.91055
dfe_tile,setup_slack_ns,0.00532
dfe_tile,synth_cells,19643
dfe_tile,timed_endpoints,6587
dfe_tile,wire_length_um,87640.1
dfe_top,bench_cycles,3000
dfe_top,bench_latency_cycles,6
dfe_top,bench_symbols_per_cycle,64
dfe_top,cell_area_um2,9525.9
dfe_top,core_area_um2,125063
dfe_top,die_area_um2,126596
dfe_top,excepted_endpoints,0
dfe_top,exceptions,2
dfe_top,hold_slack_ns,0.010242
dfe_top,period_ns,1.2047
dfe_top,power_mw,187.345
dfe_top,setup_slack_ns,0.005089
dfe_top,synth_cells,58205
dfe_top,timed_endpoints,27908
dfe_top,wire_length_um,1.20386e+06
