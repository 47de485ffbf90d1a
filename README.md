# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2 at 100 MHz. It takes a dual-band pixel stream from
the sensor receiver on its north edge, corrects both bands for dark level and gain, registers
band B to band A by bilinear interpolation at a shift that a correlation tracker updates every
frame, divides A by B, scales by emissivity and inverts the Planck relation through a table. A
temperature for each pixel leaves on the south edge, towards the laser controller, one line
time plus 20 cycles after its pixel arrived. The block has seven SRAMs, 22,296 synthesized
cells and 28,407 placed, with the clock tree, repair and hold buffers, antenna diodes and
741 spare cells.

![Routed layout, cells and macros](runs/route-4.png)

**Release 1.2** is commit d8fb4fd. It readies the block for changes in metal only, with the
layout alone (run route-4):

- 39 clusters of spare cells over the standard-cell area, each a scan flop with reset, two NAND2,
  two NOR2, two inverters, a MUX2, an XOR2, an XNOR2, an AND-OR, an OR-AND-invert and buffers of
  two sizes, with their tie cells: 9,624 um2 and 0.12 uW of leakage at typical. Every placed cell
  has a complete cluster within 142 um. They are fixed and dont_touch, their inputs tied, their
  outputs open, and the flops' clocks tied and off the scan chains (`doc/integration.rst`,
  Spare cells).
- A scripted metal-only ECO stage (`make metal-eco`, the metal-only ECO notes in
  `doc/metal_eco.rst`): a change list is mapped onto the nearest free spares and only the touched
  nets are routed again. Its trial on this layout (run eco-1, two spare inverters on a net of
  about 480 um) kept every layer below Metal1 equal to the base's (`make base-layers`), was proved
  equivalent to the RTL, and gave `SIGNOFF PASS` in a whole sign-off run of its own. The release
  is the layout with every spare unused.
- A routing rule on every clock net: twice the width and spacing on the clock pin's net and the
  trunk, twice the spacing on the SRAM spine and taps, the branches and the leaves (`make
  clock-rules` lists each net with its rule).
- An ECO that times each mode under its own constraints behind the routed parasitics, aims hold
  at the 50 ps margin, and agrees with the final report to 1 ps in every mode and corner (`make
  eco-agreement`). Hold is no longer repaired after the tree, so no delay cell sits at an SRAM
  pin.
- The reset synchronizer sits beside the rst_n pin, which took the shift mode's worst path, the
  10 ns bound from rst_n, from 5.29 to 6.03 ns of slack.

`make signoff` on a clean clone of it built the layout and the hand-off views, ran every check of
the project's, with the fill-timing check open as listed (see Open), and then gave `SIGNOFF PASS`
with `--release` (run release-3). The hand-off views are in `views/` (abstract and Liberty) and
`build/views/` (GDS, netlist, SPEF, SDC). Later commits change only the run records and the
documents.

**Release 1.1** is commit be12031 (run release-2): the SRAMs clocked ahead of the registers from
a spine of their own and the register tree at the end of a trunk, for 151 hold buffers instead of
release 1.0's 1,694. **Release 1.0** is commit 51f0c37 (run release-1). Releases are named by
their commit; the repository holds no tag. A clean clone checked out at a release's commit
rebuilds it with `make signoff`. All three have the same RTL, bench, synthesized netlist and
floorplan; release 1.2 places spare cells and the reset synchronizer, and its tree, routing, ECO
and views differ.

## Targets

Figures are those of release 1.2 (runs route-4, signoff-4 and release-3, the same layout).

