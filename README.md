# Crepe-TIP

Crepe-TIP is the two-colour ratio thermal imaging pipeline of a melt-pool camera SoC, built as
one hard macro (`crepe_tip`) in IHP SG13G2. It takes a dual-band pixel stream from the sensor
receiver on its north edge, corrects both bands for dark level and gain, registers band B to band
A by bilinear interpolation at a shift that a correlation tracker updates every frame, divides A
by B, scales by emissivity and inverts the Planck relation through a table. A temperature for
each pixel leaves on the south edge, towards the laser controller, one line time plus 20 cycles
after its pixel arrived. The block has seven SRAMs, 22,675 synthesized cells and 30,052 placed,
with the clock tree, repair and hold buffers, antenna diodes and 2,147 spare cells. Releases 1.0
to 1.3 run at 100 MHz. Releases 2.0 and 2.1 are the same block closed at 125 MHz and signed off
at both grades, and release 2.1 mends two defects of release 2.0.

The tree builds a second block, `crepe_tip_8k`, from the same RTL with the define `TIP_8K`: the
derivative of release 3.0, for frames of up to 8,192 pixels, with four 2048-word map macros read
in two cycles, 37-bit tracker sums and an outline of its own, closed at 125 MHz. Release 3.0 is
in progress (section Release 3.0, in progress). `crepe_tip` stays as release 2.1 built it, which
CI and `make signoff` show against release 2.1's digest.

