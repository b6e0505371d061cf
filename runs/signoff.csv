name,figure,value
ipw_bank,bench_throughput_pct,100.2
ipw_bank,cell_area_um2,1760.46
ipw_bank,core_area_um2,11855.9
ipw_bank,die_area_um2,12331
ipw_bank,excepted_endpoints,0
ipw_bank,exceptions,3
ipw_bank,hold_slack_ns,0.005327
ipw_bank,period_ns,0.941
ipw_bank,power_mw,41.4595
ipw_bank,setup_slack_ns,0.010765
ipw_bank,synth_cells,10491
ipw_bank,timed_endpoints,10103
ipw_bank,wire_length_um,140502
ipw_bank_eco,bench_throughput_pct,100.2
ipw_bank_eco,cell_area_um2,1764.05
ipw_bank_eco,core_area_um2,11855.9
ipw_bank_eco,die_area_um2,12331
ipw_bank_eco,excepted_endpoints,0
ipw_bank_eco,exceptions,3
ipw_bank_eco,hold_slack_ns,0.006533
ipw_bank_eco,period_ns,0.941
ipw_bank_eco,power_mw,41.4676
ipw_bank_eco,setup_slack_ns,0.010426
ipw_bank_eco,synth_cells,10436
ipw_bank_eco,timed_endpoints,10103
ipw_bank_eco,wire_length_um,142888
ipw_top,bench_read_latency_cycles,6
ipw_top,bench_throughput_pct,100.2
ipw_top,cell_area_um2,7447.78
ipw_top,core_area_um2,148586
ipw_top,die_area_um2,150708
ipw_top,excepted_endpoints,50
ipw_top,exceptions,7
ipw_top,hold_slack_ns,0.00368
ipw_top,multicycles,3
ipw_top,period_ns,0.941
ipw_top,power_mw,368.433
ipw_top,setup_slack_ns,0.003658
ipw_top,synth_cells,37325
ipw_top,timed_endpoints,44233
ipw_top,wire_length_um,940128
