# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2 at 100 MHz. It takes a dual-band pixel stream from
the sensor receiver on its north edge, corrects both bands for dark level and gain, registers
band B to band A by bilinear interpolation at a shift that a correlation tracker updates every
frame, divides A by B, scales by emissivity and inverts the Planck relation through a table. A
temperature for each pixel leaves on the south edge, towards the laser controller, one line
time plus 20 cycles after its pixel arrived. The block has seven SRAMs and 22,296 synthesized
cells (29,084 placed, with the clock tree, repair buffers and antenna diodes).

![Routed layout, cells and macros](runs/route-1.png)

**Status: signed off.** `make signoff` on a clean build gave `SIGNOFF PASS` (29 checks, run
route-1 with `--record`, figures in `runs/signoff.csv`) and every check of the project's passed.
The kit's extra DRC rules are left out of that run, as sign-off does at a release of this size;
in a first whole run with them, five of their six parts finished clean (the well rules after
2 h 5 min) and the part with the latch-up rules LU.c and LU.c1 was stopped unfinished after
2 h 30 min. The RTL is frozen (block specification, RTL
freeze). `signoff/pending` keeps one row: the locked cell count, which misstates the
specification's planned size.

## Targets

| Target (specification) | Measured | Run |
|---|---|---|
| 100 MHz at slow 1.08 V, 125 C, 5 % OCV, setup uncertainty 300 ps | setup slack +1.428 ns (func, slow, extracted) | route-1 |
| Hold closed at slow and fast, uncertainty 50 ps | hold slack +0.027 ns fast, +0.185 ns slow | route-1 |
| Scan shift at 25 MHz | setup slack +5.62 ns slow, hold as func | route-1 |
| Input delay 4.0 ns, output delay 4.5 ns | met in both modes; port registers within 84 ps of the mean clock arrival | route-1 |
| Starting utilisation 54 % | 54.0 % at the floorplan, 56.2 % after tree and repair | place-1, route-1 |
| Outline 4:1, fixed at RTL freeze | die 3,552.48 x 895.86 um (3,182,525 um2), core 3,533.28 x 880.74 um | place-1 |
| Static IR drop 3 % per rail | 0.03 % (0.39 mV) at 31.7 mW on the workload | route-1 |
| Latency one line time plus at most 21 cycles | W + 20 for every pixel | bench-1, route-1 |
| Frame at most 4,352 cycles | 4,131 (first pixel to status word) | bench-1, route-1 |
| No register over 24 loads | 20 on the routed layout | route-1 |
| Output bit-exact against the reference model | 10 bench runs on RTL and, in gate simulation, on both netlists | route-1 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | wires on Metal2 to Metal5, no TopMetal2 shape in the GDS | route-1 |
| About 31,000 cells, LANES 9 or 5 | 22,296 synthesized cells at LANES = 9 | route-1 |

The clock tree has 2.12 to 2.32 ns of latency and 208 ps of skew at the slow corner. Neither SDC
limits clock-path slew, so no slew limit of ours applies; sign-off's clock-pin slew at typical
is 53 ps against 150.

## Running it

The test command, which CI runs, is

    make ci

It runs the sign-off command's bench groups (lock, design, bench, mutants, coverage), synthesis
and the flow through placement with its checks (constraints against the layout, the floorplan
and scan check, equivalence of the placed netlist to the RTL, sign-off's early checks) and the
four-state reset check. `make signoff` rebuilds everything from a clean checkout to GDS and runs
the whole sign-off with the project's own scripts. Stages are redone when the content of their
inputs changes; results go to `build/`.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts, the IHP
SG13G2 kit, Verilator, Yosys, KLayout and OpenROAD, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions and steps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | untimed bit-exact reference model, the bench's scoreboard |
| `tb/` | top-level bench, reset X check, scan shift check |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | flow configuration and the team's floorplan, grid, scan, cloning and clock scripts |
| `scripts/` | project checks and reports (floorplan and scan, fanout, per-stage slack, pictures) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## What was run and what was not

- Run (route-1): the whole sign-off on the routed GDS, both modes at the slow, typical and fast
  corners (timing, electrical, placement, routing, antennas, grid, power, IR drop, DRC without
  the extra rules, LVS, equivalence to the synthesized netlist and to the RTL, gate simulation,
  coverage, mutants, crossings); the project's scan shift simulation through all eight chains,
  the four-state reset check of the RTL and the final netlist, the clock-tree, per-stage slack
  and register fanout reports, the check that the GDS has no TopMetal2; the hand-off views
  (`make views`: GDS, LEF, netlist, SDC by mode, SPEF and Liberty at slow, typical and fast).
- Not finished: the part of the kit's extra DRC rules with the latch-up rules LU.c and LU.c1
  (stopped after 2 h 30 min on one core); its result is unknown.
- Not checked: metal density (the block has no metal fill), the bench with LANES = 5, reset edges
  inside a flip-flop's setup or recovery window. The views' SPEF and Liberty use the flow's
  nominal extraction rules at every corner.
- The TopMetal2 spacing rule (TM2.bR) has nothing to judge: the block draws no TopMetal2.
- The design has one level, so flat timing across a hierarchy does not apply, and the block's
  0.03 % drop leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
