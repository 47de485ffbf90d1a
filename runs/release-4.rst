release-4: release 1.3 from a clean clone
=========================================

Release 1.3 is commit dc384ac. We cloned it into an empty folder, linked its ``build/`` to an
empty folder of its own and ran ``make signoff``. That rebuilds release 1.2's base with the frozen
flow, makes the change of ``eco/changes.txt`` on it, runs the project's checks on the changed
layout, builds and checks its views, and then runs the sign-off with ``eco/crepe_tip.toml`` and
``--release`` (every check, nothing open). It took 1 h 31 min on the machine's 15 cores, beside
two runs of the kit's extra DRC rules, and ended::

    signoff: eco-fill-timing open, as listed
    ...
    SIGNOFF PASS crepe_tip: 32 passed; not applicable: levels, faults
    signoff: 0 failed

The project's fill-timing check of the changed layout failed as in eco-2 and is open in
``signoff/pending``; every other project check passed. Among them, the rebuilt base equals the
digest of release 1.2's own GDS (``base_digest: 9 layers of build/flow/final.gds against
eco/base_digest.txt, 0 failures``), so the base that a clean clone of this commit builds is
release 1.2's. The change's three proofs were EQUIVALENT and every chain shifted at the stated
length. The record check compared the main figures with ``runs/signoff.csv`` from run signoff-5
and passed (17 of 17). The clone's changed GDS equals the GDS of eco-2 and signoff-5, and the
GDS on which the kit's extra DRC rules ran, record by record but for the time stamps.

.. image:: eco-2.png

Sign-off, by check (seconds from the start of its run)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  bench        14 of 14 items passed, 35 s
    PASS  crossings    4 of 4 items passed, 76 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  corners      12 of 12 items passed, 135 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 195 s
    PASS  clocks       10 of 10 items passed, 211 s
    PASS  constrained  19 of 19 items passed, 211 s
    PASS  exceptions   3 of 3 items passed, 212 s
    PASS  sdc          22 of 22 items passed, 214 s
    PASS  gatesim      22 of 22 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  macros       19 of 19 items passed, 256 s
    PASS  frozen       8 of 8 items passed, 310 s
    PASS  power        3 of 3 items passed, 355 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  routing      6 of 6 items passed, 869 s
    PASS  equiv        6 of 6 items passed, 1017 s
    PASS  rtl          7 of 7 items passed, 1377 s
    PASS  lvs          13 of 13 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 1914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-3)
     - release 1.3
   * - setup slack, func, slow / typical / fast (ns)
     - 1.400 / 3.845 / 4.405
     - 1.400 / 3.843 / 4.404
   * - setup slack, shift, slow / typical / fast (ns)
     - 6.029 / 7.500 / 8.321
     - 6.029 / 7.500 / 8.321
   * - hold slack, both modes, slow / typical / fast (ns)
     - 0.277 / 0.157 / 0.080
     - 0.278 / 0.157 / 0.080
   * - register skew at slow (ps), sign-off's clock skew
     - 252
     - 250
   * - power on the workload, typical (mW), of it the clock network
     - 30.8, 4.96
     - 30.8, 4.96
   * - static drop (% of supply)
     - 0.048
     - 0.048
   * - cells, synthesized / placed
     - 22,296 / 28,407
     - 22,321 (patched RTL) / 28,407
   * - cells added, removed, resized, moved; nets routed again
     - none
     - 0, 0, 0, 0; 39
   * - standard-cell area (um2), utilisation (%)
     - 475,825, 55.8
     - 475,825, 55.8
   * - wire (um), vias
     - 1,676,314, 214,388
     - 1,679,078, 214,495
   * - scan chains (flops)
     - 442, 447, 451, 440, 437, 439, 443, 452
     - 443, 447, 452, 440, 437, 439, 443, 452
   * - mutants caught, all / control (%)
     - 96.7 / 95.0
     - 96.7 / 100
   * - lines and branches covered (%)
     - 100 / 100
     - 100 / 100

Left out, and why
-----------------

- The fill-timing check of the changed layout stands open, at 66.1 ps on the map's SRAM read
  paths, as in release 1.2 (eco-2). A change in metal leaves the clock tree's cells as they were.
- The clock network's power at typical, 4.96 mW, stays over release 1.1's 4.83 mW, which release
  1.2 was to hold; no check of sign-off's or the project's holds it.
- The kit's extra DRC rules: a release of over 10,000 cells leaves them out, and they ran on the
  same GDS in a run of their own (eco-2, section Extra DRC rules).
- Metal density: the block is delivered without fill, and the kit's density rules are the chip's.
- The ECO timer's agreement is not a part of this release's checks, since the metal-only stage
  repairs nothing.
- Sign-off's notes that the project reads as limits of this run, as at release 1.2: part of the
  rtl check rests on random simulation (349 of 12,610 points); both equivalence checks compare
  only with ``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``, which the scan check
  covers; power takes its activity from a run without cell delays; the SRAMs are black boxes in
  DRC and LVS.
- Gate-level simulation with delays, crosstalk, and reset edges inside a setup or recovery window
  were not run.
