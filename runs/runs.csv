run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,note
synth-1,2026-12-25,synthesis,-1.994,,,,,363867,,first full RTL; 22303 cells (21984 without buffers); 3522 flops; slack by ideal clocks before repair; the estimate meets 10 ns by 0.02 ns; outline derived from it
synth-2,2026-12-25,synthesis,-1.931,-285.47,,,,364626,,RTL of place-1; 22609 cells (22172 without buffers); 3476 flops; slack by ideal clocks before repair; the estimate meets 10 ns by 0.04 ns
place-1,2026-12-25,placement,1.245,0.000,,,,450291,54.9,slow func at ideal clocks with 5 % OCV and 0.3 ns uncertainty; scan flops and clock gates in; 74 register copies; eight chains of 438 to 451 flops
cts-1,2026-12-25,clock tree,1.42,0.000,0.10,,,462222,55.3,993 clock buffers; latency 2.06 to 2.21 ns and 152 ps skew at placement estimates; 8 sinks a leaf; buffers 400 um apart; 150 ps skew bound; repair at both corners with 0.1 ns hold margin
grt-1,2026-12-25,global route,1.450,0.000,0.10,0,,490053,56.2,no overflow after 5 extra rounds (4639 tracks over at first); tightest area 95 %; 1026 SRAM diodes before and 20 repair diodes after; 138 buffers and 68 hold buffers
route-1,2026-12-25,detailed route and ECO,1.436,0.000,0.044,0,0,490064,56.2,extracted wires at both corners; no router violation and no antenna; ECO found nothing to repair; fill cells without decap; Metal2 to Metal5 only
signoff-1,2026-12-25,sign-off,1.428,0.000,0.027,0,0,490064,56.2,make signoff: SIGNOFF PASS with 29 checks passed and the kit's extra DRC rules left out as at a release; worst hold is the line buffer's SRAM write address at the fast corner; 31.7 mW; project checks all pass
route-2,2026-12-26,ECO at sign-off RC,1.428,0.000,0.091,0,0,491695,56.3,ECO and final reports extract as sign-off does (maximum RC at slow and minimum at fast) and equal its slack at every corner and mode; 50 ps hold margin added 219 delay cells at SRAM inputs; 1694 hold buffers in all; chip fill costs 16 ps setup and at most 30 ps hold at one endpoint
signoff-2,2026-12-26,sign-off,1.428,0.000,0.091,0,0,491695,56.3,make signoff SIGNOFF_FLAGS=--record on a clean clone of 4b09776: SIGNOFF PASS with 30 checks passed and the extra DRC rules left out as at a release; project checks all pass; 29303 placed cells; 31.8 mW; drop 0.035 %
release-1,2026-12-26,release,1.428,0.000,0.091,0,0,491695,56.3,release 1.0 (commit 51f0c37): make signoff with --release on a clean clone; SIGNOFF PASS with 31 checks; every project check and the views check pass; 53 min
route-3,2026-12-26,clock schedule and ECO,1.392,0.000,0.090,0,0,465444,55.4,SRAMs clocked from a spine of their own and leading the registers by 0.98 to 1.73 ns at slow; register tree rooted at a trunk along the map's channel; tree without buffers above size 8; 838 clock buffers (993 before); 151 hold buffers (1694 before); ECO sizes the reset input's repeaters; clock network 4.83 mW at typical (5.59 before); fill takes 64 ps of hold at slow from SRAM read paths (check open)
signoff-3,2026-12-26,sign-off,1.392,0.000,0.090,0,0,465444,55.4,make signoff SIGNOFF_FLAGS=--record on a clean clone of e757c5a: SIGNOFF PASS with 30 checks passed and the extra DRC rules left out as at a release; project checks pass but fill-timing; 27676 placed cells; 30.70 mW; drop 0.041 %; 67 min
release-2,2026-12-26,release,1.392,0.000,0.090,0,0,465444,55.4,release 1.1 (commit be12031): make signoff with --release on a clean clone; SIGNOFF PASS with 31 checks; every project check and the views check pass but fill-timing (open as listed); 57 min
route-4,2026-12-26,spare cells and clock rules,1.400,0.000,0.080,0,0,475825,55.8,39 spare clusters (741 cells and 9624 um2 with their ties; every placed cell within 142 um of a complete cluster); routing rules on every clock net (931 nets); ECO per mode on its own constraints behind the routed parasitics agreeing with the final report to 1 ps; hold aim 50 ps; no hold repair after the tree; reset synchronizer beside rst_n (shift 6.029 ns); 22 hold buffers; 869 clock buffers; clock network 4.96 mW at typical (target 4.83 missed); fill takes 66.2 ps of hold at slow (check open)
eco-1,2026-12-26,metal-only ECO trial,1.400,0.000,0.080,0,0,,,two spare inverters in series on u_config.write_payload_q[10] of route-4; 4 nets routed again; layers below Metal1 equal to the base's; equivalent to the RTL; slack within 0.1 ps of the base's; whole sign-off on its layout in eco-1
signoff-4,2026-12-26,sign-off,1.400,0.000,0.080,0,0,475825,55.8,make signoff SIGNOFF_FLAGS=--record on a clean clone of 5c8a793: SIGNOFF PASS with 30 checks passed and the extra DRC rules left out as at a release; project checks pass but fill-timing; 28407 placed cells; 30.81 mW; drop 0.048 %; 66 min
release-3,2026-12-26,release,1.400,0.000,0.080,0,0,475825,55.8,release 1.2 (commit d8fb4fd): make signoff with --release on a clean clone; SIGNOFF PASS with 31 checks; every project check and the views check pass but fill-timing (open as listed); 79 min beside other runs
eco-2,2026-12-26,metal-only change of function,1.400,0.000,0.080,0,0,475825,55.8,release 1.3 monitor mode on release 1.2's rebuilt base from eco/changes.txt: 11 spare cells (2 flops spliced into chains 0 and 2; 9 gates) in clusters 12 14 16 18 19; 39 nets routed again; frozen table and base layers equal; patched RTL equivalent to the changed netlist and the held netlist to release 1.2's; scan 443/447/452/440/437/439/443/452; spare reach within every bar; spread 250 ps; power 30.18 mW at typical; fill 66.1 ps (open)
signoff-5,2026-12-27,sign-off,1.400,0.000,0.080,0,0,475825,55.8,make signoff SIGNOFF_FLAGS=--record on the changed layout of release 1.3 (eco/crepe_tip.toml; the base rebuilt earlier in the same build): SIGNOFF PASS with 31 checks; frozen table passed with 0 cells added moved resized or removed and 39 nets rerouted; project checks pass but eco-fill-timing (open as listed); 30.82 mW; drop 0.048 %; 86 min
release-4,2026-12-27,release,1.400,0.000,0.080,0,0,475825,55.8,release 1.3 (commit dc384ac): make signoff on a clean clone rebuilt release 1.2's base (digest equal) and made the change; SIGNOFF PASS with --release on eco/crepe_tip.toml (32 checks; record 17 of 17); every project check passes but eco-fill-timing (open as listed); GDS equal to eco-2's record by record but for the time stamps; 91 min beside two DRC runs
place-2,2026-12-27,placement,-0.315,,,,,460245,55,release 2.0 RTL (monitor folded in) synthesized and placed at 8 ns under the 125 MHz grade's func constraints at ideal clocks: worst stage the map's SRAM read (no lead at ideal clocks); tracker +0.432 ratio +0.478 registration +0.466 egress +0.746; synthesized at 10 ns the same RTL placed at -0.519 (tracker -0.415 ratio -0.390); 22625 synthesized cells; RTL frozen for 2.0; scan_en paths under the flow's constraints -2.252 before and +17.748 after
bench-3,2026-12-27,bench,,,,,,,,release 2.0 RTL: sign-off's bench groups at both lane counts (125 MHz configuration) and the bench at 100 MHz all pass; lines and branches 100 %; mutants 96.7 % with the two known survivors; the four monitor survivors proved; survivor proofs by hand 34 passed 0 failed
route-5,2026-12-27,layout at 8 ns,0.684,0.000,0.071,0,0,497608,56.45,release 2.0 kept layout (trunk repeaters 200 um apart; SRAM spine of buf_8 from the port; 119 spare clusters for Manhattan reach of 115 um): 100 MHz setup 2.684; shift 4.578; spread 221 ps; SRAM leads 0.49 to 0.87 ns at fast; 21 hold buffers none at SRAM pins; clock network 5.83 mW at 125 MHz and 4.67 mW at 100 MHz; sign-off power 38.19 and 30.56 mW; fill takes 79.0 ps (open); nine tries
eco-3,2026-12-27,metal-only ECO trial,0.684,0.000,0.071,0,0,497608,56.45,two spare inverters on u_config.write_payload_q[10] on release 2.0's layout: spares of cluster c42; 4 nets routed again; equivalent; base layers equal; slack unchanged at 8 ns; every spare function within its bar after the change; the whole sign-off on the changed layout (125 MHz configuration) SIGNOFF PASS with 31 checks
signoff-6,2026-12-27,sign-off,2.684,0.000,0.071,0,0,497608,56.45,100 MHz grade on release 2.0's layout: signoff run signoff/crepe_tip.toml --record: SIGNOFF PASS with 30 checks; 30.56 mW; drop 0.036 %; 32 min
signoff-7,2026-12-27,sign-off,0.684,0.000,0.071,0,0,497608,56.45,125 MHz grade on release 2.0's layout: make signoff SIGNOFF_GRADES=125 SIGNOFF_FLAGS=--record: SIGNOFF PASS with 30 checks; project checks pass but fill-timing (open as listed); 38.19 mW; drop 0.045 %; 81 min
release-5,2026-12-27,release,0.684,0.000,0.071,0,0,497608,56.45,release 2.0 (commit 2d12369) at 125 MHz: make signoff SIGNOFF_GRADES=125 on a clean clone rebuilt route-5's layout (DEF and netlist byte-equal; GDS equal but for time stamps); SIGNOFF PASS with --release on signoff/crepe_tip_125.toml (31 checks; record 17 of 17); every project check passes but fill-timing (open as listed); 91 min beside release-6 and the whole DRC deck; the kit's whole DRC deck (make drc-full) on its GDS: every part 0 errors including LU.c and LU.c1 in 13432 s
release-6,2026-12-27,release,2.684,0.000,0.071,0,0,497608,56.45,release 2.0 (commit 2d12369) at 100 MHz: make signoff SIGNOFF_GRADES=100 on a second clean clone; the same layout; SIGNOFF PASS with --release on signoff/crepe_tip.toml (31 checks; record 17 of 17); every project check passes but fill-timing (open as listed); 91 min
bench-1,2026-12-25,bench,,,,,,,,first bench coverage and mutant runs on the full RTL: all ten runs pass against the model cycle-exact (record added to this table later)
bench-2,2026-12-26,bench,,,,,,,,tracker ties; survivors of three mutant draws answered by new cases or proofs; the tracker at LANES = 5 first run (record added to this table later)
fill-1,2026-12-26,fill timing,,,,,,,,the chip's metal fill over route-2's final layout timed in both modes at three corners (record added to this table later)
views-1,2026-12-26,views,,,,,,,,hand-off views at the sign-off corners written and checked against the layout (record added to this table later)
digest-1,2026-12-27,digest,,,,,,,,release 2.0's netlist DEF GDS layers and flow inputs digested from release-5's clean-clone build; each comparison seen to fail on a changed input
place-3,2026-12-27,placement,0.863,,,,,501863,55.4,crepe_tip_8k first synthesis 23207 cells (3618 flops); outline 3327.36 x 1474.20 at 54.00 % starting utilisation; arrangement A kept (trial B 0.648 ns and 4.8 % more wire); RTL frozen
bench-4,2026-12-27,bench,,,,,,,,"one bench for both blocks; crepe_tip unchanged at both grades; crepe_tip_8k 12 runs pass, frame 8227 cycles, latency W + 20, coverage 100 %, mutants 29/30 and 20/20"
route-6,2026-12-27,final,0.749,0,0.074,0,0,,,crepe_tip_8k try 3 kept (tries 1 and 2 at 0.945 and 0.912 ns; try 2 missed the spare bars at the SRAM spine); spread 258 ps; 38.98 mW and clock 6.43 mW at typical; drop 0.039 %; fill check 46.5 ps; 24 hold buffers none at an SRAM pin
eco-4,2026-12-27,metal eco,,,,,,,,crepe_tip_8k trial with two inverters on u_config.write_payload_q[10]; base layers equal; equivalent; spares within bars; chains shift
signoff-8,2026-12-27,sign-off,0.749,,0.074,,0,509493,,crepe_tip_8k --record on route-6 try 3: SIGNOFF PASS 30 checks; 39.82 mW at typical
proof-1,2026-12-27,formal,,,,,,,,"crepe_tip_8k map unit: no bank access in consecutive cycles and capture at the second edge after the read, PASS in 146 s (abc pdr, z3); three bad copies fail"
release-7,2026-12-27,sign-off,,,,,,,,--release from clean clones: crepe_tip 125 and 100 MHz (0d45962) and crepe_tip_8k (8d74a41) each SIGNOFF PASS with 31 checks; crepe_tip equal to release 2.0's digest
bench-5,2026-12-28,bench,,,,,,,,tracker fit on an axis on which the peak is not offset: a hot spot 0.30 px right and 0.50 px down settles at s_x 298 and s_y 511 in crepe_tip at 9 and 5 lanes and in crepe_tip_8k (s_x 0 before the mend); degenerate fits and a wide denominator in the tracker run; lines and branches 100 %; mutants 29/30 and 19/20 with the two known survivors; 14 hand mutants of the new logic caught
route-7,2026-12-28,layout at 8 ns,0.683,0.000,0.071,0,0,498744,56.49,crepe_tip release 2.1 (tracker fit on an axis where the peak is not offset; reset root never copied): one try; 100 MHz setup 2.683; shift 4.587; spread 212 ps; 24 hold buffers none at an SRAM pin; clock network 6.02 mW at 125 MHz and 4.81 mW at 100 MHz; 113 spare clusters; fill takes 59.4 ps (open)
route-7,2026-12-28,layout at 8 ns,0.876,0.000,0.066,0,0,509057,55.50,crepe_tip_8k with the same mends: try 1 missed the spare reach at the Planck table's SRAM clock tap (190 um over 180); try 2 kept with the taps counted as occupied; spread 237 ps; 120 hold buffers none at an SRAM pin; clock network 6.07 mW; drop 0.054 %; fill takes 59.7 ps (listed)
signoff-9,2026-12-28,sign-off,0.683,,0.071,,0,498744,,--record on route-7: crepe_tip_125 and crepe_tip SIGNOFF PASS 30 checks each (38.54 and 30.83 mW at typical; setup 0.683 and 2.683 ns); crepe_tip_8k SIGNOFF PASS 30 checks (setup 0.876 ns; hold 0.065 ns; 39.30 mW)
eco-5,2026-12-28,metal eco,,,,,,,,trial with two inverters on u_config.write_payload_q[10] on route-7's layouts of both blocks: base layers equal; equivalent; spare bars kept; chains shift; sign-off's routing antenna drc and lvs pass on both
release-8,2026-12-28,release,0.683,0.000,0.071,0,0,498744,56.49,release 2.1 (commit 75acc16): make signoff from clean clones; crepe_tip_125 and crepe_tip SIGNOFF PASS with --release (31 checks each; record 17 of 17) with the rebuild equal to release 2.1's digest; crepe_tip_8k SIGNOFF PASS with --release (31 checks; record 18 of 18); every project check passes but fill-timing of both blocks (listed); 100 and 86 min side by side; the kit's whole DRC deck on release 2.1's GDS: every part 0 errors including LU.c and LU.c1 in 11614 s
