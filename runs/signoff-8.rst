signoff-8: record run of the derivative on its kept layout
==========================================================

crepe_tip_8k was signed off with ``--record`` on the layout of run route-6 (try 3), in the main
build after the layout, its reports and its views were made:
``signoff run signoff/crepe_tip_8k.toml --record``. It took 42 minutes beside the crepe_tip
release runs and ended::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        15 of 15 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 192 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  clocks       10 of 10 items passed, 343 s
    PASS  exceptions   3 of 3 items passed, 343 s
    PASS  power        3 of 3 items passed, 417 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  rtl          7 of 7 items passed, 1801 s
    PASS  lvs          13 of 13 items passed, 2140 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crepe_tip_8k: 30 passed; not applicable: frozen, levels, faults, record

Figures (``runs/signoff.csv``, rows ``crepe_tip_8k``): setup 0.749 ns and hold 0.074 ns (worst of
both modes and every corner), period 8 ns, power 39.82 mW at typical against the locked goal of
46.0 mW, die 4,905,190 um2 inside the goal's band, frame 8,227 cycles and latency W + 20 (the
bench goals), 23,207 synthesized cells, 509,493 um2 of cells, 1.82 m of wire, and 462 of
16,393 timed endpoints under exceptions, which sign-off counts as 10 exceptions, 3 of them
multicycle paths.

Notes that sign-off printed and that the project answers:

- ``exceptions``: the two multicycle lines of ``constraints/8k/func.sdc`` are not proved by
  sign-off. The map unit's formal proof (``make map-proof``) and the map unit's assertions in
  every bench run are the project's proof.
- ``rtl``: 349 of 13,050 compare points rest on 20,000 random cycles, not a full proof (the
  correction units' products among them). The equivalence checker's proof of the placed netlist
  against the RTL (``make BLOCK=crepe_tip_8k equivalence``) ended EQUIVALENT in both steps
  (run place-3).
- ``size``: 22,909 of the 46,000 cells planned, counted without buffers and ties.

Sign-off's power (39.82 mW) is 0.84 mW above the project's own report at typical (38.98 mW,
run route-6), within the margin to the goal.

Not run
-------

- The kit's extra DRC rules, which ``[decks] extra_rules = false`` leaves out of this run
  (``make BLOCK=crepe_tip_8k drc-full``).
- A run with ``--release`` from a clean clone.
