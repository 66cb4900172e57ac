name,figure,value
vpr,bench_query_cycles,20887
vpr,cell_area_um2,768128
vpr,core_area_um2,6.21025e+06
vpr,die_area_um2,6.34268e+06
vpr,excepted_endpoints,330
vpr,exceptions,15
vpr,hold_slack_ns,-0.19782
vpr,max_delays_ns,10
vpr,period_ns,10
vpr,setup_slack_ns,-0.387981
vpr,synth_cells,30960
vpr,timed_endpoints,26425
vpr,wire_length_um,3.28069e+06
