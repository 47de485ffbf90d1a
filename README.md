# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2 at 100 MHz. It takes a dual-band pixel stream from
the sensor receiver on its north edge, corrects both bands for dark level and gain, registers
band B to band A by bilinear interpolation at a shift that a correlation tracker updates every
frame, divides A by B, scales by emissivity and inverts the Planck relation through a table. A
temperature for each pixel leaves on the south edge, towards the laser controller, one line
time plus 20 cycles after its pixel arrived. The block has seven SRAMs, 22,296 synthesized
cells and 29,303 placed, with the clock tree, repair and hold buffers and antenna diodes.

![Routed layout, cells and macros](runs/route-2.png)

**Release 1.0** is commit 51f0c37 (tag `release-1.0`). `make signoff` on a clean clone of it
built the layout and the hand-off views, passed every check of the project's, and then gave `SIGNOFF PASS` with
`--release` (run release-1). The hand-off views are in `views/` (abstract and Liberty) and
`build/views/` (GDS, netlist, SPEF, SDC); `doc/integration.rst` is written for the chip team.
Later commits change only the run records, the documents and the survivor proofs under
`tb/mutant_proofs/`; the RTL, the bench, the flow and the views are those of release 1.0.

## Targets

| Target (specification) | Measured | Run |
|---|---|---|
| 100 MHz at slow 1.08 V, 125 C, 5 % OCV, setup uncertainty 300 ps | setup slack +1.428 ns (func, slow, maximum RC) | route-2, release-1 |
| Hold closed at slow and fast, uncertainty 50 ps | hold slack +0.091 ns fast (minimum RC), +0.230 ns slow | route-2, release-1 |
| Scan shift at 25 MHz | setup slack +5.615 ns slow, hold as func | route-2, release-1 |
| Input delay 4.0 ns, output delay 4.5 ns | met in both modes at every corner | route-2, release-1 |
| Starting utilisation 54 % | 54.0 % at the floorplan, 56.3 % after tree and repair | place-1, route-2 |
| Outline 4:1, fixed at RTL freeze | die 3,552.48 x 895.86 um (3,182,525 um2), core 3,533.28 x 880.74 um | place-1, release-1 |
| Static IR drop 3 % per rail | 0.035 % (0.42 mV) at 31.8 mW (sign-off, typical); 0.034 to 0.035 % at every corner | release-1, route-2 |
| Latency one line time plus at most 21 cycles | W + 20 for every pixel | bench-2, release-1 |
| Frame at most 4,352 cycles | 4,131 (first pixel to status word) | bench-2, release-1 |
| No register over 24 loads | 20 on the routed layout | route-2 |
| Output bit-exact against the reference model | 10 bench runs on RTL and, in gate simulation, on both netlists; LANES = 5 too | bench-2, release-1 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | wires on Metal2 to Metal5, no TopMetal2 shape in the GDS or the abstract | route-2, release-1 |
| About 31,000 cells as placed, LANES 9 or 5 | 29,303 placed, 22,296 synthesized, LANES = 9 | release-1 |

Power on the workload is 31.8 mW at typical (sign-off), and 25.2, 31.2 and 39.4 mW at slow,
typical and fast by the project's own report (route-2). The clock tree has 2.19 to 2.39 ns of
insertion delay and 208 ps of skew at slow, 0.90 to 0.99 ns and 89 ps at fast. The flow's final
slack equals sign-off's at every corner and mode (run route-2).

## Status

Closed: every check of sign-off, with `--release`, and every project check. The kit's whole
DRC deck, extra rules included, passed on the final GDS in a run of its own (`make drc-full`,
3 h 40 min, the latch-up rules LU.c and LU.c1 alone 3 h 27 min; run route-2). The flow extracts
the routed layout as sign-off does, with maximum RC at slow and minimum at fast, and its slack
agrees with sign-off's. The chip's metal fill was timed over the block and costs no margin. Every
mutant survivor that no test kills is proved equal to the design at every output by
machine-checked lemmas, joined by a written argument (run bench-2). The
five-lane tracker passes the bench. The Liberty views agree with flat timing of the layout within
4.5 ps.

Open:

