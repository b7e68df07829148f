name,figure,value
scilly_icic,bench_symbol_cycles,27825
scilly_icic,cell_area_um2,17060
scilly_icic,core_area_um2,48349.1
scilly_icic,die_area_um2,50295.6
scilly_icic,excepted_endpoints,3038
scilly_icic,exceptions,10
scilly_icic,hold_slack_ns,0.005707
scilly_icic,max_delays_ns,1
scilly_icic,period_ns,1.111
scilly_icic,power_mw,105.156
scilly_icic,setup_slack_ns,0.026872
scilly_icic,synth_cells,100499
scilly_icic,timed_endpoints,63133
scilly_icic,wire_length_um,663545
scilly_icic_eco1,bench_symbol_cycles,27825
scilly_icic_eco1,cell_area_um2,17155.1
scilly_icic_eco1,core_area_um2,48349.1
scilly_icic_eco1,die_area_um2,50295.6
scilly_icic_eco1,eco_cells_changed,4046
scilly_icic_eco1,eco_nets_rerouted,5135
scilly_icic_eco1,excepted_endpoints,3038
scilly_icic_eco1,exceptions,10
scilly_icic_eco1,hold_slack_ns,0.004959
scilly_icic_eco1,max_delays_ns,1
scilly_icic_eco1,period_ns,1.111
scilly_icic_eco1,power_mw,105.515
scilly_icic_eco1,setup_slack_ns,0.026825
scilly_icic_eco1,synth_cells,101046
scilly_icic_eco1,timed_endpoints,63173
scilly_icic_eco1,wire_length_um,673508
scilly_icic_eco2,bench_symbol_cycles,27825
scilly_icic_eco2,cell_area_um2,17161.7
scilly_icic_eco2,core_area_um2,48349.1
scilly_icic_eco2,die_area_um2,50295.6
scilly_icic_eco2,eco_cells_changed,232
scilly_icic_eco2,eco_nets_rerouted,345
scilly_icic_eco2,excepted_endpoints,2996
scilly_icic_eco2,exceptions,10
scilly_icic_eco2,hold_slack_ns,0.005522
scilly_icic_eco2,max_delays_ns,1
scilly_icic_eco2,period_ns,1.111
scilly_icic_eco2,power_mw,105.523
scilly_icic_eco2,setup_slack_ns,0.026947
scilly_icic_eco2,synth_cells,101100
scilly_icic_eco2,timed_endpoints,63194
scilly_icic_eco2,wire_length_um,675716
scilly_icic_q2,bench_symbol_cycles,28035
scilly_icic_q2,cell_area_um2,28333.2
scilly_icic_q2,core_area_um2,65038.2
scilly_icic_q2,die_area_um2,67292.6
scilly_icic_q2,excepted_endpoints,3298
scilly_icic_q2,exceptions,10
scilly_icic_q2,hold_slack_ns,0.004084
scilly_icic_q2,max_delays_ns,1
scilly_icic_q2,period_ns,1.111
scilly_icic_q2,power_mw,131.253
scilly_icic_q2,setup_slack_ns,0.030211
scilly_icic_q2,synth_cells,161748
scilly_icic_q2,timed_endpoints,108881
scilly_icic_q2,wire_length_um,1.03582e+06
