name,figure,value
ccc_bank,bench_cycles,11625
ccc_bank,bench_hit_latency_cycles,10
ccc_bank,bench_lookups_per_bank_cycle,1
ccc_bank,cell_area_um2,3785.46
ccc_bank,core_area_um2,12279.4
ccc_bank,die_area_um2,12899.5
ccc_bank,excepted_endpoints,0
ccc_bank,exceptions,2
ccc_bank,hold_slack_ns,0.011416
ccc_bank,period_ns,0.941
ccc_bank,power_mw,134.701
ccc_bank,setup_slack_ns,0.000222
ccc_bank,synth_cells,21679
ccc_bank,timed_endpoints,24874
ccc_bank,wire_length_um,203945
