name,figure,value
dfe_tile,cell_area_um2,2558
dfe_tile,core_area_um2,4322.8
dfe_tile,die_area_um2,4611.6
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,1
dfe_tile,hold_slack_ns,0.002089
dfe_tile,period_ns,1.2047
dfe_tile,power_mw,8.8885
dfe_tile,setup_slack_ns,0.004649
dfe_tile,synth_cells,19643
dfe_tile,timed_endpoints,6587
dfe_tile,wire_length_um,87280
