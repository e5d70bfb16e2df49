name,figure,value
ilv_quadrant,bench_halfiter_cycles,428
ilv_quadrant,bench_recursion_units,16
ilv_quadrant,cell_area_um2,5375.65
ilv_quadrant,core_area_um2,17063.6
ilv_quadrant,die_area_um2,17634
ilv_quadrant,excepted_endpoints,0
ilv_quadrant,exceptions,2
ilv_quadrant,hold_slack_ns,0.006212
ilv_quadrant,period_ns,0.888
ilv_quadrant,power_mw,182.045
ilv_quadrant,setup_slack_ns,0.006516
ilv_quadrant,synth_cells,32590
ilv_quadrant,timed_endpoints,27600
ilv_quadrant,wire_length_um,339682
jerboa_ilv,bench_halfiter_cycles,428
jerboa_ilv,bench_recursion_units,16
jerboa_ilv,cell_area_um2,4494.75
jerboa_ilv,core_area_um2,95617
jerboa_ilv,die_area_um2,95917.1
jerboa_ilv,excepted_endpoints,1293
jerboa_ilv,exceptions,15
jerboa_ilv,halfiter_fill_cycles,44
jerboa_ilv,hold_slack_ns,0.003435
jerboa_ilv,max_delays_ns,0.888
jerboa_ilv,period_ns,0.888
jerboa_ilv,power_mw,307.028
jerboa_ilv,setup_slack_ns,0.004791
jerboa_ilv,synth_cells,24993
jerboa_ilv,timed_endpoints,27197
jerboa_ilv,wire_length_um,626825
