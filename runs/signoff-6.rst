signoff-6 and signoff-7: record runs of both grades on release 2.0's layout
============================================================================

Both grades were signed off with ``--record`` on the layout of run route-5, each in a run of its
own, in the main build after the layout was made:

- signoff-6, the 100 MHz grade: ``signoff run signoff/crepe_tip.toml --record``.
- signoff-7, the 125 MHz grade: ``make signoff SIGNOFF_GRADES=125 SIGNOFF_FLAGS=--record``, which
  runs every project check of ``make signoff`` on the final layout first.

Each renews its rows of ``runs/signoff.csv`` (``crepe_tip`` and ``crepe_tip_125``), which a later
run's record check compares with.

signoff-6 (100 MHz)
-------------------

It took 32 minutes beside the other run and ended::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  power        3 of 3 items passed, 366 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  lvs          13 of 13 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 1912 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crepe_tip: 30 passed; not applicable: frozen, levels, faults, record

Figures: setup 2.684 ns and hold 0.071 ns (worst of both modes and every corner), period 10 ns,
power 30.56 mW at typical (clock network 4.67 mW), drop 0.036 % (0.430 mV), 22,625 synthesized
cells, 29,992 placed, 497,608 um2.

signoff-7 (125 MHz)
-------------------

``make signoff`` ran every project check on the final layout first and then the sign-off; it
took 81 minutes beside the other run. The project's parts passed but one, as listed::

    signoff: fill-timing open, as listed

and the sign-off ended::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  power        3 of 3 items passed, 368 s
    PASS  ir           2 of 2 items passed, 1013 s
    PASS  lvs          13 of 13 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 1844 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crepe_tip_125: 30 passed; not applicable: frozen, levels, faults, record
    signoff: 0 failed

Figures: setup 0.684 ns and hold 0.071 ns, period 8 ns, power 38.19 mW at typical (clock network
5.83 mW), drop 0.045 % (0.537 mV); the rest as signoff-6. The project's parts gave the figures of
route-5 again: the pins against release 1.3's abstract, the clock tree and rules, both grades'
slack, the ECO timer's agreement (8 of 8 figures within 1 ps), the SRAM ports, loads (20 at
most), hold buffers (21), the spares against the 8 ns bars and the trial that must fail, power
and drop at every corner for both grades, fill (79.0 ps, open), the reset X checks, the scan
shift of every chain, the views and their check, and the five-lane bench groups.

Not run
-------

- Neither run was from a clean clone, and neither used ``--release``: both ran in the build that
  made the layout. The release runs followed (runs release-5 and release-6).
- DRC ran without the kit's extra rules, as sign-off runs it at this size. ``make drc-full`` was
  not a part of these runs; it ran later on release-5's GDS (run release-5).
- Running the 100 MHz grade with ``signoff run`` directly, and not through ``make signoff``, left
  out the project's parts in that run; they are grade-independent, apart from the 100 MHz slack
  and power, which signoff-7 ran.
