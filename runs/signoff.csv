name,figure,value
mac_quad,bench_factor_cycles,3521
mac_quad,bench_update_cycles,32
mac_quad,cell_area_um2,207072
mac_quad,core_area_um2,365450
mac_quad,die_area_um2,381356
mac_quad,excepted_endpoints,0
mac_quad,exceptions,1
mac_quad,hold_slack_ns,0.071893
mac_quad,period_ns,12
mac_quad,power_mw,24.6672
mac_quad,setup_slack_ns,0.166333
mac_quad,synth_cells,25801
mac_quad,timed_endpoints,11246
mac_quad,wire_length_um,1.26212e+06
