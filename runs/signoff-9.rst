signoff-9: record runs on route-7's layouts
==========================================

Each configuration was signed off with ``--record`` on the layouts of run route-7, in the main
build after the layouts, the project's reports and the views were made::

   signoff run signoff/crepe_tip_125.toml --record
   signoff run signoff/crepe_tip.toml --record
   signoff run signoff/crepe_tip_8k.toml --record

The two crepe_tip grades ran one after the other, beside the derivative's run and the two runs
of the kit's whole DRC deck. Each gave SIGNOFF PASS with 30 checks, the record not compared
(it is written by this run), and renewed its rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ns)
     - hold (ns)
     - power at typical (mW)
     - synthesized cells
     - cell area (um2)
   * - ``crepe_tip_125``
     - SIGNOFF PASS, 30 checks
     - 0.683
     - 0.071
     - 38.54 (goal 40.0)
     - 22,675
     - 498,744
   * - ``crepe_tip``
     - SIGNOFF PASS, 30 checks
     - 2.683
     - 0.071
     - 30.83 (goal 32.0)
     - 22,675
     - 498,744
   * - ``crepe_tip_8k``
     - SIGNOFF PASS, 30 checks
     - 0.876
     - 0.065
     - 39.30 (goal 46.0)
     - 23,324
     - 509,057

Excerpt of the derivative's run, the longest checks::

   PASS  slack        36 of 36 items passed, 373 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  power        3 of 3 items passed, 518 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  rtl          7 of 7 items passed, 1452 s
   PASS  lvs          13 of 13 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 1950 s
   SIGNOFF PASS crepe_tip_8k: 30 passed; not applicable: frozen, levels, faults, record

and of crepe_tip's at 125 MHz::

   PASS  gatesim      22 of 22 items passed, 307 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  lvs          13 of 13 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1360 s
   SIGNOFF PASS crepe_tip_125: 30 passed; not applicable: frozen, levels, faults, record

Notes that sign-off printed and that the project answers:

- ``mutants``: the survivors are the two known ones, the tracker's scan sum at bit 23 and
  ``u_config.reset`` in the tracker enable's logic, each with its proof (runs bench-4 and
  bench-5).
- ``rtl``: 350 of 12,616 compare points in crepe_tip and 350 of 13,011 in the derivative rest on
  20,000 random cycles, not a full proof (the correction units' products among them). The
  equivalence checker's proof of each placed netlist against the RTL (``make equivalence``, in CI
  by ``make ci-flow`` and ``make ci-flow-8k``) is the complete one.
- ``exceptions``: the derivative's two multicycle lines rest on the map unit's formal proof
  (``make map-proof``, run again on this RTL and passed) and on the map unit's assertions in every
  bench run.
- ``crossings``: ``rst_n`` is listed with its reason and not verified by sign-off. The placed
  check of ``rst_n``'s samplers (``make check-placed``) shows that none of the three registers
  that take its events, the two stages and the root, has a copy.

Sign-off's power is 0.79 mW above the project's report at 125 MHz (38.54 against 37.75 mW) and
0.86 mW above it on the derivative (39.30 against 38.44 mW); both stay under their goals.

Not run
-------

- The kit's extra DRC rules, which ``[decks] extra_rules = false`` leaves out of these runs
  (``make drc-full``, started in clean clones; run release-8).
- ``--release`` from clean clones (run release-8).