| Target (specification) | Measured | Run |
|---|---|---|
| 100 MHz at slow 1.08 V, 125 C, 5 % OCV, setup uncertainty 300 ps | setup slack +1.400 ns (func, slow, maximum RC) | route-4, release-3 |
| Hold closed at slow and fast, uncertainty 50 ps | hold slack +0.080 ns fast (minimum RC), +0.277 ns slow | route-4, release-3 |
| Scan shift at 25 MHz | setup slack +6.029 ns slow, hold as func | route-4, release-3 |
| Input delay 4.0 ns, output delay 4.5 ns | met in both modes at every corner | route-4, release-3 |
| Starting utilisation 54 % | 54.0 % at the floorplan, 55.8 % after spares, tree and repair | place-1, signoff-4 |
| Outline 4:1, fixed at RTL freeze | die 3,552.48 x 895.86 um (3,182,525 um2), core 3,533.28 x 880.74 um | place-1, release-3 |
| Static IR drop 3 % per rail | 0.048 % (0.57 mV) at 30.81 mW (sign-off, typical); 0.046 to 0.047 % at every corner | signoff-4, route-4 |
| Latency one line time plus at most 21 cycles | W + 20 for every pixel | bench-2, release-3 |
| Frame at most 4,352 cycles | 4,131 (first pixel to status word) | bench-2, release-3 |
| No register over 24 loads | 20 on the routed layout | route-4 |
| Output bit-exact against the reference model | 10 bench runs on RTL and, in gate simulation, on both netlists; LANES = 5 too | bench-2, release-3 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | wires on Metal2 to Metal5, no TopMetal2 shape in the GDS or the abstract | route-4, release-3 |
| About 31,000 cells as placed, LANES 9 or 5 | 28,407 placed with the 741 spare cells, 22,296 synthesized, LANES = 9 | signoff-4 |

Release 1.2's own targets, against release 1.1 (whose figures are from runs route-3 and
release-2):

| Target of release 1.2 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Hold buffers, at most 300 (`make hold-buffers`) | 151 | 22 | route-4 |
| Standard-cell area without the spare cells, at most 475,000 um2 (sign-off's cell_area_um2) | 465,444 | 466,201 (475,825 with the spares' 9,624) | signoff-4 |
| Power on the workload at typical, at most 31.0 mW (sign-off's power_mw) | 30.70 | 30.81 (spares' leakage 0.12 uW) | signoff-4 |
| Clock network at typical, at most 4.83 mW, the spare flops being off the tree (`make power-corners`) | 4.83 | **missed**: 4.96 | route-4 |
| Setup at slow, function, at least 1.33 ns | 1.392 | 1.400 | route-4, release-3 |
| Shift setup at slow, at least 5.6 ns | 5.801 | 6.029 | route-4, release-3 |
| Hold at fast, both modes, at least 50 ps, met by the ECO at its 50 ps aim | 0.090 (aim 60 ps) | 0.080 | route-4, release-3 |
| Register spread at slow, at most 266 ps (`make clock-tree`) | 266 | 252 | route-4 |
| Register loads, at most 24 | 20 | 20 | route-4 |
| ECO's worst setup and hold equal to the final report's within 1 ps (`make eco-agreement`) | 483 ps apart (setup) | 8 of 8 within 1 ps | route-4 |
| Every clock net above the register pins with a rule (`make clock-rules`) | 12 of 900 nets | 931 of 931, leaves included | route-4 |
| Timing with the chip's fill inside the hold margin (`make fill-timing`) | missed: 64 ps | **missed** after a fourth layout: 66.2 ps at slow from SRAM read paths that keep 4.87 ns; at most 19 ps where hold is under 0.25 ns | route-4 |

Power on the workload is 30.17, 24.41 and 38.17 mW at typical, slow and fast by the project's own
report, every corner's clock network by part in `build/power/power_corners.txt` (route-4). The
register tree has 2.261 to 2.514 ns of insertion delay and 252 ps of spread at slow, 0.967 to
1.068 ns and 101 ps at fast; the SRAMs lead the register mean by 1.20 to 1.98 ns at slow and 0.48
to 0.85 ns at fast. The flow's final slack equals sign-off's at every corner and mode, and the
ECO's own figures equal the final report's.

## Status

Closed: every check of sign-off, with `--release`, and every project check but one (the fill
timing, below). The flow extracts the routed layout as sign-off does, with maximum RC at slow
and minimum at fast, and its slack agrees with sign-off's; the ECO's own figures agree with it to
1 ps in each mode and corner. The clock-tree report gives insertion and skew for the registers,
the gates and each SRAM at every corner and mode, and flags skew that the schedule does not
intend; it flags none. Every mutant survivor that no test kills is proved equal to the design at
every output by machine-checked lemmas, joined by a written argument (run bench-2). The
five-lane tracker passes the bench. The Liberty views agree with flat timing of the layout within
2.5 ps.

Open:

