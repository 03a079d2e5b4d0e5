name,figure,value
ondatra_chest,bench_eq_latency_cycles,17
ondatra_chest,bench_fit_latency_cycles,2914
ondatra_chest,bench_slot_cycles,99351
ondatra_chest,cell_area_um2,14771.5
ondatra_chest,core_area_um2,50122.9
ondatra_chest,die_area_um2,54138.1
ondatra_chest,excepted_endpoints,920
ondatra_chest,exceptions,8
ondatra_chest,hold_slack_ns,0.006067
ondatra_chest,max_delays_ns,0.909
ondatra_chest,period_ns,0.909
ondatra_chest,power_mw,107.127
ondatra_chest,setup_slack_ns,0.035999
ondatra_chest,synth_cells,90387
ondatra_chest,timed_endpoints,74470
ondatra_chest,wire_length_um,689229
