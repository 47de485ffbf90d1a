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

![Release 1.3's layout, with the spares that its change uses and the nets that it routed again](runs/eco-2.png)

**Release 1.3** is commit dc384ac. It adds a tracker monitor mode (CONTROL [1]: with the
tracker disabled, a frame still finds its peak and reports it in the status word while the shift
stays fixed) as a change in the metal layers alone. Its layers below Metal1, pins and outline are
release 1.2's, and its figures are release 1.2's except where the runs below say otherwise.

- Release 1.2 is the frozen design. `rtl/`, `model/`, `tb/`, the constraints and the flow scripts
  are release 1.2's, and `make final` rebuilds release 1.2's database. `make eco-base-digest`
  compares the rebuilt base with a digest of release 1.2's layers outside the metal stack, taken
  once from the GDS of release 1.2's clean-clone sign-off (`eco/base_digest.txt`).
- The change of function is a set of patches in `eco/` (RTL, model, bench, survivor proofs, the
  interface and block specifications, the design description), which `make eco-tree` applies to
  a copy in `build/eco/src`. The bench gains a `monitor` run; every run of release 1.2's bench
  stays.
- The layout change is the change list `eco/changes.txt`, which the metal-only ECO stage makes on
  the rebuilt base with 11 of release 1.2's 741 spare cells: two spare scan flops for the pending
  and frame MONITOR registers, with a synchronous reset in their D logic, on ungated clock leaves
  and spliced into scan chains 0 and 2, and nine spare gates (run eco-2; the metal-only ECO notes
  in `doc/metal_eco.rst` give the mapping). 39 nets were routed again; no cell was added, moved or
  resized.
- `eco/crepe_tip.toml` is the release's own sign-off configuration: the locked limits, a
  `[frozen]` table that starts from the rebuilt base and keeps its base layers, placement, pins,
  pin order, outline, ports and clock tree (the two spare flops excepted), and the patched RTL's
  synthesis as the netlist that the change is compared with.
- `make eco-equivalence` proves the patched RTL against the changed netlist in function mode,
  and the changed netlist, with both MONITOR registers held at 0, against release 1.2's, register
  by register: an input that never sets MONITOR sees release 1.2's function. `make eco-scan-sim`
  traces every chain through the scan inputs, spare flops included, against the lengths that the
  change list states, and shifts a pattern through each.

`make signoff` on a clean clone of it rebuilt release 1.2's base, made the change, ran the
project's checks on the changed layout, built and checked its views, and gave `SIGNOFF PASS`
with `--release` on the ECO's configuration (run release-4). The hand-off views of release
1.3 are in `eco/views/` (abstract and Liberty) and `build/eco/views/` (GDS, netlist, SPEF, SDC).
Later commits change only the run records and the documents.

**Release 1.2** is commit d8fb4fd (runs route-4, signoff-4 and release-3): 39 clusters of spare
cells, a metal-only ECO stage, routing rules on every clock net, an ECO that times each mode under
its own constraints, and the reset synchronizer beside its pin. **Release 1.1** is commit be12031
(run release-2): the SRAMs clocked ahead of the registers from a spine of their own and the
register tree at the end of a trunk, for 151 hold buffers instead of release 1.0's 1,694.
**Release 1.0** is commit 51f0c37 (run release-1). Releases are named by their commit; the
repository holds no tag. A clean clone checked out at release 1.0's, 1.1's or 1.2's commit
rebuilds that release with `make signoff`; on this commit, `make base-signoff` runs release 1.2's
sign-off on the rebuilt base with `signoff/crepe_tip.toml` and the views in `views/` (not run for
this release, whose base is shown to be release 1.2's by its digest). Releases
1.0 to 1.2 have the same RTL, bench, synthesized netlist and floorplan.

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
| Static IR drop 3 % per rail | 0.048 % (0.57 mV) at 30.82 mW (sign-off, typical); 0.046 to 0.047 % at every corner | signoff-5, eco-2 |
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

Closed: every check of sign-off on release 1.3's configuration, with `--release` (run
release-4), and every project check but one (the fill timing, below). Release 1.3's layers
below Metal1, its placement, pins and outline are release 1.2's (sign-off's frozen check, `make
eco-base-layers`), and the rebuilt base equals release 1.2's own by its digest (`make
eco-base-digest`). The patched RTL is proved equal to the changed netlist, and the changed
netlist with MONITOR held at 0 to release 1.2's (`make eco-equivalence`). The scan chains of the
changed netlist have the lengths that the change list states and shift (`make eco-scan-sim`). The
bench, coverage and mutants pass on the patched design at LANES = 9 and 5, and the survivor
proofs passed again on the patched RTL ("23 passed, 0 failed", 4,204 s with 6 solver runs side
by side, by hand). The views were built from the changed layout and agree with its flat timing
within 2.4 ps.

Open:

- Fill timing (`make eco-fill-timing` and, for the frozen design, `make fill-timing`, listed in
  `signoff/pending`): the project's check holds every endpoint to the ECO's 50 ps hold margin,
  and at slow the chip's fill takes 66.1 ps from the map's SRAM read paths, which keep 4.87 ns.
  The SRAMs' clock comes from a short spine and the registers' from about 2.4 ns of trunk and
  tree, so fill slows the two networks apart. At endpoints with under 0.25 ns of hold, fill takes
  at most 18 ps. A metal-only release can't change the tree, so the item stays for the next full
  implementation, as in release 1.2 (route-4, Fill timing).
- The clock network takes 4.96 mW at typical, over release 1.1's 4.83 mW, which release 1.2 was
  to hold with fewer than three attempts (route-4). Release 1.3 can't change the tree's cells, so
  the figure stands, listed for the next full implementation.
- `make eco-equivalence` refuted the kept trial fault (the phase start on the wrong net) in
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
  one only by the define that picks LANES = 5 (`make signoff-lanes5`, `make eco-lanes5`). It can't
  be an extra bench of the main configuration, because sign-off's mutants check builds every
  bench around the nine-lane design and a five-lane bench then fails with no mutant on.

`signoff/pending` holds the two rows of the fill timing, above, and `tb/pending` none.

## Running it

The test command, which CI runs, is

    make ci

It runs the frozen design's checks: sign-off's bench groups (lock, design, bench, mutants,
coverage) for LANES = 9 and for LANES = 5, the five-lane bench in the four-state simulator,
synthesis and the flow through placement with its checks (constraints against the layout, the
floorplan and scan check, equivalence of the placed netlist to the RTL, sign-off's early checks),
the four-state reset check and the scan shift simulation. It then runs the same bench groups, the
five-lane runs, the reset check and the identity runs on the patched copy (`eco/bench.mk`), and
the patched RTL's synthesis and flow through placement with the same checks (`make eco-ci-flow`,
in `build/eco/next`), so that the next base-layer spin starts from a tried netlist. That spin
synthesizes to 22,321 cells (release 1.2's RTL: 22,296) and places 26,625 instances with 42
spare clusters of 798 cells (release 1.2's placement: 26,349 with 741), and passes the placed
checks, the floorplan and scan check, the equivalence run and the early sign-off.

`make signoff` rebuilds release 1.2's base from a clean checkout to GDS, makes release 1.3's
change on it, runs the project's own checks on the changed layout, builds and checks its views,
and then runs the whole sign-off with `eco/crepe_tip.toml` as a release (`SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv` instead, in a run of its own). `make base-signoff` is release 1.2's
sign-off of the rebuilt base. `make drc-full` and `make eco-drc-full` run the kit's whole DRC
deck, extra rules included, on the base's and the changed GDS. `make eco-layout` makes the change
alone, and `make eco-trials` shows the change's equivalence and scan checks failing on a change
list with one fault each. Stages are redone when the content of their inputs changes; results go
to `build/`.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts, the IHP
SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, GNU patch, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions and the steps
they run. The survivor proofs (`tb/mutant_proofs/run_proofs.sh`, and on the patched copy
`build/eco/src/tb/mutant_proofs/run_proofs.sh`, run by hand) need SymbiYosys with Yosys's
read_slang and Yices 2; they were run with SBY 0.68, Yosys 0.69 and Yices 2.7.0.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block specification, interface specification, design review, integration notes, metal-only ECO notes, spare cell map (release 1.2's specifications; release 1.3's are patched in `eco/`) |
| `rtl/` | SystemVerilog, one module per file (release 1.2, frozen) |
| `model/` | untimed bit-exact reference model, the bench's scoreboard (release 1.2, frozen) |
| `tb/` | top-level bench, reset X check, scan shift check, survivor proofs (release 1.2, frozen) |
| `eco/` | release 1.3: patches, change list, sign-off configuration, base digest, views and make targets |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | flow configuration and the team's floorplan, grid, scan, cloning, spare cell, clock, ECO and metal-only ECO scripts |
| `scripts/` | project checks and reports (extraction at the sign-off corners, slack, ECO agreement, clock tree, clock rules, SRAM ports, fanout, hold buffers, spare cells, power, fill timing, views, base layers and digest, scan trace, spare paths) |
| `views/` | release 1.2's committed hand-off abstract and Liberty (generated by `make views`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | release 1.2's sign-off configuration, the locked limits and the open items |
| `runs/` | run table (`runs.csv`), `signoff.csv`, and a record of each run that decided something |

## What was run and what was not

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
  0.041 % drop leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
