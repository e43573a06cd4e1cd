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
ccc_bank-eco,bench_cycles,11625
ccc_bank-eco,bench_hit_latency_cycles,10
ccc_bank-eco,bench_lookups_per_bank_cycle,1
ccc_bank-eco,cell_area_um2,3824.23
ccc_bank-eco,core_area_um2,12279.4
ccc_bank-eco,die_area_um2,12899.5
ccc_bank-eco,excepted_endpoints,0
ccc_bank-eco,exceptions,2
ccc_bank-eco,hold_slack_ns,0.011187
ccc_bank-eco,period_ns,0.941
ccc_bank-eco,power_mw,134.797
ccc_bank-eco,setup_slack_ns,0.00132
ccc_bank-eco,synth_cells,22155
ccc_bank-eco,timed_endpoints,24874
ccc_bank-eco,wire_length_um,217004
ccc_tlb,bench_cycles,11625
ccc_tlb,bench_hit_latency_cycles,10
ccc_tlb,bench_lookups_per_bank_cycle,1
ccc_tlb,cell_area_um2,3363.21
ccc_tlb,core_area_um2,7940.38
ccc_tlb,die_area_um2,8420.47
ccc_tlb,excepted_endpoints,0
ccc_tlb,exceptions,2
ccc_tlb,hold_slack_ns,0.009316
ccc_tlb,period_ns,0.941
ccc_tlb,power_mw,20.8484
ccc_tlb,setup_slack_ns,0.041658
ccc_tlb,synth_cells,18690
ccc_tlb,timed_endpoints,15456
ccc_tlb,wire_length_um,180142
ccc_top,bench_cycles,11625
ccc_top,bench_hit_latency_cycles,10
ccc_top,bench_lookups_per_bank_cycle,1
ccc_top,cell_area_um2,8759.21
ccc_top,core_area_um2,87500.5
ccc_top,die_area_um2,88235.8
ccc_top,excepted_endpoints,352
ccc_top,exceptions,20
ccc_top,hold_slack_ns,0.004835
ccc_top,max_delays_ns,0.941
ccc_top,period_ns,0.941
ccc_top,power_mw,143.944
ccc_top,setup_slack_ns,0.018657
ccc_top,synth_cells,51613
ccc_top,timed_endpoints,46686
ccc_top,wire_length_um,572600
ccc_top-eco,bench_cycles,11625
ccc_top-eco,bench_hit_latency_cycles,10
ccc_top-eco,bench_lookups_per_bank_cycle,1
ccc_top-eco,cell_area_um2,8774.81
ccc_top-eco,core_area_um2,87500.5
ccc_top-eco,die_area_um2,88235.8
ccc_top-eco,excepted_endpoints,352
ccc_top-eco,exceptions,20
ccc_top-eco,hold_slack_ns,0.004849
ccc_top-eco,max_delays_ns,0.941
ccc_top-eco,period_ns,0.941
ccc_top-eco,power_mw,144.16
ccc_top-eco,setup_slack_ns,0.016396
ccc_top-eco,synth_cells,51615
ccc_top-eco,timed_endpoints,46686
ccc_top-eco,wire_length_um,572620
