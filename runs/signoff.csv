name,figure,value
crepe_tip,bench_frame_cycles,4131
crepe_tip,bench_latency_excess_cycles,20
crepe_tip,cell_area_um2,475825
crepe_tip,core_area_um2,3.1119e+06
crepe_tip,die_area_um2,3.18252e+06
crepe_tip,excepted_endpoints,12
crepe_tip,exceptions,8
crepe_tip,hold_slack_ns,0.08019
crepe_tip,max_delays_ns,10
crepe_tip,period_ns,10
crepe_tip,power_mw,30.8188
crepe_tip,setup_slack_ns,1.39988
crepe_tip,synth_cells,22321
crepe_tip,timed_endpoints,15801
crepe_tip,wire_length_um,1.67908e+06
