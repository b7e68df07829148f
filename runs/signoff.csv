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