- Fill timing (`make fill-timing`, listed in `signoff/pending`): the project's check holds every
  endpoint to the ECO's 50 ps hold margin, and at slow the chip's fill takes 66.2 ps from the
  map's SRAM read paths, which keep 4.87 ns. The SRAMs' clock comes from a short spine and the
  registers' from about 2.4 ns of trunk and tree, so fill slows the two networks apart. At
  endpoints with under 0.25 ns of hold, fill takes at most 19 ps. Routing rules on every clock
  level were the fourth layout tried, after the three spines of release 1.1; across this
  release's layouts the figure ran from 60 to 131 ps with the tree that the builder made
  (route-4, Fill timing).
- The clock network takes 4.96 mW at typical, over release 1.1's 4.83 mW, which this release was
  to hold. The spare flops are off the tree; the tree builder's single-fanout repeaters grew from
  74 to 120, and a layout of this release with the same settings took 4.78 mW (route-4). No layout
  was made for it alone, because that would have voided the run of the kit's extra DRC rules on
  the release GDS.
- The kit's extra DRC rules on release 1.2's GDS (`make drc-full`, route-4): every part passed
  with no marker but LU.c and LU.c1, which had not finished after 3 h when this release was
  recorded (they took 3 h 27 min alone on release 1.0's GDS, route-2). The latch-up rules LU.c
  and LU.c1 are therefore not checked on release 1.2.
- A spare flop that an ECO uses is not scannable (its scan enable stays tied low), and no ECO that
  uses a spare flop was tried. The trial (eco-1) used two spare inverters.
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
included, on the final GDS. `make metal-eco ECO_CHANGES=FILE` makes a metal-only change from the
spare cells of the final layout, and `make base-layers`, `make eco-equivalence` and `make
eco-signoff` check it (the metal-only ECO notes). Stages are redone when the content of their inputs changes; results
go to `build/`.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts, the IHP
SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, and the synthesis, place-and-route, simulation
and equivalence tools that `tools/README.rst` names with their versions and the steps they run.
The survivor proofs (`tb/mutant_proofs/run_proofs.sh`, run by hand) need SymbiYosys with Yosys's
read_slang and Yices 2; they were run with SBY 0.68, Yosys 0.69 and Yices 2.7.0.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block specification, interface specification, design review, integration notes, metal-only ECO notes, spare cell map |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | untimed bit-exact reference model, the bench's scoreboard |
| `tb/` | top-level bench, reset X check, scan shift check, survivor proofs |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | flow configuration and the team's floorplan, grid, scan, cloning, spare cell, clock, ECO and metal-only ECO scripts |
| `scripts/` | project checks and reports (extraction at the sign-off corners, slack, ECO agreement, clock tree, clock rules, SRAM ports, fanout, hold buffers, spare cells, power, fill timing, views, base layers) |
| `views/` | the committed hand-off abstract and Liberty (generated by `make views`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table (`runs.csv`), `signoff.csv`, and a record of each run that decided something |

## What was run and what was not

- Run on release 1.2 (release-3, the same figures in signoff-4): the whole sign-off with
  `--release`, both modes at the slow, typical and fast corners with sign-off's RC (timing,
  electrical, clocks, constraints, placement, routing, antennas, grid, power, IR drop, DRC
  without the extra rules, LVS, equivalence to the synthesized netlist and to the RTL, gate
  simulation, coverage, mutants, crossings, the rebuilt views, the outline goal); the project's
  clock-tree (by sink group), clock-rules, final-slack, ECO agreement, SRAM-port, fanout,
  hold-buffer and spare-cell reports, power and drop at every corner with the clock network by
  part, the timing with the chip's fill (open, above), the scan shift simulation through all
  eight chains, the four-state reset check of the RTL and the final netlist, the check that the
  GDS has no TopMetal2, the views and their check, and the bench groups at LANES = 5.
- Run on the release 1.2 layout in runs of their own: the metal-only ECO trial (eco-1: base-layer
  XOR, equivalence, final slack and the whole sign-off on its layout) and the kit's whole DRC deck
  with the extra rules (every part but LU.c and LU.c1 finished, with no marker; route-4).
- Run on earlier layouts: three mutant draws and the survivor proofs (bench-2), which concern the
  RTL and the bench that release 1.2 keeps.
- Not run: metal density (see Open), crosstalk, simulation with back-annotated delays, reset
  edges inside a flip-flop's setup or recovery window, the Liberty at other slews and loads than
  the SDC's. The integration notes list what was not checked for the chip.
- The TopMetal2 spacing rule (TM2.bR) has nothing to judge: the block draws no TopMetal2.
- The design has one level, so flat timing across a hierarchy does not apply, and the block's
  0.041 % drop leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
