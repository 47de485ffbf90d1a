name,figure,value
crepe_tip,bench_frame_cycles,4131
crepe_tip,bench_latency_excess_cycles,20
crepe_tip,cell_area_um2,498744
crepe_tip,core_area_um2,3.1119e+06
crepe_tip,die_area_um2,3.18252e+06
crepe_tip,excepted_endpoints,12
crepe_tip,exceptions,8
crepe_tip,hold_slack_ns,0.071277
crepe_tip,max_delays_ns,10
crepe_tip,period_ns,10
crepe_tip,power_mw,30.8302
crepe_tip,setup_slack_ns,2.68252
crepe_tip,synth_cells,22675
crepe_tip,timed_endpoints,15813
crepe_tip,wire_length_um,1.7043e+06
crepe_tip_125,bench_frame_cycles,4131
crepe_tip_125,bench_latency_excess_cycles,20
crepe_tip_125,cell_area_um2,498744
crepe_tip_125,core_area_um2,3.1119e+06
crepe_tip_125,die_area_um2,3.18252e+06
crepe_tip_125,excepted_endpoints,12
crepe_tip_125,exceptions,8
crepe_tip_125,hold_slack_ns,0.071277
crepe_tip_125,max_delays_ns,8
crepe_tip_125,period_ns,8
crepe_tip_125,power_mw,38.5354
crepe_tip_125,setup_slack_ns,0.682522
crepe_tip_125,synth_cells,22675
crepe_tip_125,timed_endpoints,15813
crepe_tip_125,wire_length_um,1.7043e+06
crepe_tip_8k,bench_frame_cycles,8227
crepe_tip_8k,bench_latency_excess_cycles,20
crepe_tip_8k,cell_area_um2,509057
crepe_tip_8k,core_area_um2,4.82687e+06
crepe_tip_8k,die_area_um2,4.90519e+06
crepe_tip_8k,excepted_endpoints,460
crepe_tip_8k,exceptions,10
crepe_tip_8k,hold_slack_ns,0.065472
crepe_tip_8k,max_delays_ns,8
crepe_tip_8k,multicycles,3
crepe_tip_8k,period_ns,8
crepe_tip_8k,power_mw,39.3002
crepe_tip_8k,setup_slack_ns,0.875668
crepe_tip_8k,synth_cells,23324
crepe_tip_8k,timed_endpoints,16377
crepe_tip_8k,wire_length_um,1.81715e+06
