# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2 at 100 MHz. It takes a dual-band pixel stream from
the sensor receiver on its north edge, corrects both bands for dark level and gain, registers
band B to band A by bilinear interpolation at a shift that a correlation tracker updates every
frame, divides A by B, scales by emissivity and inverts the Planck relation through a table. A
temperature for each pixel leaves on the south edge, towards the laser controller, one line
time plus 20 cycles after its pixel arrived. The block has seven SRAMs and about 22,600 cells.

![Placed layout](runs/place-1.png)

**Status: not signed off.** The design is synthesized and placed on its floorplan; the clock
tree, routing and the whole sign-off run are in progress. Open items stand in
`signoff/pending`.

## Targets

| Target (specification) | Measured | Run |
|---|---|---|
| 100 MHz at slow 1.08 V, 125 C, 5 % OCV, setup uncertainty 300 ps | placed WNS +1.245 ns, TNS 0 (ideal clocks) | place-1 |
| Hold closed at fast, uncertainty 50 ps | not measured yet (no clock tree) | |
| Scan shift 25 MHz | placed WNS +6.95 ns in shift (ideal clocks) | place-1 |
| Input delay 4.0 ns, output delay 4.5 ns | in both SDCs, from the mean clock arrival | place-1 |
| Starting utilisation 54 % | 54.0 % at the floorplan, 54.9 % placed | place-1 |
| Outline 4:1, fixed at RTL freeze | die 3,552.48 x 895.86 um, core 3,533.28 x 880.74 um | place-1 |
| Static IR drop 3 % per rail | under 0.2 mV estimated (no workload power yet) | place-1 |
| Latency one line time plus at most 21 cycles | W + 20 for every pixel | bench-1 |
| Frame at most 4,352 cycles | 4,131 (first pixel to status word) | bench-1 |
| No register over 24 loads | 20 after placement | place-1 |
| Output bit-exact against the reference model | all 10 bench runs | bench-1 |
| About 31,000 cells, LANES 9 or 5 | 22,303 cells at LANES = 9 | synth-1 |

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

- Run: the bench (10 runs), coverage and mutants; synthesis; the flow through detailed
  placement with scan chains and register copies; the constraint, floorplan and fanout checks;
  equivalence of the placed netlist to the RTL; sign-off's early checks; the four-state reset
  check of the RTL.
- Not run yet: clock tree, routing, GDS, parasitic timing at any corner, power, IR drop from a
  workload, DRC and LVS, gate simulation, the scan shift simulation.
- The design has one level, so flat timing across a hierarchy does not apply.
