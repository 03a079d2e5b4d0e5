name,figure,value
ondatra_chest,bench_eq_latency_cycles,17
ondatra_chest,bench_fit_latency_cycles,2923
ondatra_chest,bench_slot_cycles,99423
ondatra_chest,cell_area_um2,9197.06
ondatra_chest,core_area_um2,41728.9
ondatra_chest,die_area_um2,45400.2
ondatra_chest,excepted_endpoints,920
ondatra_chest,exceptions,8
ondatra_chest,hold_slack_ns,0.009726
ondatra_chest,max_delays_ns,0.909
ondatra_chest,period_ns,0.909
ondatra_chest,power_mw,97.8072
ondatra_chest,setup_slack_ns,0.046384
ondatra_chest,synth_cells,61227
ondatra_chest,timed_endpoints,41586
ondatra_chest,wire_length_um,542449
ondatra_chest-eco,bench_eq_latency_cycles,17
ondatra_chest-eco,bench_fit_latency_cycles,2923
ondatra_chest-eco,bench_slot_cycles,99423
ondatra_chest-eco,cell_area_um2,9199.62
ondatra_chest-eco,core_area_um2,41728.9
ondatra_chest-eco,die_area_um2,45400.2
ondatra_chest-eco,eco_changed_pct,0.0676055
ondatra_chest-eco,excepted_endpoints,920
ondatra_chest-eco,exceptions,8
ondatra_chest-eco,hold_slack_ns,0.010013
ondatra_chest-eco,max_delays_ns,0.909
ondatra_chest-eco,period_ns,0.909
ondatra_chest-eco,power_mw,97.997
ondatra_chest-eco,setup_slack_ns,0.037821
ondatra_chest-eco,synth_cells,61227
ondatra_chest-eco,timed_endpoints,41586
ondatra_chest-eco,wire_length_um,542475
ondatra_chest-meco,bench_eq_latency_cycles,17
ondatra_chest-meco,bench_fit_latency_cycles,2923
ondatra_chest-meco,bench_slot_cycles,99423
ondatra_chest-meco,cell_area_um2,9199.62
ondatra_chest-meco,core_area_um2,41728.9
ondatra_chest-meco,die_area_um2,45400.2
ondatra_chest-meco,excepted_endpoints,924
ondatra_chest-meco,exceptions,8
ondatra_chest-meco,hold_slack_ns,0.010013
ondatra_chest-meco,max_delays_ns,0.909
ondatra_chest-meco,meco_cells_changed,0
ondatra_chest-meco,period_ns,0.909
ondatra_chest-meco,power_mw,97.9964
ondatra_chest-meco,setup_slack_ns,0.037821
ondatra_chest-meco,synth_cells,61677
ondatra_chest-meco,timed_endpoints,41586
ondatra_chest-meco,wire_length_um,543212
