run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,note
synth-1,2026-12-25,synthesis,-1.994,,,,,363867,,first full RTL; 22303 cells (21984 without buffers); 3522 flops; slack by ideal clocks before repair; the estimate meets 10 ns by 0.02 ns; outline derived from it
synth-2,2026-12-25,synthesis,-1.931,-285.47,,,,364626,,RTL of place-1; 22609 cells (22172 without buffers); 3476 flops; slack by ideal clocks before repair; the estimate meets 10 ns by 0.04 ns
place-1,2026-12-25,placement,1.245,0.000,,,,450291,54.9,slow func at ideal clocks with 5 % OCV and 0.3 ns uncertainty; scan flops and clock gates in; 74 register copies; eight chains of 438 to 451 flops