- Mutant survivors: the proof of the fourth survivor, the ingress slot-valid input of the line
  buffer stuck at 1 (seed 4), splits its induction step into 41 groups, and each passed. That
  the groups together make the step is argued, not machine-checked. All the survivor proofs
  took 43 minutes with 10 solver runs side by side, so `tb/mutant_proofs/run_proofs.sh` runs by
  hand and not in CI (run bench-2).
- Metal density is not checked on the block, which is delivered without fill. The kit's density
  rules are global and windowed rules of the chip, and TM2.c (at least 25 % TopMetal2) can't hold
  inside a block that leaves TopMetal2 to the chip, so `[decks] density` stays off. The chip's
  fill runs over the merged GDS, this outline included; the integration notes give its rule.
- The five-lane bench runs on a sign-off configuration of its own, which differs from the main
  one only by the define that picks LANES = 5 (`make signoff-lanes5`). It can't be an extra bench
  of the main configuration, because sign-off's mutants check builds every bench around the
  nine-lane design and a five-lane bench then fails with no mutant on.

`signoff/pending` and `tb/pending` hold no row.

## Running it

The test command, which CI runs, is

    make ci

It runs sign-off's bench groups (lock, design, bench, mutants, coverage) for LANES = 9 and for
LANES = 5, the five-lane bench in the four-state simulator, synthesis and the flow through
placement with its checks (constraints against the layout, the floorplan and scan check,
equivalence of the placed netlist to the RTL, sign-off's early checks), the four-state reset
check and the scan shift simulation. `make signoff` rebuilds everything from a clean checkout to
GDS, runs the project's own checks on the final layout, builds and checks the views, and then
runs the whole sign-off as a release (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
instead, in a run of its own). `make drc-full` runs the kit's whole DRC deck, extra rules
included, on the final GDS. Stages are redone when the content of their inputs changes; results
go to `build/`.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts, the IHP
SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, and the synthesis, place-and-route, simulation
and equivalence tools that `tools/README.rst` names with their versions and the steps they run.
The survivor proofs (`tb/mutant_proofs/run_proofs.sh`, run by hand) need SymbiYosys with Yosys's
read_slang and Yices 2; they were run with SBY 0.68, Yosys 0.69 and Yices 2.7.0.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | untimed bit-exact reference model, the bench's scoreboard |
| `tb/` | top-level bench, reset X check, scan shift check, survivor proofs |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | flow configuration and the team's floorplan, grid, scan, cloning, clock and ECO scripts |
| `scripts/` | project checks and reports (extraction at the sign-off corners, slack, clock tree, fanout, hold buffers, power, fill timing, views) |
| `views/` | the committed hand-off abstract and Liberty (generated by `make views`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table (`runs.csv`), `signoff.csv`, and a record of each run that decided something |

## What was run and what was not

- Run on release 1.0 (release-1, the same figures in signoff-2): the whole sign-off with
  `--release`, both modes at the slow, typical and fast corners with sign-off's RC (timing,
  electrical, clocks, constraints, placement, routing, antennas, grid, power, IR drop, DRC
  without the extra rules, LVS, equivalence to the synthesized netlist and to the RTL, gate
  simulation, coverage, mutants, crossings, the rebuilt views, the outline goal); the project's
  clock-tree, final-slack, fanout and hold-buffer reports, power and drop at every corner, the
  timing with the chip's fill, the scan shift simulation through all eight chains, the four-state
  reset check of the RTL and the final netlist, the check that the GDS has no TopMetal2, the
  views and their check, and the bench groups at LANES = 5.
- Run on the same layout in runs of their own: the kit's whole DRC deck with the extra rules
  (`make drc-full`, route-2, no marker), three mutant draws (bench-2), the survivor proofs
  (bench-2, `tb/mutant_proofs/run_proofs.sh`).
- Not run: metal density (see Open), crosstalk, simulation with back-annotated delays, reset
  edges inside a flip-flop's setup or recovery window, the Liberty at other slews and loads than
  the SDC's. The integration notes list what was not checked for the chip.
- The TopMetal2 spacing rule (TM2.bR) has nothing to judge: the block draws no TopMetal2.
- The design has one level, so flat timing across a hierarchy does not apply, and the block's
  0.035 % drop leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
