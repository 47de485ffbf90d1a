release-5 and release-6: release 2.0 from clean clones
======================================================

Release 2.0 is commit 2d12369. We cloned it twice into empty folders, linked each clone's
``build/`` to an empty folder of its own, and ran ``make signoff`` in each with one grade, in a
shell with an empty environment but the tool paths and an empty ``HOME``:

- release-5, the 125 MHz grade: ``make signoff SIGNOFF_GRADES=125``.
- release-6, the 100 MHz grade: ``make signoff SIGNOFF_GRADES=100``, started nine minutes later.

Each rebuilds the block from the RTL to the GDS, runs every project check of ``make signoff`` on
the final layout, builds and checks the views, and then runs the sign-off of its grade with
``--release`` (every check, nothing open). Both took 91 minutes on the machine's 15 cores, side by
side and beside the kit's whole DRC deck, which ran on release-5's GDS (section The kit's whole
DRC deck). Both ended::

    signoff: fill-timing open, as listed
    ...
    SIGNOFF PASS crepe_tip_125: 31 passed; not applicable: frozen, levels, faults
    signoff: 0 failed

    signoff: fill-timing open, as listed
    ...
    SIGNOFF PASS crepe_tip: 31 passed; not applicable: frozen, levels, faults
    signoff: 0 failed

The project's fill-timing check failed as on route-5 (79.0 ps at slow) and is open in
``signoff/pending``. Every other project check passed. The record check compared the main figures
with the rows of ``runs/signoff.csv`` from runs signoff-6 and signoff-7 and passed (17 of 17 in
each). The final DEF and netlist of both clones are byte-equal to those of route-5's build, and
the three GDS files are equal record by record but for the time stamps, so both grades were
signed off on the one layout of route-5. The views that each clone built equal the committed
ones.

.. image:: route-5.png

Sign-off of the 125 MHz grade, by check (seconds from the start of its run)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  bench        14 of 14 items passed, 36 s
    PASS  crossings    4 of 4 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  placement    3 of 3 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 194 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  corners      12 of 12 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 227 s
    PASS  macros       19 of 19 items passed, 239 s
    PASS  gatesim      22 of 22 items passed, 253 s
    PASS  clocks       10 of 10 items passed, 277 s
    PASS  constrained  19 of 19 items passed, 277 s
    PASS  exceptions   3 of 3 items passed, 280 s
    PASS  sdc          22 of 22 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  power        3 of 3 items passed, 368 s
    PASS  routing      6 of 6 items passed, 796 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  rtl          7 of 7 items passed, 1359 s
    PASS  lvs          13 of 13 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 1950 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

The 100 MHz grade passed the same checks, the last of them drc at 1,928 s.

.. list-table:: Sign-off's figures by grade
   :header-rows: 1

   * - figure
     - 125 MHz (release-5)
     - 100 MHz (release-6)
   * - period (ns)
     - 8
     - 10
   * - setup slack, worst of both modes and every corner (ns)
     - 0.684
     - 2.684
   * - hold slack (ns)
     - 0.071
     - 0.071
   * - power on the workload at typical (mW)
     - 38.19
     - 30.56
   * - synthesized cells
     - 22,625
     - 22,625
   * - cell area (um2)
     - 4.9761e+05 as printed
     - 4.9761e+05 as printed
   * - timed endpoints, exceptions, excepted endpoints
     - 15,801, 8, 12
     - 15,801, 8, 12

Project checks, as both clones printed them::

    pin_compare: outline, 121 pins and their order (north 33, south 66, west 20, east 0) equal views/release_1.3/crepe_tip.lef
    clock_tree: func slow latency 2.317 to 2.539 (mean 2.409), skew 0.221, SRAMs lead by 1.071 to 1.996, 774 clock buffers, worst clock slew 0.173 ns, no SDC limit, 0 flagged
    clock_tree: func fast latency 0.997 to 1.078 (mean 1.039), skew 0.080, SRAMs lead by 0.487 to 0.871, 774 clock buffers, worst clock slew 0.076 ns, no SDC limit, 0 flagged
    clock_rules: 836 clock nets: branch CLOCK_SPACED 292, leaf CLOCK_SPACED 521, spine CLOCK_SPACED 13, trunk CLOCK_WIDE 10; 0 off their level's rule
    eco_agreement: 8 of 8 figures within 1 ps
    fanout: 3672 registers, largest 20 loads (u_config.address_q\[0\]$_DFFE_PP_), 0 over 24
    hold_buffers: 21 in 3 groups, 50 port registers
    fill_timing: 6 sessions, largest hold drop 0.0790 ns against a margin of 0.050 ns, worst slack with fill setup 0.6290 hold 0.0732 ns
    scan_lengths: 8 chains of 441, 449, 450, 438, 439, 439, 446, 451 flops, 3553 in build/flow/final.v
    views-125: slow model equals the committed one
    check_views: slow clock-to-output max worst +2.9 ps at out_valid (flat 3.3615 ns, Liberty 3.3644 ns)

Power by the project's report at typical: 37.41 mW at 125 MHz and 29.93 mW at 100 MHz, of which the
clock network is 5.83 and 4.67 mW; the worst drop is 0.537 mV (0.045 %) and 0.430 mV (0.036 %).

The kit's whole DRC deck
------------------------

``make drc-full`` ran in release-5's clone once its GDS was written, beside the two release runs.
It runs sign-off's drc check alone with the kit's extra rules on and a longer time-out, on a copy
of the 125 MHz grade's configuration that differs only in those two settings. Every part of the
deck found nothing, LU.c and LU.c1 included::

    PASS  drc          3 of 3 items passed, 13432 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table:: The deck's parts, as their logs end
   :header-rows: 1

   * - part
     - rules
     - errors
     - time (s)
   * - main tables, front-end tables, wells
     - the deck's own rule tables
     - 0
     - 421, 513, 683
   * - extra parts 1, 2, 3 and 5
     - the maximal rule set, split
     - 0 each
     - 1,073, 1,077, 817, 439
   * - extra part 0
     - the maximal rule set's largest part, LBE rules among them
     - 0
     - 9,409
   * - extra part 4
     - LU.c and LU.c1
     - 0
     - 12,764

The SRAMs are the kit's and are checked as black boxes. Density is not checked on the block
(README, Open).

Not run
-------

- Sign-off's frozen table has nothing to compare (the configurations freeze nothing). The pins
  and outline are held to release 1.3's abstract by the project's ``make final-pin-compare``,
  above.
- The survivor proofs are not a part of ``make signoff``. They were run by hand on the frozen RTL
  (run bench-3).
