name,figure,value
ondatra_chest,bench_eq_latency_cycles,17
ondatra_chest,bench_fit_latency_cycles,2923
ondatra_chest,bench_slot_cycles,99423
ondatra_chest,cell_area_um2,9678.64
ondatra_chest,core_area_um2,41728.9
ondatra_chest,die_area_um2,45400.2
ondatra_chest,excepted_endpoints,1386
ondatra_chest,exceptions,11
ondatra_chest,hold_slack_ns,0.010026
ondatra_chest,max_delays_ns,0.8
ondatra_chest,period_ns,0.909
ondatra_chest,power_mw,72.3502
ondatra_chest,setup_slack_ns,0.033792
ondatra_chest,synth_cells,63592
ondatra_chest,timed_endpoints,71971
ondatra_chest,wire_length_um,572751
ondatra_chest-eco,bench_eq_latency_cycles,17
ondatra_chest-eco,bench_fit_latency_cycles,2923
ondatra_chest-eco,bench_slot_cycles,99423
ondatra_chest-eco,cell_area_um2,9687.94
ondatra_chest-eco,core_area_um2,41728.9
ondatra_chest-eco,die_area_um2,45400.2
ondatra_chest-eco,eco_changed_pct,0.202294
ondatra_chest-eco,excepted_endpoints,1386
ondatra_chest-eco,exceptions,11
ondatra_chest-eco,hold_slack_ns,0.010091
ondatra_chest-eco,max_delays_ns,0.8
ondatra_chest-eco,period_ns,0.909
ondatra_chest-eco,power_mw,72.5377
ondatra_chest-eco,setup_slack_ns,0.026386
ondatra_chest-eco,synth_cells,63592
ondatra_chest-eco,timed_endpoints,71971
ondatra_chest-eco,wire_length_um,572974
