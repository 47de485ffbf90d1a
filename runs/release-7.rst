release-7: release runs of release 3.0's tree from clean clones
================================================================

Each block and grade was signed off with ``--release`` from a clean clone of the tree, with an
empty environment apart from the tool paths and an empty HOME, each in a build of its own and
beside the others:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - time
     - verdict
   * - crepe_tip, 125 MHz
     - 0d45962
     - ``make signoff SIGNOFF_GRADES=125``
     - 93 min
     - SIGNOFF PASS, 31 checks
   * - crepe_tip, 100 MHz
     - 0d45962
     - ``make signoff SIGNOFF_GRADES=100``
     - 93 min
     - SIGNOFF PASS, 31 checks
   * - crepe_tip_8k
     - 8d74a41
     - ``make signoff SIGNOFF_GRADES=8k``
     - 107 min
     - SIGNOFF PASS, 31 checks

The commits between 0d45962 and 8d74a41 add run records and the derivative's rows of
``runs/signoff.csv`` only, so every file that either block builds from is the same in both.

crepe_tip
---------

Both clones rebuilt crepe_tip to the GDS and compared it with release 2.0's digest::

   ok   netlist: build/flow/synth/crepe_tip.v equals the release's
   ok   def: build/flow/final.def equals the release's
   ok   gds: 35 layers and the instances of build/flow/final.gds equal the release's
   release_digest: PASS against views/release_2.0/crepe_tip.digest

Every project check of ``make signoff`` passed but the fill timing, which is open as listed
(``signoff: fill-timing open, as listed``, 79.0 ps as before). Sign-off then ended, at 125 MHz::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  power        3 of 3 items passed, 428 s
   PASS  lvs          13 of 13 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1804 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crepe_tip_125: 31 passed; not applicable: frozen, levels, faults

and at 100 MHz the same lines, with ``SIGNOFF PASS crepe_tip: 31 passed``. The goals now hold
the power caps: 38.19 mW against 40.0 mW at 125 MHz and 30.56 mW against 32.0 mW at 100 MHz,
release 2.0's figures. Both record checks passed against the rows of signoff-6 and signoff-7.

crepe_tip_8k
------------

The clone rebuilt the derivative from its RTL; its synthesized netlist and final DEF are
byte-equal to those of route-6's kept layout in the main build. Every project check of ``make
signoff`` passed::

   map_proof proof  PASS  exit   0   157 s  ok
   spare_cells: changed layout, 84 clusters (84 complete), ... 11 of 11 functions within their bars
   fill_timing: 6 sessions, largest hold drop 0.0465 ns against a margin of 0.050 ns
   xcheck: RTL outputs known after reset
   scan-sim: every chain of build/8k/flow/final.v shifts
   xcheck-netlist: outputs of build/8k/flow/final.v known after reset
   check_views: tolerance 10 ps; PASS

and so did the clock tree, clock rules, slack, ECO agreement, SRAM ports, loads, hold buffers,
power and TopMetal2 checks, with the figures of route-6. Sign-off then ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  rtl          7 of 7 items passed, 1926 s
   PASS  lvs          13 of 13 items passed, 2292 s
   PASS  drc          3 of 3 items passed, 2680 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crepe_tip_8k: 31 passed; not applicable: frozen, levels, faults
   signoff: crepe_tip_8k, 0 failed

Its record check passed against the rows of signoff-8, and its figures are those of signoff-8:
setup 0.749 ns, hold 0.074 ns, 39.82 mW at typical against the goal of 46.0 mW.

Not run
-------

- The kit's whole DRC deck with its extra rules on the derivative's GDS (``make
  BLOCK=crepe_tip_8k drc-full``); sign-off's drc check above leaves the extra rules out.
- The three runs were made on two commits, both before the release commit that will name them.
