release-2: release 1.1 from a clean clone
=========================================

Release 1.1 is commit be12031. We cloned it into an empty folder, linked its ``build/`` to an
empty folder of its own and ran ``make signoff``, which builds the layout from the RTL, runs every
check of the project's on the final layout, builds and checks the hand-off views, and then runs
the sign-off with ``--release`` (every check, nothing open). It took 57 min 2 s on the machine's
15 cores and ended::

    signoff: fill-timing open, as listed
    ...
    SIGNOFF PASS crepe_tip: 31 passed; not applicable: frozen, levels, faults
    signoff: 0 failed

The fill-timing check of the project's failed as in route-3 and is open in ``signoff/pending``
(route-3, section Fill); every other project check passed. The record check compared the main
figures with ``runs/signoff.csv`` from run signoff-3 and passed (17 of 17). The layout, the netlist
and every figure below equal those of route-3 and signoff-3.

.. image:: route-3.png

Parts and times
---------------

Times are from the output files' dates in the clone's build folder.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - synthesis and the flow to GDS (``make final``)
     - 22,296 cells; 27,676 placed; no router violation
     - about 2 min
   * - clock tree at every corner and mode (``make clock-tree``)
     - register skew 266 ps at slow, 106 ps at fast; SRAMs lead by 0.98 to 1.73 ns at slow;
       nothing flagged
     - 3 min 45 s
   * - final slack at every corner and mode (``make final-slack``)
     - setup 1.392 ns, hold 0.090 ns; equal to sign-off's
     - 3 min 41 s
   * - SRAM ports at slow and fast (``make sram-paths``)
     - input setup 5.47 ns and hold 0.090 ns at worst
     - 3 min 17 s
   * - fanout, hold buffers, TopMetal2 check
     - 20 loads at most; 151 hold buffers; no TopMetal2 shape
     - under 10 s
   * - power and drop at every corner (``make power-corners``)
     - 24.3 / 30.1 / 38.0 mW; clock network 4.83 mW at typical; drop at most 0.041 %
     - 8 min 42 s
   * - timing with the chip's fill (``make fill-timing``)
     - worst with fill: setup 1.360 ns, hold 0.098 ns; 64 ps of hold taken at slow from SRAM
       read paths (open, as listed)
     - 7 min 40 s
   * - four-state reset checks, scan shift of all eight chains, views and their check
     - pass; every port within 2.7 ps of flat timing
     - about 3 min
   * - five-lane bench (``make signoff-lanes5``, ``make bench-lanes5``)
     - bench, coverage and mutants pass
     - about 4 min
   * - sign-off, ``--release``
     - SIGNOFF PASS, 31 checks
     - 22 min 30 s

Sign-off, by check (seconds from the start of its run)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        13 of 13 items passed, 25 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  clocks       10 of 10 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  power        3 of 3 items passed, 330 s
    PASS  ir           2 of 2 items passed, 629 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  rtl          7 of 7 items passed, 1049 s
    PASS  lvs          13 of 13 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1460 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=4.6544e+05 wire_length_um=1.6419e+06 power_mw=30.699 period_ns=10
      setup_slack_ns=1.3918 hold_slack_ns=0.0897

The other checks (design, size, structure, coverage, mutants, crossings, placement, antenna,
grid, parasitics, electrical, corners, gatesim, macros, constrained, exceptions, sdc) passed as
well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-1)
     - release 1.1
   * - setup slack, func, slow / typical / fast (ns)
     - 1.428 / 3.891 / 4.418
     - 1.392 / 3.942 / 4.454
   * - setup slack, shift, slow / typical / fast (ns)
     - 5.615 / 7.278 / 8.213
     - 5.801 / 7.356 / 8.230
   * - hold slack, both modes, slow / typical / fast (ns)
     - 0.230 / 0.156 / 0.091
     - 0.282 / 0.172 / 0.090
   * - clock insertion delay, mean at slow (ns), register skew (ps)
     - 2.298, 208
     - 2.124, 266
   * - clock buffers, hold buffers
     - 993, 1,694
     - 838, 151
   * - power on the workload, typical (mW), of it the clock network
     - 31.8, 5.59
     - 30.7, 4.83
   * - static drop (% of supply)
     - 0.035
     - 0.041
   * - cells, synthesized / placed
     - 22,296 / 29,303
     - 22,296 / 27,676
   * - standard-cell area (um2), utilisation (%)
     - 491,695, 56.3
     - 465,444, 55.4
   * - die (um2)
     - 3,182,525
     - 3,182,525
   * - wire (um), vias
     - 1,667,008, 215,522
     - 1,641,859, 208,784
   * - mutants caught, all / control (%)
     - 96.7 / 95.0
     - 96.7 / 95.0
   * - lines and branches covered (%)
     - 100 / 100
     - 100 / 100

Left out, and why
-----------------

- The fill-timing check stands open: at slow the chip's fill takes 64 ps of hold from the SRAMs'
  read paths, over the 50 ps that the check allows at any endpoint, while those paths keep
  3.86 ns (route-3, section Fill).
- The kit's extra DRC rules: a release of over 10,000 cells leaves them out. They ran on release
  1.0's GDS in a run of their own (``make drc-full``, run route-2), not on this one.
- Metal density: the block is delivered without fill, and the kit's density rules are the chip's
  (see route-2 and the integration notes).
- Sign-off's notes that the project reads as limits of this run, as at release 1.0: the
  equivalence of the RTL with the netlist rests on random simulation for 349 of 12,604 compare
  points; both equivalence checks compare only with ``scan_en`` and ``test_mode`` at 0 and leave
  out ``scan_out``, which the scan shift simulation covers; power takes its activity from a run
  without cell delays, so glitch power is left out; the SRAMs are black boxes in DRC and LVS.
- Gate-level simulation with delays, crosstalk, and reset edges inside a setup or recovery window
  were not run.
