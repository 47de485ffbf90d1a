eco-1: a metal-only change on the release 1.2 layout
=====================================================

We ran the metal-only ECO (``make metal-eco``, see the metal-only ECO notes) on the final database
of release 1.2 (commit 5c8a793, the layout of route-4) with the trial change list
``flow/eco_trial.txt``. The list puts two spare inverters in series on
``u_config.write_payload_q[10]``, a register output with four loads and about 480 um of wire, so
the function is kept. The release itself is the layout with every spare unused; this run is a trial
of the stage and is not delivered.

Spares and nets
---------------

Both inverters went to cluster 12. The stage routed again the four nets that it touched. The router left no violation and ``check_antennas`` found none.
The components section of the ECO's DEF equals the base's.

::

    inv_a                inv      spare_c12_inv_0                   5      243.4
    inv_b                inv      spare_c12_inv_1                   4      277.2
    metal_eco: 4 nets routed again: eco_payload_n eco_payload_q10 spare_c12_lo_1 u_config.write_payload_q[10]

.. list-table:: Nets whose DEF entry changed
   :header-rows: 1

   * - net
     - pins, base
     - pins, ECO
   * - ``u_config.write_payload_q[10]``
     - 5
     - 2
   * - ``eco_payload_n`` (new)
     -
     - 2
   * - ``eco_payload_q10`` (new)
     -
     - 5
   * - ``spare_c12_lo_1`` (tie)
     - 9
     - 7
   * - ``u_config.write_payload_q[5]``
     - 7
     - 7

The fifth net was not touched by the stage: the detailed router moved one of its wires while it
routed a neighbour. Its pins are unchanged.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make base-layers``
     - pass: 488 cells in both GDS, and Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, Recog
       and prBoundary equal
   * - ``make eco-equivalence``
     - rtl and copies EQUIVALENT (exit 0); 739 unused spare cells left out, the 2 used kept
   * - final slack, every mode and corner (``make final-slack`` on the ECO's DEF)
     - func setup 1.3999 ns at slow (1.3999 in the base), shift 6.0289 (6.0290), hold 0.0802 ns
       at fast in both modes (0.0802); no pipeline stage moved by more than 2 ps
   * - whole sign-off on the ECO's layout (a copy of the project's configuration that names the
       ECO's DEF and GDS, with views and ``runs/signoff.csv`` of the release)
     - SIGNOFF PASS, 31 checks (DRC without the extra rules, LVS, antennas, routing, equivalence,
       rtl, slack, power 30.806 mW, record 17 of 17), 32 min
   * - spare cells (``scripts/spare_cells.tcl`` on the ECO's database)
     - cluster 12 listed as used; the farthest placed cell is 260 um from a complete cluster, so
       the report fails its 160 um reach, as it should once a cluster has been drawn on

Each check was also seen to fail:

- One ``sg13g2_inv_1`` of the ECO's GDS moved by one site (0.48 um) in a scratch copy::

      FAIL pSD.drawing: 1 polygons differ, at (1775.11, 223.20)-(1775.45, 225.04)
      base_layers: 9 layers outside the metal stack, 4 failures

  Activ, GatPoly and Cont failed with pSD. On earlier layouts the XOR also failed on a copy with
  GatPoly cleared and on one with a cell deleted.
- A change list with a single inverter on the same net, which inverts the function, gave
  ``copies: Verdict: NOT-EQUIVALENT (exit 1)``, with the one used spare kept in the netlist.
- On earlier layouts with spares, the stage stopped on a change that put two drivers on one net,
  on a line it could not read, and, in a scratch copy of the script that moved a cell after
  routing, with ``cells differ from the base layout``.

The rebuilt check of that run compared the committed views with those of the release layout,
not with views of the ECO's layout, which were not built.

Not checked
-----------

- An ECO that uses a spare flop, which must join a clock leaf and so reroutes a clock net.
- The kit's extra DRC rules on the ECO's GDS.