![Release 2.1's layout (run route-7)](runs/route-7.png)

**Release 2.1** is commit 75acc16 (runs bench-5, route-7, eco-5, signoff-9 and release-8). It lays out
release 2.0's block again with two mends, and signs it off in both grades on one layout, as
release 2.0 did:

- The tracker fits a parabola to the centre row (x) or column (y) on every axis on which the
  peak is not offset, where release 2.0 took an offset of 0 there whenever the peak was off the
  centre, so that axis lost its registration (interface specification, Tracker). A hot spot with
  band B 0.30 px right of band A and 0.50 px below it now settles at (0.291, 0.499) px, where
  release 2.0 ended at (0.000, 0.499) px (bench run `tracker`, run bench-5). The outputs are
  release 2.0's up to the first updating frame whose peak is off the centre on one axis alone
  (interface specification, Status word).
- The flow never copies the register that samples the reset's assertion, so that exactly one
  register samples it (`NEVER_CLONED` in the flow's settings). `make check-placed`, in
  CI, fails where a register that takes `rst_n`'s events has a copy (run route-7).
- The layout (run route-7) keeps release 2.0's outline, pins and pin order (`make
  final-pin-compare`). Its figures are in section Release 2.1 targets.
- Sign-off with `--record` gave SIGNOFF PASS on both grades (run signoff-9). From a clean clone
  of 75acc16, `make signoff SIGNOFF_GRADES="125 100"` gave SIGNOFF PASS with `--release` on both
  grades, 31 checks each, with the rebuild equal to release 2.1's digest and every project check
  passed but the fill timing, which is listed (run release-8).
- Open: the fill timing (59.4 ps, listed) and the scan data inputs in the flow's constraints
  (section Status). The kit's whole DRC deck, LU.c and LU.c1 included, found nothing on its
  GDS (`make drc-full`, run release-8).

**Release 2.0** is commit 2d12369 (runs place-2, route-5, eco-3, signoff-6, signoff-7, release-5
and release-6). It is a new layout of the same block, with the same pins, outline and behaviour
in cycles, closed at 8 ns and signed off in two grades on that one layout:

| Grade | Sign-off configuration | Design description | Constraints |
|---|---|---|---|
| 100 MHz | `signoff/crepe_tip.toml` | `design.json` | `constraints/func.sdc`, `constraints/shift.sdc` |
| 125 MHz | `signoff/crepe_tip_125.toml` | `design_125.json` | `constraints/125/func.sdc`, `constraints/125/shift.sdc` |

Both grades share the corners, OCV, uncertainty and the port budgets in ns. The 125 MHz grade has
`clk` at 8 ns in `func` (40 ns in `shift`) and `rst_n` bounded at 8 ns, and each grade's bench
runs the clock at its own period, so that its power is measured there.

- Release 1.3's tracker monitor (CONTROL [1]), which release 1.3 made in metal on release 1.2,
  is part of the RTL, the model, the bench, the survivor proofs and the specifications.
- The RTL is frozen for release 2.0 (run place-2). Synthesized and placed at 8 ns, every stage
  but the map's SRAM read keeps at least 0.43 ns at placement, and the read misses by 0.315 ns
  only at ideal clocks, within the bar of -0.4 ns. No RTL change and no stage were needed; the
  tracker's three spare frame-end cycles stay spare.
- The layout (run route-5) has release 1.3's pins, placed from its committed abstract and
  compared with it (`make pin-compare`). The trunk's repeaters stand 200 um apart so that every
  SRAM leads the registers by at least 0.49 ns at fast, and the spare cells are 119 clusters
  spread for reach bars derived at 8 ns.
- The metal-only ECO stage was tried on it with a change that keeps the function, and the whole
  sign-off passed on the changed layout (run eco-3).
- Sign-off with `--release` gave SIGNOFF PASS on both grades from clean clones of 2d12369, 31
  checks each (runs release-5 at 125 MHz and release-6 at 100 MHz). Both rebuilt route-5's
  layout (DEF and netlist byte-equal, GDS equal but for time stamps), and both record checks
  passed against the record runs signoff-6 and signoff-7.
- The kit's whole DRC deck, LU.c and LU.c1 included, found nothing on release-5's GDS (`make
  drc-full`, run release-5).
- Open: the fill timing (fifth attempt, 79.0 ps) and the scan data inputs in the flow's
  constraints (section Status).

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
with `make signoff`. The sign-off's lock check compares a project with the lock installed on
the machine, which holds today's limits, so an older release rebuilt beside that lock fails its
lock check alone; without the lock every release rebuilds as before.

## Release 2.1 targets

Figures of the layout of run route-7, from the project's reports and from sign-off's record runs
on it (signoff-9); the release runs (release-8) rebuilt the same layout from a clean clone.
Release 2.0's figures (route-5) are in the last column.

| Target | Bar | Measured | Release 2.0 |
|---|---|---|---|
| Sign-off, both grades | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` from a clean clone, 31 checks each (release-8) | PASS, 31 checks |
| Setup at slow, `func`, 125 MHz | at least 0 at every corner | +0.683 ns slow, +2.156 typical, +2.573 fast | +0.684 |
| Setup at slow, `func`, 100 MHz | at least 0 | +2.683 ns slow | +2.684 |
| Setup in `shift` | at least 0 | +4.587 ns slow (`rst_n`'s bound of 8 ns to the root), +6.587 at 100 MHz | +4.578 |
| Hold at fast, both modes | at least 50 ps | +0.071 ns; +0.282 ns at slow | +0.071 |
| Latency | W + 20, status word at tl + 36 | W + 20 for every pixel, status word at tl + 36 (bench-5) | the same |
| Frame | at most 4,352 cycles | 4,131 (bench-5) | 4,131 |
| Tracker, hot spot 0.30 px right and 0.50 px down | s_x from 0.25 to 0.35 px, s_y 0.499 px | (0.291, 0.499) px at both lane counts (bench-5) | (0.000, 0.499) |
| Reset root | one register takes `rst_n`'s fall | the stages and the root, none copied (`make check-placed`) | not checked |
| Register loads | at most 24 | 20 | 20 |
| Static IR drop | at most 3 % per rail | 0.048 % at 125 MHz, 0.038 % at 100 MHz (project's report) | 0.045, 0.036 % |
| Power on the workload at typical | at most 40.0 mW (125 MHz), 32.0 mW (100 MHz) | 38.54 mW (sign-off) and 37.75 mW (project's report) at 125 MHz, 30.21 mW (project's report) at 100 MHz | 38.19, 30.56 |
| Clock network at typical | at most 6.04 mW (125 MHz), 4.83 mW (100 MHz) | 6.02 and 4.81 mW | 5.83, 4.67 |
| Register spread at slow | at most 266 ps | 212 ps (insertion 2.471 to 2.683 ns) | 221 |
| Cell area with spares | at most 500,000 um2 | 498,744 um2 | 497,608 |
| Cells | stated, under the limit of 45,000 | 22,675 synthesized, 30,052 placed | 22,625, 29,992 |
| Outline, pins, pin order | release 1.3's | equal (`make final-pin-compare`) | equal |
| Hold buffers | stated, none at an SRAM pin | 24 (23 at port registers, 1 on a scan data input), none at an SRAM pin | 21 |
| Fill timing | the project's check, or listed | **open**: fill takes 59.4 ps of hold at slow at a map read endpoint that keeps 4.63 ns | 79.0 ps |
| Kit's whole DRC deck | every part with 0 errors | every part with 0 errors, LU.c and LU.c1 included (`make drc-full`, 3 h 14 min) | 0 errors |
| Spares | every reach within bars derived at 8 ns | 113 clusters, every function within its bar | 119 clusters |

The clock network's two figures are within 0.02 mW of their bars, with the leaves the largest
part (3.01 mW at 125 MHz); release 2.0 had 0.21 and 0.16 mW of room. The cell area is within
1,256 um2 of its bar.

## Release 3.0, in progress

The derivative `crepe_tip_8k` has its own design description (`design_8k.json`), mode
constraints (`constraints/8k`), flow configuration and constraints (`flow/8k`) and sign-off
configuration (`signoff/crepe_tip_8k.toml` with the locked `crepe_tip_8k.limits.toml`). Make
builds it with `BLOCK=crepe_tip_8k`, into `build/8k/`, and `make signoff` signs off both blocks
(`SIGNOFF_GRADES=8k` the derivative alone). Done so far:

- The interface and block specifications give its differences: frames up to 8,192 pixels and
  512 rows, HEIGHT [9:0], a 15-bit select address, field-major map addresses, 37-bit sums, the
  map's two-cycle reads with five first-word registers, its outline, clock and spares. The
  reference model and the bench serve both blocks (runs bench-4 and bench-5).
- The RTL serves both blocks by the define. Release 2.1's mends are the derivative's too: the
  tracker's fit (bench-5) and the single reset root (route-7).
- The map unit's formal proof shows that no bank is accessed in two consecutive cycles and that a
  capture register loads only at the second edge after its bank's read (`make map-proof`, in
  CI); the map unit asserts both in every bench run. The derivative's constraints give exactly
  those paths two cycles.
- First synthesis 23,207 cells; die 3,327.36 x 1,474.20 um at 54.00 % starting utilisation.
  Placed at 8 ns every stage keeps at least 0.863 ns, so the RTL is frozen with no change (run
  place-3). With the tracker's fit it synthesizes to 23,324 cells.
- The layout is closed (run route-7, two tries; route-6 was the layout before the mends), the
  metal-only ECO stage was tried on route-6's layout (run eco-4), and the integration notes cover
  the derivative.

![crepe_tip_8k's layout (run route-7)](runs/route-7-8k.png)

Figures of the kept layout (run route-7) from the project's reports and sign-off's record run
(signoff-9), against the derivative's targets; release 2.1's figure at 125 MHz in the last
column:

| Target | Bar | Measured | Release 2.1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` from a clean clone, 31 checks (release-8) | PASS |
| Setup at slow, `func`, 8 ns | at least 0 at every corner | +0.876 ns slow, +2.145 typical, +2.549 fast | +0.683 |
| Setup in `shift` | at least 0 | +4.429 ns (`rst_n`'s bound) | +4.587 |
| Hold at fast, both modes | at least 50 ps | +0.066 ns | 0.071 |
| Latency | W + 20, status word at tl + 36 | W + 20 for every pixel, tl + 36 (bench-5) | the same |
| Frame | at most 8,448 cycles on 8,192 pixels | 8,227 (bench-5) | 4,131 of 4,352 |
| Register loads | at most 24 | 21 (the reset root) | 20 |
| Static IR drop | at most 3 % per rail | 0.054 % at typical | 0.048 % |
| Power on the workload at typical | at most 46.0 mW (locked goal) | 39.30 mW (sign-off), 38.44 mW (project's report) | 38.54 mW |
| Clock network at typical | at most 6.5 mW | 6.07 mW | 6.02 |
| Register spread at slow | at most 266 ps | 237 ps | 212 |
| Cells | stated, under 46,000 | 23,324 synthesized, 30,759 placed | 22,675, 30,052 |
| Die | 54 % starting utilisation, 4.8 to 5.0 mm2 | 54.00 % (place-3), 4,905,194 um2 | 3,182,525 um2 |
| Hold buffers | stated, none at an SRAM pin | 120 (104 on scan data inputs, 14 at port registers, 2 at register and gate inputs), none at an SRAM pin | 24 |
| Fill timing | the project's check, or listed with its figure | **listed**: 59.7 ps at a map read endpoint that keeps 6.44 ns (route-6 passed at 46.5 ps) | open, 59.4 ps |
| Kit's whole DRC deck | every part with 0 errors | **not finished**: still in the part with LU.c and LU.c1 after 5 h 4 min when the session ended it (release-8) | 0 errors |
| Spares | every reach within bars derived at 8 ns | 77 clusters, every function within its bar | 113 clusters |

The clock and drop figures are the project's own reports at sign-off's corners. `make signoff
SIGNOFF_GRADES=8k` from a clean clone of 75acc16 gave SIGNOFF PASS with `--release`, 31 checks,
with every project check passed but the fill timing, which is listed (run release-8). Not done
yet: the kit's whole DRC deck on the derivative's GDS, which ran over 5 hours without ending
(release-8) and needs a session's start, and the release itself.

## Release 2.0 targets

Figures of the layout of run route-5, from the project's reports and from sign-off's runs on it
(the record runs signoff-6 at 100 MHz and signoff-7 at 125 MHz, and the release runs release-5 and
release-6, which rebuilt the same layout from clean clones and gave the same figures).

| Target | Bar | Measured | Run |
|---|---|---|---|
| Sign-off, both grades | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 checks, at 125 MHz and at 100 MHz | release-5, release-6 |
| Setup at slow, `func`, 125 MHz | at least 0 at every corner | +0.684 ns slow, +1.754 typical, +2.371 fast | route-5 |
| Setup at slow, `func`, 100 MHz | at least 0 | +2.684 ns slow | route-5 |
| Setup in `shift` | at least 0 | +4.578 ns slow (`rst_n`'s bound of 8 ns), +6.578 at 100 MHz | route-5 |
| Hold at fast, both modes | at least 50 ps | +0.071 ns; +0.271 ns at slow | route-5 |
| Latency | W + 20, status word at tl + 36 | W + 20 for every pixel, status word at tl + 36 | bench-3 |
| Frame | at most 4,352 cycles | 4,131 | bench-3 |
| Register loads | at most 24 | 20 | route-5 |
| Static IR drop | at most 3 % per rail | 0.045 % at 125 MHz, 0.036 % at 100 MHz (sign-off) | route-5 |
| Power on the workload at typical | at most 40.0 mW (125 MHz), 32.0 mW (100 MHz) | 38.19 and 30.56 mW (sign-off) | route-5 |
| Clock network at typical | at most 6.04 mW (125 MHz), 4.83 mW (100 MHz) | 5.83 and 4.67 mW | route-5 |
| Register spread at slow | at most 266 ps | 221 ps (insertion 2.317 to 2.539 ns) | route-5 |
| Cell area with spares | at most 500,000 um2 | 497,608 um2 | route-5 |
| Cells | stated, under the limit of 45,000 | 22,625 synthesized, 29,992 placed | place-2, route-5 |
| Outline, pins, pin order | release 1.3's | equal (`make pin-compare`) | route-5 |
| Hold buffers | stated, none at an SRAM pin | 21 (17 on scan data inputs), none at an SRAM pin | route-5 |
| Fill timing | the project's check, or listed with the fifth attempt's figure | **open**: fill takes 79.0 ps of hold at slow | route-5 |
| Kit's whole DRC deck | every part with 0 errors | every part with 0 errors, LU.c and LU.c1 included (`make drc-full`, 3 h 44 min) | release-5 |
| Spares | at least 39 clusters, every reach within bars derived at 8 ns | 119 clusters, every function within its bar | route-5 |

## Release 1.3 targets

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

Release 2.1 is released as commit 75acc16. Closed on its layout (route-7): setup and hold in both modes at
every corner for both grades, the clock network's power at both grades, the register spread, the
SRAM leads with no hold buffer at an SRAM pin, the cell area with spares, the pins against
release 1.3's abstract, the spare reach against the bars derived at 8 ns, the single reset root,
and the views against the layout (within 2.8 ps). One set of views serves both grades: the
timing models written under the 125 MHz grade's constraints equal the committed ones, written
under the 100 MHz grade's (`make views-125`). Sign-off with `--record` gave SIGNOFF PASS on both
grades' configurations and on the derivative's, 30 checks each (run signoff-9, in the build that
made the layouts). From clean clones of 75acc16, `make signoff` gave SIGNOFF PASS with
`--release` on both grades and on the derivative, 31 checks each, and every project check passed
but the fill timing of both blocks, which is listed (run release-8). The kit's whole DRC deck
with its extra rules found nothing on release 2.1's GDS, LU.c and LU.c1 included (`make
drc-full`, run release-8).

Release 2.0 (commit 2d12369, route-5) was signed off the same way (runs signoff-6, signoff-7,
release-5 and release-6), and the kit's whole DRC deck found nothing on its GDS (run release-5).

Open:

- Fill timing (`make fill-timing`, listed in `signoff/pending`): the check holds every endpoint to
  the ECO's 50 ps hold margin, and at slow the chip's fill takes 59.4 ps from the map's SRAM read
  paths on release 2.1's layout (79.0 ps on release 2.0's), which keep 4.63 ns with fill. At
  endpoints with under 0.25 ns of hold, fill takes at most 20 ps. The derivative's check misses
  in the same way, at 59.7 ps, and is listed too. The fifth attempt, on release 2.0's layout
  (route-5, Fill timing, the fifth attempt), started the spine on the register trunk and passed
  the check (38.3 to 46.8 ps), but the SRAMs' lead then follows the tree's insertion, which moved
  by 0.35 ns from one placement to the next, and the SRAM pins took 2 to 212 hold buffers. The
  kept layouts keep the lead and no hold buffer at an SRAM pin. Setting each SRAM's
  tap from the tree's measured insertion is the next step.
- The flow's constraints still time every register's scan data input at the 8 ns period, which
  neither mode has (function mode holds `scan_en` at 0, shift mode times those paths at 40 ns).
  A trial with five cycles on them, as `scan_en` and `test_mode` have, gave another repair after
  the tree and a layout no better (0.391 ns func and 3.412 ns shift in the ECO timer, against
  0.556 and 4.582; route-5, Scan data paths in the flow's constraints), so releases 2.0 and 2.1
  keep the old constraints. The paths are short, and sign-off times them in shift mode.
- The metal-only ECO stage can prove a change against the RTL that describes it; release 1.3's
  proof of a change of function, and its limit (a wrong gate in a new register's D logic left it
  undecided after 1,958 s, run eco-2), stay with release 1.3's commit.
- Survivor proofs: the four monitor survivors of release 1.3 now have proofs (run bench-3). As
  before, the slot-valid survivor's induction step is split into 41 groups, and that the groups
  together make the step is argued, not machine-checked. The proofs run by hand, not in CI.
- The coverage points of the monitor cases are pass or fail checks of the bench, because
  sign-off's coverage counts RTL lines and branches (100 % of both).
- Metal density is not checked on the block, which is delivered without fill. The kit's density
  rules are global and windowed rules of the chip, and TM2.c (at least 25 % TopMetal2) can't hold
  inside a block that leaves TopMetal2 to the chip, so `[decks] density` stays off.
- Sign-off's frozen table could not compare the pins with release 1.3's abstract: it refuses a
  start that holds no cell ("start.v holds no cell in crepe_tip"), so `make pin-compare` stands
  in, seen to fail with one pin moved by one track.
- The five-lane bench runs on a sign-off configuration of its own, which differs from the main
  one only by the define that picks LANES = 5 (`make signoff-lanes5`). It can't be an extra bench
  of the main configuration, because sign-off's mutants check builds every bench around the
  nine-lane design and a five-lane bench then fails with no mutant on.

`signoff/pending` holds the rows of the fill timing of both blocks, above, and there is no
`tb/pending`.

## Running it

The test command, which CI runs, is

    make ci

It runs crepe_tip's netlist and flow-input comparisons with release 2.1's digest (`make
netlist-compare`, `make flow-inputs-compare`), sign-off's bench groups (lock, design, bench,
mutants, coverage) for LANES = 9 and for LANES = 5 on the 125 MHz configuration, the bench on the
100 MHz configuration (`make bench-100`), the five-lane bench in the four-state simulator with
the monitor run, synthesis and the flow through placement with its checks (the outline's
starting utilisation, constraints against the layout, the check that no register taking
`rst_n`'s events has a copy, the floorplan and scan check, equivalence
of the placed netlist to the RTL, sign-off's early checks), the four-state reset check and the
scan shift simulation. For the derivative it runs the map unit's proof (`make map-proof`) and
the flow through placement with the same checks (`make ci-flow-8k`).

`make signoff` rebuilds both blocks from a clean checkout to GDS and signs off each block and
grade in a run of its own (`SIGNOFF_GRADES=125`, `100` or `8k` runs one). For crepe_tip it
compares the rebuild with release 2.1's digest (`make release-compare`), runs the project's own
checks on the final layout, builds and checks the views, and then runs the whole sign-off of both grades,
`signoff/crepe_tip_125.toml` and `signoff/crepe_tip.toml`, as a release. For the derivative it
runs the map proof and its own checks, builds and checks its views and runs
`signoff/crepe_tip_8k.toml`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` instead.
`make drc-full` runs the kit's whole DRC deck, extra rules included, on the final GDS (`BLOCK=crepe_tip_8k`
for the derivative's). `make metal-eco` makes a metal-only change on the final database
(`doc/metal_eco.rst`). Stages are redone when the content of their inputs changes; results go to
`build/`.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts, the IHP
SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, and the synthesis, place-and-route, simulation
and equivalence tools that `tools/README.rst` names with their versions and the steps they run.
The survivor proofs (`tb/mutant_proofs/run_proofs.sh`, run by hand) need SymbiYosys with Yosys's
read_slang and Yices 2; they were run with SBY 0.68, Yosys 0.69 and Yices 2.7.0. The map unit's
proof (`make map-proof`) needs SymbiYosys and Z3, which it runs with abc pdr and smtbmc (Z3
4.13.3), never Yices.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block specification, interface specification, design review, integration notes, metal-only ECO notes, spare cell map |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | untimed bit-exact reference model, the bench's scoreboard |
| `tb/` | top-level bench of both blocks, reset X check, scan shift check, survivor proofs, the map unit's proof (`map_proof/`) |
| `constraints/` | one SDC per mode (`func`, `shift`) for crepe_tip's 100 MHz grade, in `125/` for its 125 MHz grade, and in `8k/` for the derivative |
| `flow/` | flow configuration and the team's floorplan, grid, scan, cloning, spare cell, clock, ECO and metal-only ECO scripts, which serve both blocks; the derivative's configuration and flow constraints in `8k/` |
| `scripts/` | project checks and reports (extraction at the sign-off corners, slack, ECO agreement, clock tree, clock rules, SRAM ports, fanout, hold buffers, spare cells, power, fill timing, views, base layers, scan trace, spare paths) |
| `views/` | committed hand-off abstract and Liberty of release 2.1's layout and, in `8k/`, of the derivative's (generated by `make views`), the digests of releases 2.1 and 2.0 in `release_2.1/` and `release_2.0/` (generated by `make release-digest`), and release 1.3's abstract in `release_1.3/` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of crepe_tip's two grades and of the derivative, the locked limits and the open items |
| `runs/` | run table (`runs.csv`), `signoff.csv`, and a record of each run that decided something |

## What was run and what was not

- Run for release 2.1: the bench groups of both blocks with coverage and mutants, the tracker's
  new cases seen to fail on release 2.0's RTL and model, 14 hand-made mutants of the new logic,
  and the survivor lemmas that read the tracker (bench-5); the placed check of `rst_n`'s
  samplers, seen to fail on the derivative's previous placement and on hand-made copies
  (route-7); both blocks through the whole flow, two tries of the derivative, and every project
  report of `make signoff` on both kept layouts, fill timing, views, scan shift and four-state
  checks included (route-7); sign-off with `--record` on crepe_tip's two grades and on the
  derivative (signoff-9); `make signoff` with `--release` from clean clones of every block and
  grade (release-8).
- Also run on both new layouts: the metal-only ECO trial with its base layers, equivalence, spare
  paths, spare reading, scan shift and sign-off's routing, antenna, DRC and LVS checks (eco-5).
- Not run for release 2.1: the whole sign-off on an ECO trial's layout, and a comparison of the
  views' SPEF with sign-off's own extraction. The survivor proofs that don't read the tracker were not
  run again.
- Run for release 3.0 before release 2.1: release 2.0's digest and its comparisons, each seen to
  fail on a changed input, and four rebuilds of crepe_tip that equal it (digest-1); the bench
  groups of both blocks with coverage and mutants, the survivor's lemma on the derivative
  (bench-4); the map unit's proof and three bad copies (proof-1); the first synthesis, two
  floorplan arrangements and the placed slack (place-3); three layouts to the final report with
  every project report on the kept one (route-6); the metal-only ECO trial on route-6's layout
  and sign-off's routing, antenna, DRC and LVS checks on it (eco-4); the derivative's record
  sign-off (signoff-8); `--release` sign-off from clean clones of every block and grade
  (release-7). Those layouts are replaced by route-7's.
- Not run for release 3.0 yet: the kit's whole DRC deck to its end on the derivative's GDS
  (release-8 stopped it after 5 h 4 min), the whole sign-off on an ECO trial's layout, the five-lane
  tracker on the derivative, and a comparison of the derivative's SPEF with sign-off's
  extraction.
- Run on release 2.0: the bench groups, coverage and mutants at both lane counts and both grades,
  and the survivor proofs by hand (bench-3); the per-stage slack at placement and the test pins'
  paths (place-2); nine layouts to the final report with the project's reports, and on the kept
  one every project check of `make signoff`, the views and their check (route-5), and sign-off
  with `--record` on each grade (signoff-6, signoff-7); the ECO trial with its equivalence, base
  layers, spare paths and spare reading, and the whole sign-off on its layout, SIGNOFF PASS with
  31 checks (eco-3); `make signoff` of each grade from a clean clone, with `--release` (release-5,
  release-6), and the kit's whole DRC deck on release-5's GDS, every part with 0 errors; the flow with the scan data inputs at the shift budget, to the ECO timer's figures
  (route-5).
- Not run on release 2.0: what Open lists; the fill-aware timing under the 100 MHz grade's
  constraints (hold does not depend on the period, so only setup with fill is unread there);
  a comparison of the views' SPEF with sign-off's own extraction; views built from an ECO's
  layout; the kit's extra DRC rules on the ECO trial's layout. The next four items are release 1.3's.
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
  0.045 % drop at 125 MHz (route-5) leaves nearly all of the 3 % to the chip's grid above it.
- The tracker uses plain correlation sums, as the requirements define them; on scenes with a
  strong brightness gradient its shift runs to the clamp (block specification, Units and
  pipeline). The model and the RTL agree on this.
