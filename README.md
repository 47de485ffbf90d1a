# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2. It takes a dual-band pixel stream from the sensor
receiver on its north edge, corrects both bands for dark level and gain, registers band B to band
A by bilinear interpolation at a shift that a correlation tracker updates every frame, divides A
by B, scales by emissivity and inverts the Planck relation through a table. A temperature for
each pixel leaves on the south edge, towards the laser controller, one line time plus 20 cycles
after its pixel arrived. The block has seven SRAMs. Releases 1.0 to 1.3 run at 100 MHz;
release 2.0 adds a 125 MHz grade of the same block.

![Release 1.3's layout, with the spares that its change uses and the nets that it routed again](runs/eco-2.png)

**Release 2.0** is in progress and not signed off. It is a new layout of the same block, with
the same pins, outline and behaviour in cycles, closed at 125 MHz (8 ns) and signed off at both
speed grades on that one layout:

| Grade | Sign-off configuration | Design description | Constraints |
|---|---|---|---|
| 100 MHz | `signoff/crepe_tip.toml` | `design.json` | `constraints/func.sdc`, `constraints/shift.sdc` |
| 125 MHz | `signoff/crepe_tip_125.toml` | `design_125.json` | `constraints/125/func.sdc`, `constraints/125/shift.sdc` |

Both grades share the corners, OCV, uncertainty and the port budgets in ns. The 125 MHz grade has
`clk` at 8 ns in `func` (40 ns in `shift`) and `rst_n` bounded at 8 ns, and its bench runs the
clock at 8 ns, so that its power is measured at its own period. Release 1.3's tracker monitor
(CONTROL [1]), which release 1.3 made in metal on release 1.2, is part of the RTL, the model, the
bench, the survivor proofs and the specifications. The flow closes the layout at 8 ns under
the 125 MHz grade's constraints, and its own constraints give `scan_en` and `test_mode` the shift
mode's budget. The RTL is frozen for release 2.0 (run place-2): placed at 8 ns, its worst slack
is -0.315 ns, at the map's SRAM read, which the SRAMs' clock lead takes up after the tree, within
the bar of -0.4 ns, and no RTL change was needed for 8 ns. The pins come from release 1.3's
abstract (`make pin-compare`). The layout is in progress, so no figure below belongs to release
2.0.

**Release 1.3** is commit dc384ac (runs eco-2, signoff-5 and release-4). It added the tracker
monitor mode as a change in the metal layers alone on release 1.2's layout, with 11 spare cells,
and gave `SIGNOFF PASS` with `--release` on its own configuration from a clean clone. The kit's
whole DRC deck, LU.c and LU.c1 included, passed on its GDS (run eco-2). **Release 1.2** is commit
d8fb4fd (runs route-4, signoff-4 and release-3): spare cells, a metal-only ECO stage, routing
rules on every clock net, an ECO that times each mode under its own constraints, and the reset
synchronizer beside its pin. **Release 1.1** is commit be12031 (run release-2): the SRAMs clocked
ahead of the registers from a spine of their own and the register tree at the end of a trunk.
**Release 1.0** is commit 51f0c37 (run release-1). Releases are named by their commit; the
repository holds no tag. A clean clone checked out at a release's commit rebuilds that release
with `make signoff`. The sign-off's lock check compares a project with the lock of the current
job, which is release 2.0's bench and model, so an older release rebuilt beside that lock fails
its lock check alone; without the lock every release rebuilds as before.

## Targets

Figures are those of release 1.3 (runs eco-2, signoff-5 and release-4, the same layout).

| Target (specification) | Measured | Run |
|---|---|---|
| 100 MHz at slow 1.08 V, 125 C, 5 % OCV, setup uncertainty 300 ps | setup slack +1.400 ns (func, slow, maximum RC) | eco-2, release-4 |
| Hold closed at slow and fast, uncertainty 50 ps | hold slack +0.080 ns fast (minimum RC), +0.278 ns slow | eco-2, release-4 |
| Scan shift at 25 MHz | setup slack +6.029 ns slow, hold as func | eco-2, release-4 |
| Input delay 4.0 ns, output delay 4.5 ns | met in both modes at every corner | eco-2, release-4 |
| Starting utilisation 54 % | 54.0 % at the floorplan, 55.8 % after spares, tree and repair | place-1, signoff-5 |
| Outline 4:1, fixed at RTL freeze | die 3,552.48 x 895.86 um (3,182,525 um2), core 3,533.28 x 880.74 um | place-1, release-4 |
| Static IR drop 3 % per rail | 0.048 % (0.57 mV) at 30.82 mW (sign-off, typical) | signoff-5 |
| Latency one line time plus at most 21 cycles | W + 20 for every pixel, monitor frames included | release-4 |
| Frame at most 4,352 cycles | 4,131 (first pixel to status word) | release-4 |
| No register over 24 loads | 21 on the changed layout | eco-2 |
| Output bit-exact against the reference model | 11 bench runs on the patched RTL and, in gate simulation, on both netlists; LANES = 5 too | release-4 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | wires on Metal2 to Metal5, no TopMetal2 shape in the GDS or the abstract | eco-2, release-4 |
| About 31,000 cells as placed, LANES 9 or 5 | 28,407 placed with the 741 spare cells, LANES = 9; the patched RTL synthesizes to 22,321 cells (release 1.2's RTL 22,296) | signoff-5 |

Release 1.3's own targets, against release 1.2 (runs route-4 and release-3):

| Target of release 1.3 | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| Setup at slow, function, at least 1.33 ns | 1.400 | 1.400 | eco-2, release-4 |
| Shift setup at slow, at least 5.6 ns | 6.029 | 6.029 | eco-2, release-4 |
| Hold at fast, both modes, at least 50 ps | 0.080 | 0.080 | eco-2, release-4 |
| Register spread at slow, at most 266 ps, the new flops included (`make eco-clock-tree`) | 252 | 250 | eco-2 |
| Register loads, at most 24 | 20 | 21 | eco-2 |
| Power on the workload at typical, at most 31.0 mW (sign-off's power_mw) | 30.81 | 30.82 | signoff-5 |
| Clock network at typical, stated (`make eco-power-corners`) | 4.96 (its target of 4.83 missed) | 4.96, listed for the next full implementation | eco-2 |
| Cells and area as release 1.2's: no cell added | 28,407 placed, 475,825 um2 | 28,407 placed, 475,825 um2 | signoff-5 |
| Timing with the chip's fill (`make eco-fill-timing`) | missed: 66.2 ps | **missed**, open: 66.1 ps at slow, the same SRAM read path | eco-2 |
| Kit's whole DRC deck, extra rules included (`make eco-drc-full`, and on release 1.2's GDS `make drc-full`) | LU.c and LU.c1 unfinished | sign-off's drc PASS on release 1.3's GDS, every part with 0 errors, LU.c and LU.c1 included (4 h 32 min); PASS on release 1.2's GDS too | eco-2 |

Power on the workload is 30.18, 24.42 and 38.19 mW at typical, slow and fast by the project's own
report, every corner's clock network by part in `build/eco/power/power_corners.txt` (eco-2). The
register tree has 2.264 to 2.514 ns of insertion delay and 250 ps of spread at slow, 0.968 to
1.068 ns and 100 ps at fast; the SRAMs lead the register mean by 1.20 to 1.98 ns at slow and 0.48
to 0.85 ns at fast. The paths through the used spares keep 3.832 ns of setup at slow and 0.162 ns
of hold at fast (`make eco-paths`).

## Status

Release 2.0 is not signed off, and its layout at 8 ns is not made yet. The rest of this section
is release 1.3's.

Closed on release 1.3: every check of sign-off on its configuration, with `--release` (run
release-4), and every project check but one (the fill timing, below). Its layers below Metal1,
placement, pins and outline were release 1.2's (sign-off's frozen check and the base-layer XOR),
the patched RTL was proved equal to the changed netlist, and the changed netlist with MONITOR
held at 0 to release 1.2's. The bench, coverage and mutants passed on the patched design at
LANES = 9 and 5, and the survivor proofs passed again on the patched RTL ("23 passed, 0 failed",
4,204 s with 6 solver runs side by side, by hand).

Open:

- Fill timing (`make fill-timing`, listed in `signoff/pending`): the project's check holds every endpoint to the ECO's 50 ps hold margin,
  and at slow the chip's fill takes 66.1 ps from the map's SRAM read paths, which keep 4.87 ns.
  The SRAMs' clock comes from a short spine and the registers' from about 2.4 ns of trunk and
  tree, so fill slows the two networks apart. At endpoints with under 0.25 ns of hold, fill takes
  at most 18 ps. A metal-only release can't change the tree, so the item stays for release 2.0's
  new tree, as in release 1.2 (route-4, Fill timing).
- The clock network takes 4.96 mW at typical, over release 1.1's 4.83 mW, which release 1.2 was
  to hold with fewer than three attempts (route-4). Release 1.3 can't change the tree's cells, so
  the figure stands, listed for release 2.0's new tree.
- Release 1.3's change equivalence refuted the kept trial fault (the phase start on the wrong net) in
  seconds through its register-by-register proof. A fault in the pending MONITOR register's data
  logic, which that proof can't see because it holds the register at 0, left the proof of the
  patched RTL undecided after 1,958 s: the target failed, but the fault was not refuted (eco-2).
- Of 15 mutants made by hand in the new logic, 4 survive every run, and none of them can show at
  the pins: the tracker-enable term of the ingress's monitor end and the MONITOR term of the
  report hold are redundant with other terms, and the resets of both MONITOR registers are not
  seen, since after a reset the tracker enable is 1 and any CONTROL write sets both bits. No
  proof was made of them. Sign-off's own mutant draws have no survivor in the new logic.
- The coverage points of the monitor cases are pass or fail checks of the bench (a run fails when
  one is not reached), because sign-off's coverage counts RTL lines and branches (100 % of both).
  In release 2.0 the monitor logic is RTL, so these survivors are to get a better test or a proof.
  The random run sets MONITOR in 6 and 12 of its writes (seeds 1 and 2) but makes one monitor frame
  a seed, so the directed `monitor` run carries the cases.
- Mutant survivors of release 1.2's RTL: as there, the proof of the slot-valid survivor splits its
  induction step into 41 groups, and that the groups together make the step is argued, not
  machine-checked (run bench-2). The proofs run by hand, not in CI.
- Metal density is not checked on the block, which is delivered without fill. The kit's density
  rules are global and windowed rules of the chip, and TM2.c (at least 25 % TopMetal2) can't hold
  inside a block that leaves TopMetal2 to the chip, so `[decks] density` stays off. The chip's
  fill runs over the merged GDS, this outline included; the integration notes give its rule.
- The five-lane bench runs on a sign-off configuration of its own, which differs from the main
  one only by the define that picks LANES = 5 (`make signoff-lanes5`). It can't
  be an extra bench of the main configuration, because sign-off's mutants check builds every
  bench around the nine-lane design and a five-lane bench then fails with no mutant on.

`signoff/pending` holds the row of the fill timing, above, and `tb/pending` none.

## Running it

The test command, which CI runs, is

    make ci

It runs sign-off's bench groups (lock, design, bench, mutants, coverage) for LANES = 9 and for
LANES = 5 on the 125 MHz configuration, the bench on the 100 MHz configuration (`make
bench-100`), the five-lane bench in the four-state simulator with the monitor run, synthesis and
the flow through placement with its checks (constraints against the layout, the floorplan and
scan check, equivalence of the placed netlist to the RTL, sign-off's early checks), the
four-state reset check and the scan shift simulation.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the project's own checks on
the final layout, builds and checks the views, and then runs the whole sign-off with
`signoff/crepe_tip_125.toml` as a release (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
instead, in a run of its own). `make drc-full` runs the kit's whole DRC deck, extra rules
included, on the final GDS. `make metal-eco` makes a metal-only change on the final database
(`doc/metal_eco.rst`). Stages are redone when the content of their inputs changes; results go to
`build/`.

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
| `constraints/` | one SDC per mode (`func`, `shift`) for the 100 MHz grade, and in `125/` for the 125 MHz grade |
| `flow/` | flow configuration and the team's floorplan, grid, scan, cloning, spare cell, clock, ECO and metal-only ECO scripts |
| `scripts/` | project checks and reports (extraction at the sign-off corners, slack, ECO agreement, clock tree, clock rules, SRAM ports, fanout, hold buffers, spare cells, power, fill timing, views, base layers, scan trace, spare paths) |
| `views/` | release 1.2's committed hand-off abstract and Liberty (generated by `make views`), and release 1.3's abstract in `release_1.3/` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | both grades' sign-off configurations, the locked limits and the open items |
| `runs/` | run table (`runs.csv`), `signoff.csv`, and a record of each run that decided something |

## What was run and what was not

- Release 2.0's runs are recorded in `runs/` as they are made. The rest below is release 1.3's.
- Run on release 1.3 (release-4, the same figures in signoff-5): the whole sign-off with
  `--release` on `eco/crepe_tip.toml`, both modes at the slow, typical and fast corners with
  sign-off's RC (timing, electrical, clocks, constraints, placement, routing, antennas, grid,
  power, IR drop, DRC without the extra rules, LVS, the frozen table against the rebuilt base,
  equivalence to the patched RTL's synthesis and to the patched RTL, gate simulation, coverage,
  mutants, crossings, the rebuilt views, the outline goal); the project's base digest and
  base-layer XOR, the change's equivalence, scan trace and shift, spare reading for a changed
  layout, clock-tree, clock-rules, final-slack, SRAM-port, fanout, hold-buffer and spare-path
  reports, power and drop at every corner, the timing with the chip's fill (open, above), the
  four-state reset check of the patched RTL and the changed netlist, the identity runs on the
  patched RTL and the changed netlist, the check that the GDS has no TopMetal2, the views and
  their check, and the bench groups at LANES = 5.
- Run on release 1.3's layout in runs of their own: the trials of `make eco-trials` (eco-2), and
  the kit's whole DRC deck with the extra rules, on release 1.3's GDS and on release 1.2's (both
  passed in sign-off, LU.c and LU.c1 included).
- Run by hand on the patched RTL: the survivor proofs (23 passed).
- The ECO timer's agreement with the final report (`make eco-agreement`) is not a part of release
  1.3's sign-off: the metal-only stage repairs nothing, and the changed layout's slack is read by
  the final report and by sign-off.
- Not run: metal density (see Open), crosstalk, simulation with back-annotated delays, reset
  edges inside a flip-flop's setup or recovery window, the Liberty at other slews and loads than
  the SDC's. The integration notes list what was not checked for the chip.
- The TopMetal2 spacing rule (TM2.bR) has nothing to judge: the block draws no TopMetal2.
- The design has one level, so flat timing across a hierarchy does not apply, and the block's
  0.048 % drop (signoff-5) leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
