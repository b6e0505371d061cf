name,figure,value
ipw_bank,bench_throughput_pct,99.18
ipw_bank,cell_area_um2,1823.43
ipw_bank,core_area_um2,11855.9
ipw_bank,die_area_um2,12331
ipw_bank,excepted_endpoints,0
ipw_bank,exceptions,3
ipw_bank,hold_slack_ns,0.005196
ipw_bank,period_ns,0.941
ipw_bank,power_mw,41.5794
ipw_bank,setup_slack_ns,0.006127
ipw_bank,synth_cells,10491
ipw_bank,timed_endpoints,10103
ipw_bank,wire_length_um,141703
