# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2 at 100 MHz. It takes a dual-band pixel stream from
the sensor receiver on its north edge, corrects both bands for dark level and gain, registers
band B to band A by bilinear interpolation at a shift that a correlation tracker updates every
frame, divides A by B, scales by emissivity and inverts the Planck relation through a table. A
temperature for each pixel leaves on the south edge, towards the laser controller, one line
time plus 20 cycles after its pixel arrived. The block has seven SRAMs, 22,296 synthesized
cells and 27,676 placed, with the clock tree, repair and hold buffers and antenna diodes.

![Routed layout, cells and macros](runs/route-3.png)

**Release 1.1** is commit be12031. It takes back the area and power that release 1.0 spent on
delay cells and clock padding, with the layout alone: the SRAMs are clocked ahead of the
registers from a spine of their own, so that their hold times are met by clock timing, and the
register tree hangs at the end of a trunk of large repeaters along the map's channel (run
route-3). Against release 1.0 it has 151 hold buffers instead of 1,694, 465,444 um2 of
standard cells instead of 491,695, 30.7 mW on the workload at typical instead of 31.8 (the
clock network 4.83 mW instead of 5.59), and 838 clock buffers instead of 993. `make signoff` on
a clean clone of it built the layout and the hand-off views, ran every check of the project's,
with the fill-timing check open as listed (see Open), and then gave `SIGNOFF PASS` with
`--release` (run release-2). The hand-off views are in `views/` (abstract and Liberty) and
`build/views/` (GDS, netlist, SPEF, SDC); `doc/integration.rst` is written for the chip team.
Later commits change only the run records and the documents.

**Release 1.0** is commit 51f0c37 (run release-1). Releases are named by their commit; the
repository holds no tag. A clean clone checked out at 51f0c37 rebuilds release 1.0 with
`make signoff`. Release 1.1 has the same RTL, bench, synthesized netlist, floorplan and placement; its
clock tree, repairs, ECO, routing and views differ.

## Targets

Figures are those of release 1.1 (runs route-3 and release-2, the same layout).

| Target (specification) | Measured | Run |
|---|---|---|
| 100 MHz at slow 1.08 V, 125 C, 5 % OCV, setup uncertainty 300 ps | setup slack +1.392 ns (func, slow, maximum RC) | route-3, release-2 |
| Hold closed at slow and fast, uncertainty 50 ps | hold slack +0.090 ns fast (minimum RC), +0.282 ns slow | route-3, release-2 |
| Scan shift at 25 MHz | setup slack +5.801 ns slow, hold as func | route-3, release-2 |
| Input delay 4.0 ns, output delay 4.5 ns | met in both modes at every corner | route-3, release-2 |
| Starting utilisation 54 % | 54.0 % at the floorplan, 55.4 % after tree and repair | place-1, route-3 |
| Outline 4:1, fixed at RTL freeze | die 3,552.48 x 895.86 um (3,182,525 um2), core 3,533.28 x 880.74 um | place-1, release-2 |
| Static IR drop 3 % per rail | 0.041 % (0.49 mV) at 30.7 mW (sign-off, typical); 0.040 to 0.041 % at every corner | release-2, route-3 |
| Latency one line time plus at most 21 cycles | W + 20 for every pixel | bench-2, release-2 |
| Frame at most 4,352 cycles | 4,131 (first pixel to status word) | bench-2, release-2 |
| No register over 24 loads | 20 on the routed layout | route-3 |
| Output bit-exact against the reference model | 10 bench runs on RTL and, in gate simulation, on both netlists; LANES = 5 too | bench-2, release-2 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | wires on Metal2 to Metal5, no TopMetal2 shape in the GDS or the abstract | route-3, release-2 |
| About 31,000 cells as placed, LANES 9 or 5 | 27,676 placed, 22,296 synthesized, LANES = 9 | release-2 |

Release 1.1's own targets, against release 1.0 (whose figures are from runs route-2 and
release-1):

