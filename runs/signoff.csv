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
