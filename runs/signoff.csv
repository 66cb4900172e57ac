name,figure,value
vpr,bench_query_cycles,20900
vpr,cell_area_um2,788609
vpr,core_area_um2,6.09451e+06
vpr,die_area_um2,6.22662e+06
vpr,excepted_endpoints,462
vpr,exceptions,17
vpr,hold_slack_ns,0.045951
vpr,max_delays_ns,10
vpr,multicycles,5
vpr,period_ns,10
vpr,power_mw,32.1227
vpr,setup_slack_ns,0.495197
vpr,synth_cells,30931
vpr,timed_endpoints,26593
vpr,wire_length_um,3.30776e+06
vpr_111,bench_query_cycles,20905
vpr_111,cell_area_um2,775482
vpr_111,core_area_um2,6.09451e+06
vpr_111,die_area_um2,6.22662e+06
vpr_111,excepted_endpoints,462
vpr_111,exceptions,17
vpr_111,hold_slack_ns,0.043131
vpr_111,max_delays_ns,9
vpr_111,multicycles,5
vpr_111,period_ns,9
vpr_111,power_mw,34.2838
vpr_111,setup_slack_ns,0.307775
vpr_111,synth_cells,30931
vpr_111,timed_endpoints,26593
vpr_111,wire_length_um,3.27959e+06
vpr_revb,bench_query_cycles,20900
vpr_revb,cell_area_um2,797520
vpr_revb,core_area_um2,6.09451e+06
vpr_revb,die_area_um2,6.22662e+06
vpr_revb,excepted_endpoints,462
vpr_revb,exceptions,17
vpr_revb,hold_slack_ns,0.07187
vpr_revb,max_delays_ns,10
vpr_revb,multicycles,5
vpr_revb,period_ns,10
vpr_revb,power_mw,32.6068
vpr_revb,setup_slack_ns,0.445711
vpr_revb,synth_cells,30931
vpr_revb,timed_endpoints,26593
vpr_revb,wire_length_um,3.39082e+06
vpr_revc,bench_query_cycles,20900
vpr_revc,cell_area_um2,797520
vpr_revc,core_area_um2,6.09451e+06
vpr_revc,die_area_um2,6.22662e+06
vpr_revc,excepted_endpoints,462
vpr_revc,exceptions,17
vpr_revc,hold_slack_ns,0.071805
vpr_revc,max_delays_ns,10
vpr_revc,multicycles,5
vpr_revc,period_ns,10
vpr_revc,power_mw,32.6109
vpr_revc,setup_slack_ns,0.416793
vpr_revc,synth_cells,30904
vpr_revc,timed_endpoints,26593
vpr_revc,wire_length_um,3.39988e+06