| Target of release 1.1 | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| Hold buffers, at most 300 (`make hold-buffers`) | 1,694 | 151 | route-3 |
| Standard-cell area, at most 475,000 um2 (sign-off's cell_area_um2) | 491,695 | 465,444 | release-2 |
| Power on the workload at typical, at most 31.0 mW (sign-off's power_mw) | 31.81 | 30.7 | release-2 |
| Clock network at typical, under 5.59 mW (`make power-corners`) | 5.59 | 4.83 | route-3 |
| Setup at slow, function, at least 1.33 ns | 1.428 | 1.392 | release-2 |
| Hold at fast, both modes, at least 50 ps | 0.091 | 0.090 | release-2 |
| Shift setup at slow, as before | 5.615 | 5.801 | release-2 |
| Timing with the chip's fill inside the hold margin (`make fill-timing`) | 29.5 ps of hold taken at most | **missed** after three layouts: 64 ps taken at slow from SRAM read paths that keep 3.86 ns; at most 25 ps where hold is under 0.25 ns | route-3 |
| Register loads, at most 24 | 20 | 20 | route-3 |

Power on the workload is 30.07, 24.33 and 38.04 mW at typical, slow and fast by the project's
own report, every corner's clock network by part in `build/power/power_corners.txt` (route-3).
The register tree has 2.008 to 2.274 ns of insertion delay and 266 ps of skew at slow, 0.852 to
0.958 ns and 106 ps at fast; the SRAMs lead the register mean by 0.98 to 1.73 ns at slow and
0.39 to 0.74 ns at fast. The flow's final slack equals sign-off's at every corner and mode.

## Status

Closed: every check of sign-off, with `--release`, and every project check but one (the fill
timing, below). The flow extracts the routed layout as sign-off does, with maximum RC at slow
and minimum at fast, and its slack agrees with sign-off's. The clock-tree report gives insertion
and skew for the registers, the gates and each SRAM at every corner and mode, and flags skew
that the schedule does not intend; it flags none. Every mutant survivor that no test kills is
proved equal to the design at every output by machine-checked lemmas, joined by a written
argument (run bench-2). The five-lane tracker passes the bench. The Liberty views agree with
flat timing of the layout within 2.7 ps.

Open:

- Fill timing (`make fill-timing`, listed in `signoff/pending`): the project's check holds every
  endpoint to the ECO's 50 ps hold margin, and at slow the chip's fill takes 64 ps from the SRAMs'
  read paths, which keep 3.86 ns or more. The SRAMs' clock comes from a spine with less wire than
  the register tree, so fill slows the two networks apart. At endpoints with under 0.25 ns of
  hold, fill takes at most 25 ps (route-3). Two other spines were laid out: rooted at the
  register trunk's end, they left 743 hold buffers; with repeaters 800 um apart, fill still took
  61 ps and function setup fell to 1.186 ns (route-3, Fill).
- The kit's whole DRC deck with the extra rules (3 h 40 min on this die) passed on release 1.0's
  layout (run route-2), and was not run on release 1.1's.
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

`signoff/pending` holds the one row of the fill timing, above, and `tb/pending` none.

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
| `scripts/` | project checks and reports (extraction at the sign-off corners, slack, clock tree, SRAM ports, fanout, hold buffers, power, fill timing, views) |
| `views/` | the committed hand-off abstract and Liberty (generated by `make views`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table (`runs.csv`), `signoff.csv`, and a record of each run that decided something |

## What was run and what was not

- Run on release 1.1 (release-2, the same figures in signoff-3): the whole sign-off with
  `--release`, both modes at the slow, typical and fast corners with sign-off's RC (timing,
  electrical, clocks, constraints, placement, routing, antennas, grid, power, IR drop, DRC
  without the extra rules, LVS, equivalence to the synthesized netlist and to the RTL, gate
  simulation, coverage, mutants, crossings, the rebuilt views, the outline goal); the project's
  clock-tree (by sink group), final-slack, SRAM-port, fanout and hold-buffer reports, power and
  drop at every corner with the clock network by part, the timing with the chip's fill (open,
  above), the scan shift simulation through all eight chains, the four-state reset check of the
  RTL and the final netlist, the check that the GDS has no TopMetal2, the views and their check,
  and the bench groups at LANES = 5.
- Run on release 1.0's layout in runs of their own: the kit's whole DRC deck with the extra rules
  (`make drc-full`, route-2, no marker), three mutant draws (bench-2), the survivor proofs
  (bench-2, `tb/mutant_proofs/run_proofs.sh`). The mutants and the survivor proofs concern the
  RTL and the bench, which release 1.1 keeps; the extra DRC rules were not run on release 1.1.
- Not run: metal density (see Open), crosstalk, simulation with back-annotated delays, reset
  edges inside a flip-flop's setup or recovery window, the Liberty at other slews and loads than
  the SDC's. The integration notes list what was not checked for the chip.
- The TopMetal2 spacing rule (TM2.bR) has nothing to judge: the block draws no TopMetal2.
- The design has one level, so flat timing across a hierarchy does not apply, and the block's
  0.041 % drop leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
