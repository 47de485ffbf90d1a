name,figure,value
crepe_tip,bench_frame_cycles,4131
crepe_tip,bench_latency_excess_cycles,20
crepe_tip,cell_area_um2,497608
crepe_tip,core_area_um2,3.1119e+06
crepe_tip,die_area_um2,3.18252e+06
crepe_tip,excepted_endpoints,12
crepe_tip,exceptions,8
crepe_tip,hold_slack_ns,0.071236
crepe_tip,max_delays_ns,10
crepe_tip,period_ns,10
crepe_tip,power_mw,30.5569
crepe_tip,setup_slack_ns,2.68412
crepe_tip,synth_cells,22625
crepe_tip,timed_endpoints,15801
crepe_tip,wire_length_um,1.66517e+06
crepe_tip_125,bench_frame_cycles,4131
crepe_tip_125,bench_latency_excess_cycles,20
crepe_tip_125,cell_area_um2,497608
crepe_tip_125,core_area_um2,3.1119e+06
crepe_tip_125,die_area_um2,3.18252e+06
crepe_tip_125,excepted_endpoints,12
crepe_tip_125,exceptions,8
crepe_tip_125,hold_slack_ns,0.071236
crepe_tip_125,max_delays_ns,8
crepe_tip_125,period_ns,8
crepe_tip_125,power_mw,38.1937
crepe_tip_125,setup_slack_ns,0.684124
crepe_tip_125,synth_cells,22625
crepe_tip_125,timed_endpoints,15801
crepe_tip_125,wire_length_um,1.66517e+06
