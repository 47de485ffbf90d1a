release-3: release 1.2 from a clean clone
=========================================

Release 1.2 is commit d8fb4fd. We cloned it into an empty folder, linked its ``build/`` to an
empty folder of its own and ran ``make signoff``, which builds the layout from the RTL, runs every
check of the project's on the final layout, builds and checks the hand-off views, and then runs
the sign-off with ``--release`` (every check, nothing open). It took 1 h 19 min on the machine's
15 cores, beside the trial ECO's sign-off and two runs of the kit's extra DRC rules, and ended::

    signoff: fill-timing open, as listed
    ...
    SIGNOFF PASS crepe_tip: 31 passed; not applicable: frozen, levels, faults
    signoff: 0 failed

The fill-timing check of the project's failed as in route-4 and is open in ``signoff/pending``
(route-4, section Fill timing); every other project check passed, among them the ECO agreement,
the clock rules and the spare cells. The record check compared the main figures with
``runs/signoff.csv`` from run signoff-4 and passed (17 of 17). The layout, the netlist and every
figure below equal those of route-4 and signoff-4: the clone's GDS equals signoff-4's record by
record but for the time stamps, and so does the GDS on which the kit's extra DRC rules ran (see
below).

.. image:: route-4.png

Sign-off, by check (seconds from the start of its run)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        13 of 13 items passed, 54 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 116 s
    PASS  placement    3 of 3 items passed, 139 s
    PASS  antenna      1 of 1 items passed, 179 s
    PASS  grid         7 of 7 items passed, 217 s
    PASS  gatesim      20 of 20 items passed, 275 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   19 of 19 items passed, 277 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 289 s
    PASS  corners      12 of 12 items passed, 290 s
    PASS  macros       19 of 19 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  exceptions   3 of 3 items passed, 357 s
    PASS  constrained  19 of 19 items passed, 357 s
    PASS  clocks       10 of 10 items passed, 357 s
    PASS  sdc          22 of 22 items passed, 360 s
    PASS  power        3 of 3 items passed, 369 s
    PASS  routing      6 of 6 items passed, 602 s
    PASS  ir           2 of 2 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 1333 s
    PASS  lvs          13 of 13 items passed, 1549 s
    PASS  drc          3 of 3 items passed, 1920 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-2)
     - release 1.2
   * - setup slack, func, slow / typical / fast (ns)
     - 1.392 / 3.942 / 4.454
     - 1.400 / 3.845 / 4.405
   * - setup slack, shift, slow / typical / fast (ns)
     - 5.801 / 7.356 / 8.230
     - 6.029 / 7.500 / 8.321
   * - hold slack, both modes, slow / typical / fast (ns)
     - 0.282 / 0.172 / 0.090
     - 0.277 / 0.157 / 0.080
   * - clock insertion delay, mean at slow (ns), register skew (ps)
     - 2.124, 266
     - 2.376, 252
   * - clock buffers, hold buffers
     - 838, 151
     - 869, 22
   * - power on the workload, typical (mW), of it the clock network
     - 30.7, 4.83
     - 30.8, 4.96
   * - static drop (% of supply)
     - 0.041
     - 0.048
   * - cells, synthesized / placed
     - 22,296 / 27,676
     - 22,296 / 28,407 (741 of them spare cells)
   * - standard-cell area (um2), utilisation (%)
     - 465,444, 55.4
     - 475,825 (466,201 without the spares), 55.8
   * - die (um2)
     - 3,182,525
     - 3,182,525
   * - wire (um), vias
     - 1,641,859, 208,784
     - 1,676,314, 214,388
   * - mutants caught, all / control (%)
     - 96.7 / 95.0
     - 96.7 / 95.0
   * - lines and branches covered (%)
     - 100 / 100
     - 100 / 100

Left out, and why
-----------------

- The fill-timing check stands open: at slow the chip's fill takes 66.2 ps of hold from the map's
  read paths, over the 50 ps that the check allows at any endpoint, while those paths keep
  4.87 ns (route-4, section Fill timing).
- The clock network's power at typical, 4.96 mW, is over release 1.1's 4.83 mW, which this
  release was to hold (route-4, section Before and after). No check of sign-off's or the
  project's holds it, so it does not fail this run.
- The kit's extra DRC rules: a release of over 10,000 cells leaves them out. In a run of their own on the same GDS (route-4,
  Extra DRC rules), every part passed with no marker but LU.c and LU.c1, which had not finished
  after 3 h when this release was recorded.
- Metal density: the block is delivered without fill, and the kit's density rules are the chip's
  (see route-2 and the integration notes).
- Sign-off's notes that the project reads as limits of this run, as at release 1.1: the
  equivalence of the RTL with the netlist rests on random simulation for part of its compare
  points; both equivalence checks compare only with ``scan_en`` and ``test_mode`` at 0 and leave
  out ``scan_out``, which the scan shift simulation covers; power takes its activity from a run
  without cell delays, so glitch power is left out; the SRAMs are black boxes in DRC and LVS.
- Gate-level simulation with delays, crosstalk, and reset edges inside a setup or recovery window
  were not run.
